Release 1.0.1
=============

Release 1.0.1 is the layout of release 1.0, judged under the specification's
restated routing rule. Its RTL, constraints and flow are those of release 1.0
(commit 1f727d2). Commit 7e28f3d takes the new locked limits, which measure
the rule "signals on Metal1 to Metal5" as signal wire per layer on the routed
database (``wire_length_TopMetal1_um`` and ``wire_length_TopMetal2_um`` at
most 0) in place of the count of nets above Metal5, and drops the TopMetal2
row from signoff/pending. Each port net still ends on its bond pad's TopMetal2
pin, which is part of the pad cell and not routed wire.

One ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
7e28f3d with build/ a new, empty folder, on 8 threads. It rebuilt the chip
from synthesis to GDS in 74 minutes and read **SIGNOFF PASS**, 29 checks
passed, with frozen, rebuilt, levels, faults and record not applicable
(runs/10-signoff-1.0.1.txt). The project's checks, the scan shift simulation,
the four-state simulation and ``make views`` passed in the same run. The whole
command took 1 h 49 min. ``signoff run signoff/scarba.toml --release`` then
ran on the same database and read **SIGNOFF PASS**, 30 checks passed, record
included (19 of 19 figures within 2% of runs/signoff.csv), in 30 minutes
(runs/10-release-check-1.0.1.txt). Release 1.0.1 is therefore signed off, at
commit 7e28f3dd441aa721e5fa1d16360cfb4f1bc5b1f4.

The renewed runs/signoff.csv is byte for byte the file of release 1.0, so
none of the 17 recorded figures moved.

Figures
-------

======================================= ================== ==================
figure                                  runs/09 (1.0)      this run (1.0.1)
======================================= ================== ==================
verdict of make signoff                 SIGNOFF OPEN       SIGNOFF PASS
verdict of --release                    SIGNOFF FAIL       SIGNOFF PASS
routing                                 5 of 6, top_layer  5 of 5
                                        open
goals                                   4 of 4             6 of 6
signal wire on TopMetal1 / TopMetal2    0 / 0 um           0 / 0 um
setup, worst mode and corner            +0.113 ns          +0.113 ns
hold, worst mode and corner             +0.021 ns          +0.021 ns
synthesized cells (sign-off ``size``)   34,750             34,750
die                                     2,216 um square    2,216 um square
======================================= ================== ==================

Every other figure of runs/09 is unchanged. The layout picture
(runs/layout.png) is drawn from this run's final GDS by flow/picture.py,
which commit b6aecb7 added after the run, so the picture's script is not part
of the signed commit.

The clock skew figure
---------------------

The run reports ``clock_skew_ns`` 1.102 ns, which no earlier record explains.
It is the spread of the clock's arrival over every register in the shift mode
at slow, where scan_clk reaches all 6,358 flops through the core_clk tree and,
behind their test clock muxes, the read and SPI trees. The earliest sink is
``u_syndrome.input_data[11]`` at 1.701 ns and the latest
``u_read_path.u_mark_search.bits[2]`` at 2.803 ns, on the rd_clk tree. In the
functional mode at slow the spreads are 0.839 ns on core_clk (1.701 to
2.540 ns), 0.283 ns on rd_clk, 0.045 ns on ob_clk_div and 0.014 ns on spi_clk.
Sign-off's reading is taken from its own timing reports (build/signoff/timing,
``sink`` rows); ``make project-checks`` now prints each clock's skew beside
its insertion delay.

The core_clk spread has two groups. 1,075 sinks arrive between 1.8 and 1.9 ns,
and the registers behind the syndrome unit's clock gates arrive latest, 2.4 to
2.54 ns, because the tree builder balances gated against free branches only
coarsely. Skew between registers that exchange data costs setup or hold on
those paths. It is not fixed in this release.

Not run
-------

- The kit's extra DRC rules, which runs/09 ran on the same layout
  (runs/09-extra-drc.txt).
- No figure of this run was compared by hand with the earlier runs beyond
  the table above and runs/signoff.csv.
