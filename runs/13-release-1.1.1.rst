Release 1.1.1
=============

Release 1.1.1 is release 1.1 with one more ECO step, which gives the bus
registers that are short of the 0.1 ns setup margin a larger master. Every
stage up to and including the extraction of the routed wires is that of
release 1.1.

One ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
ad34312 with build/ a new, empty folder, on 8 threads. It took 2 h 2 min in
all, from 08:10 to 10:11 UTC, and the flow reached GDS in 84 min (detailed
routing 40 min, the ECO 29 min). The command reads **SIGNOFF PASS** with 29
checks passed (runs/13-signoff-1.1.1.txt). The project's checks, the scan
shift simulation, the four-state simulation and the views passed as well.
``signoff run signoff/scarba.toml --release`` on the same database, with
runs/signoff.csv as the first run's ``--record`` wrote it, reads **SIGNOFF
PASS** with 30 checks passed and the record 19 of 19
(runs/13-release-check-1.1.1.txt).

The kit's extra DRC rules, with the main ones, ran on the GDS of the ECO
replay described below (``make extra-drc`` in the replay's checkout, from
08:19 to 10:36 UTC, 8,260 s) and passed with no counted marker
(runs/13-extra-drc-1.1.1.txt). That GDS differs from the release's only in
the dates of its BGNLIB and BGNSTR records. As on earlier GDS files, 838
Pad.fR markers where the kit's bond pad meets its I/O cell lie inside the
kit's cells and are noted, not counted. The same rules then ran on the
release's own final.gds (from 10:45 to 13:20 UTC, 9,242 s) and passed with no
counted marker as well.

::

  PASS  slack        42 of 42 items passed, 222 s
  PASS  drc          3 of 3 items passed, 1354 s
  PASS  lvs          25 of 25 items passed, 1611 s
  SIGNOFF PASS scarba: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  output_setup/func/slow_1p08V_125C  0.10154 ns, ob_data[15]$_DFFE_PN0N_/Q to ob_data[15]
  output_hold/func/slow_1p08V_125C   0.10961 ns, ob_data[10]$_DFFE_PN0N_/Q to ob_data[10]
  setup/func/slow_1p08V_125C         0.25362 ns, u_corrector.write_valid to g_buffer[0].g_bank[2] data gate
  check bus_window: slack and clock spread within the allowances at slow and fast PASS

Cause
-----

Release 1.1 read +0.089 ns on the bus window's setup side, 0.011 ns short of
the 0.1 ns margin. The worst bit was ob_data[0], whose register the middle
SRAM's keep-out holds 141 um from its pad. Its sg13g2_sdfrbpq_1 took 0.398 ns
from clock to Q with a 0.144 ns slew on that wire, where the other registers
took 0.380 ns or less. The nets from the bus registers to their pads are
kept from repair, so the ECO's setup repair could not touch the path.

On a copy of release 1.1's final database, with only that register swapped
to sg13g2_sdfrbpq_2 and the wires left as routed, the bit went from +0.089 to
+0.150 ns on the setup side and from +0.178 to +0.137 ns on the hold side at
slow. ob_data[15] became the worst bit at +0.115 ns.

Fix
---

flow/eco.tcl now times each bus output at slow after its repairs. A data
register whose setup slack is under 0.13 ns is tried as an sg13g2_sdfrbpq_2
and keeps it when its hold slack stays at 0.1 ns or more. In this run the
step swapped seven registers:

============ ============================== ==================
register of  setup at slow, ECO's estimate  hold afterwards
============ ============================== ==================
ob_data[0]   +0.100 to +0.120 ns            +0.160 ns
ob_data[2]   +0.129 to +0.159 ns            +0.133 ns
ob_data[5]   +0.129 to +0.135 ns            +0.153 ns
ob_data[6]   +0.108 to +0.117 ns            +0.164 ns
ob_data[8]   +0.126 to +0.131 ns            +0.119 ns
ob_data[9]   +0.113 to +0.122 ns            +0.125 ns
ob_data[15]  +0.103 to +0.112 ns            +0.132 ns
============ ============================== ==================

The larger master pays off only on a long wire. On ob_data[15], whose
register stands near its pad, sg13g2_sdfrbpq_2 takes 0.390 ns to Q where
sg13g2_sdfrbpq_1 took 0.380 ns, and only its sharper edge speeds the pad
buffer (0.164 against 0.179 ns). The ECO's rerouting also moved the bus
clock's branch of the ob_clk register 0.014 ns earlier
(clkbuf_bus_1_5 reads 0.184 ns where it read 0.190 ns), which moves the
whole window toward hold. In release 1.1 the ECO had moved it 0.02 ns toward
setup instead.

The step was first replayed on release 1.1's routed database in a scratch
build folder, on 8 threads. That replay's eco.odb has the same md5 as the
clean run's (619c81f117c01fa40cc4c6b28953b485), and the two final.gds files
differ only in the dates of their BGNLIB and BGNSTR records. The clean run's
route.odb is byte for byte that of release 1.1.

Bus window by stage
-------------------

Flow figures at slow on extracted wires (flow/timing.tcl and the project's
bus_window check):

================================ ================= ================= ===========
stage                            window setup /    clock spread,     limit
                                 hold, slow        slow
================================ ================= ================= ===========
detailed route (as release 1.1)  +0.069 / +0.100   0.017 ns          0.065 ns
after the ECO, release 1.1       +0.089 / +0.089   0.020 ns
after the ECO, this run          +0.102 / +0.110   0.018 ns
final, project check, slow       +0.102 / +0.110   0.018 ns
final, project check, fast       +0.365 / +0.365   0.004 ns
================================ ================= ================= ===========

The setup side keeps 0.002 ns over the 0.1 ns margin. The window's two
sides now add up to 0.212 ns at slow, against 0.178 ns in release 1.1, so
the whole window has gained 0.034 ns, which the ECO's rerouting put on the
hold side.

Slack by stage on one parasitic model
-------------------------------------

core_clk setup at slow, functional mode, from flow/timing.tcl, one session a
corner. The global-route and detailed-route rows are release 1.1's, since
those databases are the same:

============ ===================== ===================
stage        global-route estimate extracted wires
============ ===================== ===================
global route -0.288 ns             no wires
detailed     -0.289 ns             -0.962 ns
ECO          +0.103 ns             +0.254 ns
============ ===================== ===================

The routed database is still not nearly closed before the ECO. The worst
path on the routed wires runs from ob_streamer.stream_word[9] through
fanout4289 (an sg13g2_buf_1) and buffer_ctl's access decode to the data
clock gate of buffer 1, bank 2. Its nets read much heavier on the extracted
wires than on the global router's estimate of the same database:

========================================== ========== ========== ===========
net (driver)                               estimate   extracted  slew,
                                                                 extracted
========================================== ========== ========== ===========
net4288 (fanout4289, sg13g2_buf_1)         159.1 fF   250.1 fF   1.573 ns
stream_word[9] (its register)              121.8 fF   153.1 fF   0.968 ns
stream_read (ob_streamer cell_288)         85.2 fF    119.0 fF   0.911 ns
g_buffer[1].g_bank[2].access (cell_2274)   124.9 fF   199.9 fF   0.973 ns
_11605_ (g_bank[2] port cell_0)            134.3 fF   229.4 fF   1.146 ns
========================================== ========== ========== ===========

Over all 43,333 routed signal nets of that database, read in a scratch
session with the flow's extraction at slow, the ratio of
extracted to estimated capacitance (pins included) grows with the net's
half-perimeter:

=============== ====== ================ =================
half-perimeter  nets   ratio of sums    median ratio
=============== ====== ================ =================
under 50 um     33,688 0.85             0.84
50 to 100 um    5,099  0.93             0.92
100 to 200 um   2,505  0.96             0.95
200 to 400 um   1,075  1.10             1.03
400 to 800 um   707    1.10             1.08
over 800 um     259    1.20             1.18
=============== ====== ================ =================

So no single scale of the estimate fits: it reads short nets heavy and long
nets light, and the nets of the worst path lie well above the median of
their class. The estimate reads these nets 1.3 to 1.7 times too light, so the
repair at global route does not see the path, and the clock gate's branch
arrives 0.53 ns before the launching register's, which the path also pays.
Placement's fanout repair left 3,050 sg13g2_buf_1 in release 1.1's final
database. Keeping
sg13g2_buf_1 out of it would add about 5,500 um2 (0.48 um of width each),
where the 52.5% band leaves 2,750 um2, so that alone does not fit. A
calibration of the global-route estimate against extraction was not tried.
Both stay open.

Clock skew
----------

The project check's figures at slow on the flow's extraction:

========== ================== ========= ===========================
clock      insertion, min-max skew      port registers, spread from
                                        the mean
========== ================== ========= ===========================
core_clk   1.248 - 2.303 ns   1.055 ns  (one port register)
rd_clk     1.312 - 1.585 ns   0.273 ns  0.066 ns over 12
spi_clk    1.315 - 1.331 ns   0.016 ns  0.009 ns over 49
ob_clk_div 2.051 - 2.068 ns   0.017 ns  0.013 ns over 17
========== ================== ========= ===========================

Sign-off's clock_skew_ns of 1.057 ns is the shift mode's spread over all
registers. The core_clk tree's gated branches still arrive up to about 1 ns
after the free ones. Not fixed.

Figures against releases 1.0.1 and 1.1
--------------------------------------

================================== ================== ================== ==================
class                              1.0.1 (runs/10)    1.1 (runs/12)      1.1.1 (this run)
================================== ================== ================== ==================
verdict                            SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
setup, worst (every mode, corner)  +0.113 ns          +0.089 ns          +0.102 ns
setup, core_clk (func, slow)       +0.113 ns          +0.310 ns          +0.254 ns
hold, func, slow / fast            +0.069 / +0.058 ns +0.089 / +0.055 ns +0.110 / +0.054 ns
hold, shift, slow / typ / fast     +0.021 / - /       +0.103 / +0.055 /  +0.104 / +0.055 /
                                   +0.058 ns          +0.044 ns          +0.044 ns
bus window, slow (setup / hold)    +0.130 / +0.069 ns +0.089 / +0.089 ns +0.102 / +0.110 ns
bus window, fast (setup / hold)    +0.376 / +0.359 ns +0.363 / +0.358 ns +0.365 / +0.365 ns
bus clock spread, slow / fast      0.045 / 0.018 ns   0.020 / 0.008 ns   0.018 / 0.004 ns
insertion delay, core_clk, slow    2.293 ns           2.299 ns           2.303 ns
clock slew at typical              89.6 ps            95.9 ps            93.7 ps
sign-off clock_skew_ns             1.10 ns            1.055 ns           1.057 ns
slew and capacitance               no pin over        no pin over        no pin over
utilization                        52.23%             52.32%             52.33%
spare-cell distance                116.0 um           116.5 um           116.5 um
decap                              6.00%              6.00%              6.00%
power at the workload              24.6 mW            24.9 mW            24.9 mW
IR drop                            0.21%              0.18%              0.18%
DRC, LVS, antenna                  0, pass, clean     0, pass, clean     0, pass (25 of
                                                                         25), clean
signal wire on TopMetal1 / 2       0 / 0 um           0 / 0 um           0 / 0 um
die                                2,216 um square    2,216 um square    2,216 um square
synthesized cells                  34,750             34,855             34,855
placed cells (final database)      46,957             47,148             47,153
mutants (all / control)            28 of 30 / 17 of   28 of 30 / 17 of   28 of 30 / 17 of
                                   20                 20                 20
coverage (lines / branches)        99.9% / 99.2%      99.9% / 99.2%      99.9% / 99.2%
scan shift, four chains            0 wrong bits       0 wrong bits       0 wrong bits
================================== ================== ================== ==================

The hold row of release 1.0.1 reads its shift figure at slow; its typical
figure is not in runs/10.

Not met or not done
-------------------

- The setup margin of 0.1 ns is met by 0.002 ns. A reroute in the ECO moves
  the window by up to 0.02 ns either way, and the step judges its swaps on
  the estimate before that reroute, so a later change to the ECO can lose
  the margin again.
- The routed database reads core_clk at -0.962 ns before the ECO. The
  causes are named above and not fixed.
- core_clk skew, 1.055 ns: not fixed.
