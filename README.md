# Scarba-ODC

Scarba-ODC is a magneto-optical disc address-mark and Reed-Solomon frame
decoder in IHP SG13G2. It finds sector marks in the read channel's bit stream
at 40 MHz, steers the channel's read gate and fast acquisition, checks three
ID copies by CRC-16, decodes RLL(1,7) data, corrects each sector's 20
interleaved RS(120,104) codewords in place in nine 256x32 SRAMs, and streams
the corrected sector on a 16-bit bus with a forwarded clock. It is one flat
level, `scarba`, with 66 pads, timed at 137 MHz at the slow corner.

![Scarba-ODC: pad ring with bond pads, seal ring, the nine SRAMs and the bands of placed cells, drawn from the final GDS of release 1.1.4](runs/layout.png)

## Releases

| release | commit | signed by | verdict |
|---|---|---|---|
| 1.1.4 | 82201258dc3a4be38e5bee55a8787bcf530ca326 | `make signoff SIGNOFF_FLAGS=--record` in a clean clone, then `signoff run signoff/scarba.toml --release` on its database (runs/18-release-1.1.4.rst) | **SIGNOFF PASS**: 29 checks passed; `--release`: **SIGNOFF PASS**, 30 checks passed, record 19 of 19 (runs/18-release-check-1.1.4.txt); the kit's extra DRC rules on its GDS: no counted marker (runs/18-extra-drc-1.1.4.txt) |
| 1.1.3 | 5a13eb016908278fe7efc5338d1f4ddba00cc866 | `make signoff SIGNOFF_FLAGS=--record` in a clean clone, then `signoff run signoff/scarba.toml --release` on its database (runs/17-release-1.1.3.rst) | **SIGNOFF PASS**: 29 checks passed; `--release`: **SIGNOFF PASS**, 30 checks passed, record 19 of 19 (runs/17-release-check-1.1.3.txt); the kit's extra DRC rules on its GDS: no counted marker (runs/17-extra-drc-1.1.3.txt) |
| 1.1.2 | 176e140ec164274f2cb90d93579bf337be06c4bd | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, then `signoff run signoff/scarba.toml --release` on its database (runs/16-release-1.1.2.rst) | **SIGNOFF PASS**: 29 checks passed; `--release`: **SIGNOFF PASS**, 30 checks passed, record 19 of 19 (runs/16-release-check-1.1.2.txt); the kit's extra DRC rules on its GDS: no counted marker (runs/16-extra-drc-1.1.2.txt) |
| 1.2 candidate | 4c7a366a72ec4d754c915f8f5bfc6f67c040a839 | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, then `signoff run signoff/scarba.toml --release` on its database (runs/15-release-1.2-candidate.rst) | **SIGNOFF PASS**: 29 checks passed; `--release`: **SIGNOFF PASS**, 30 checks passed, record 19 of 19 (runs/15-release-check-1.2-candidate.txt); not released: setup +0.008 ns against the 0.1 ns margin, utilization 52.51% against 52.5%, power and area above release 1.1.1's |
| 1.1.1 | ad343122b0578128ff4e8261266a01d638405611 | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, then `signoff run signoff/scarba.toml --release` on its database (runs/13-release-1.1.1.rst) | **SIGNOFF PASS**: 29 checks passed; `--release`: **SIGNOFF PASS**, 30 checks passed, record 19 of 19 (runs/13-release-check-1.1.1.txt) |
| 1.1 | 29ad1e7c1860741441f274b44f39c38a26b0e81d | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, then `signoff run signoff/scarba.toml --release` on its database (runs/12-release-1.1.rst) | **SIGNOFF PASS**: 29 checks passed; `--release`: **SIGNOFF PASS**, 30 checks passed, record 19 of 19 (runs/12-release-check-1.1.txt) |
| 1.0.1 | 7e28f3dd441aa721e5fa1d16360cfb4f1bc5b1f4 | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, then `signoff run signoff/scarba.toml --release` on its database (runs/10-release-1.0.1.rst) | **SIGNOFF PASS** in both: 29 checks passed, then 30 with the record |
| 1.1 candidate | 0c5fa2b7fe88632f66350fd5f1e8c18d27a5afaa | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout (runs/11-release-1.1-candidate.rst) | **SIGNOFF FAIL**: 28 checks passed, `slack` failed on hold in the shift mode (-0.074 ns at fast, 10 endpoints); not released |
| 1.0 | 1f727d20794d127b5088b934b3ee8b731ee76905 | `make signoff` from a clean checkout (runs/09-release-run.rst) | SIGNOFF OPEN, one item open (the old count of port nets above Metal5); `--release` read SIGNOFF FAIL |

**Release 1.1.4 is signed off**, at commit
82201258dc3a4be38e5bee55a8787bcf530ca326, the RTL and flow on
main: release 1.1.3's RTL laid out again, with each scan chain reaching its
scan_out pad through a test_mode gate (doc/design_review.rst, V9) and a trim
stage that speeds the latest clock branches on the ECO's extraction (V10),
buffers nets over a pin's own transition limit (V11) and delays scan inputs
short of hold at fast (V12). The runs of runs/18 sign it off: **SIGNOFF
PASS** with 29 checks passed, worst setup +0.119 ns, worst hold +0.076 ns,
power 24.80 mW at the workload (release 1.1.3: 25.26 mW), core_clk register
skew 0.317 ns and rd_clk's 0.186 ns (0.434 and 0.349 ns), 5 endpoints of the
wire estimate off by more than 0.15 ns (7), and every project check but the
clock tree's core_clk register skew, a release 1.2 target
([runs/clock_arrival.png](runs/clock_arrival.png)), and the kit's extra DRC
rules on its GDS find no counted marker. The flow ran in a clean
clone started at commit 0fc859b; the clone moved to f699d06 during the ECO
and to 8220125 after a first sign-off, and synthesis to the ECO have the
same content at all three commits, so `make` ran them once (runs/18). No ECO
script or metal patch of an earlier release stands outside the flow: every
ECO step is a flow stage (flow/eco.tcl, flow/trim.tcl) and runs in every
build.

Release 1.1.3, at commit 5a13eb016908278fe7efc5338d1f4ddba00cc866, is
signed off by the runs of runs/17. It holds the copy-shift mend of sync
detection (W7, W8) and the trim stage's bus balance (V8). Its power
(25.26 mW), register skew (0.434 / 0.349 ns) and wire-estimate count (7)
were worse than the figures listed for release 1.2's targets; release 1.1.4
brings them back.

Release 1.1.2, at commit 176e140ec164274f2cb90d93579bf337be06c4bd, is
signed off by the runs of runs/16. It holds six read-path and crossing
mends (W1 to W6) and the release 1.2 flow with three ECO fixes (V5 to V7).

Release 1.1.1, at commit ad343122b0578128ff4e8261266a01d638405611, is
signed off by the runs of runs/13. It is release 1.1 with one more ECO step: a bus register short of the 0.1 ns setup
margin gets an sg13g2_sdfrbpq_2 where its hold allows, which brings the worst
setup from +0.089 ns to +0.102 ns. Its layout is that of release 1.1 up to the
routed and extracted database, which is the same byte for byte.

Release 1.1, at commit 29ad1e7c1860741441f274b44f39c38a26b0e81d, is signed
off by the runs of runs/12. It places the I/O supply pads by the output bus's
switching current (doc/spec.rst, Pads), scales the flow's corners as sign-off
does, removes the flywheel's unobservable CONFIRM exit, repairs the shift
mode's hold on extracted wires in the ECO, and builds the bus clock tree by
hand along the column of bus registers. It kept +0.089 ns of setup, short of
the 0.1 ns margin set for it. The 1.1 candidate at commit 0c5fa2b failed on
shift-mode hold and was not released (runs/11).

Release 1.0.1, at commit 7e28f3dd441aa721e5fa1d16360cfb4f1bc5b1f4, is signed
off by the runs of runs/10. It is the layout of release 1.0, with the 1.0 pad
ring, judged under the specification's restated routing rule, which measures
"signals on Metal1 to Metal5" as signal wire per layer on the routed
database: 0 um on TopMetal1 and TopMetal2. Each port net ends on its bond
pad's TopMetal2 pin, which is part of the pad cell. Tags such as `v1.0` are a
convenience of a local checkout; a release is named by its commit. The
documents on main (specification, interface, integration notes, pinout,
spare-cell map) describe release 1.1.4, whose pad order is
that of releases 1.1 to 1.1.3, except the table of pad delays in the
integration notes' Output bus timing, which was read on release 1.1.1's
routed database and not again. Release 1.1.3's documents are at its commit,
and so on for earlier releases.

A release 1.2 candidate, at commit
4c7a366a72ec4d754c915f8f5bfc6f67c040a839, was built and judged by the runs of
runs/15 and is **not released**. Its flow balances the clock branches after
the tree builder, times on a wire estimate fitted to the design's own
extraction, holds core data nets to 1.26 ns at slow and keeps routed pad
nets through the ECO (doc/spec.rst, Clock trees, Data net transition and
Wire estimate). It reads **SIGNOFF PASS** in both runs, core_clk's register
skew falls from 0.877 to 0.404 ns, hold cells from 1,509 to 1,171 and the worst core data transition from 2.164
to 1.249 ns. But its ECO's antenna round cost a data gate enable 0.1 ns after
the ECO's timing, so its worst setup is +0.008 ns against the 0.1 ns margin
that release 1.1.1 meets, and its utilization (52.51%), power and cell area
are over release 1.1.1's. Main has moved on from it: commit b2bf8fd adds a
trim stage that repairs setup on the ECO's own extraction, and commit 4768678
recovers area at placement (doc/spec.rst, Area recovery). Both ran whole in
release 1.1.2 (runs/16).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and the user guide for
integration is [doc/integration.rst](doc/integration.rst), with the pinout in
[doc/pinout.rst](doc/pinout.rst) and the spare-cell map in
[doc/spares.rst](doc/spares.rst).

## Targets and measured results

Timing is sign-off's, with extracted parasitics, 5% OCV and the locked
uncertainty, in both modes at the slow, typical and fast corners. Figures
are those of release 1.1.4, from the `make signoff` of runs/18
at commit 8220125, unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| decoder rate, worst interval between group starts | 256 core cycles | 205 | sign-off `bench` (`+test=workload`) |
| latency, last channel bit to first ob_clk edge of the burst | 1,600 core cycles | 1,261 | sign-off `bench` |
| sector mark to rd_acq at its pad | 5 read cycles | 4 at all six phases | sign-off `bench` |
| setup, every mode and corner | 0 ns or better (+0.1 ns asked for release 1.1) | +0.119 ns (func, slow, the bus window's setup side); core_clk +0.323 ns | sign-off `slack` |
| hold, every mode and corner | 0 ns or better | +0.076 ns (func and shift, fast); +0.099 ns (func, slow), +0.223 ns (shift, slow), +0.131 ns (typical; release 1.1.3: +0.138 ns) | sign-off `slack` |
| recovery and removal | 0 ns or better | met | sign-off `slack` |
| output bus window at the pads, +/-1 ns of ob_clk | met at slow and fast | slow +0.119 / +0.099 ns, fast +0.378 / +0.354 ns (setup / hold) | sign-off `slack` |
| bus window against the supply-bounce allowance, and bus clock spread | 0.065 ns each side at slow, 0.135 ns at fast; spread 0.065 ns | met, the setup side by 0.054 ns at slow; spread 0.010 ns at slow, 0.008 ns at fast | `make project-checks` (bus_window) |
| insertion delay, pad to every sink, slow | 3.5 ns | 2.610 ns (core_clk); 2.610 ns (scan_clk in shift) | `make project-checks` |
| clock slew at typical | 150 ps | 78.0 ps, at the clock pin of receive_writer's erasure_map[119] (release 1.1.3: 142.4 ps) | sign-off `clocks` |
| slew and capacitance | Liberty's limits | no pin over in either mode | sign-off `electrical` |
| parasitics | every net annotated | every net, at every corner | sign-off `parasitics` |
| static IR drop at the workload's power | 1.6% (2% at 1.25 times) | 0.19% (2.3 mV at 24.80 mW) | sign-off `ir`, `power` |
| DRC on the merged GDS with pads, seal ring and fill, main rules with density | no marker | 0 (838 Pad.fR markers where the kit's bond pad meets its I/O cell are noted by the command and not counted) | sign-off `drc` |
| DRC, the kit's extra rules with the main ones, on the release GDS | no marker | 0 on release 1.1.4's GDS, 1 h 14 min; 0 also on the GDS of this release's trial at commit 43032fa and of releases 1.1.3, 1.1.2, 1.1.1 and 1.1. The same 838 Pad.fR markers of the kit's bond pad and I/O cells are not counted | `signoff run signoff/scarba_extra_rules.toml --only drc` (runs/18-extra-drc-1.1.4.txt, runs/17-extra-drc-1.1.3.txt, runs/16-extra-drc-1.1.2.txt, runs/13-extra-drc-1.1.1.txt, runs/12-extra-drc-1.1.txt) |
| fill in every density window | the kit's density rules | pass | sign-off `drc` (density) |
| LVS on the merged GDS | pass | pass, 25 of 25 items | sign-off `lvs` |
| antenna | clean | clean | sign-off `antenna` |
| signals on Metal1 to Metal5 | no signal wire on TopMetal1 or TopMetal2 | 0 um on each (bond pad pins on TopMetal2 are part of the pad cells) | sign-off `routing`, `goals` |
| spare cells, no row site farther than | 150 um | 116.5 um (Manhattan), 144 groups of 9 cells | `make project-checks` |
| decap | 5% of row area | 6.00% | `make project-checks` |
| utilization of the core that macros, halos and pads leave | 52% (51.5% to 52.5%) | 52.43% | `make project-checks` |
| die area | 4,941,729 um2 | 4,910,656 um2 (2,216 um square) | sign-off `goals` |
| scan shift through four chains | every chain | 1,597 flops each, 0 wrong bits | `make scan-sim` |
| no control output unknown after reset | RTL and netlist | pass on both | `make xprop-sim` |
| coverage | 90% of lines and branches | 99.9% and 99.1% | sign-off `coverage` |
| mutants over all modules | 26 of 30 | 28 of 30 (survivors 16 and 26) | sign-off `mutants` |
| mutants in control logic | 14 of 20 | 17 of 20 (survivors 94, 106 and 107) | sign-off `mutants` |
| size | about 32,000 cells (bar 96,000) | 35,520 synthesized, 48,188 placed with trees, repair and spares | sign-off `size`, `placement` |
| power at the workload | none set | 24.80 mW | sign-off `power` |

## Open items

Release 1.2's targets (doc/design_review.rst, K1 to K5, T1 to T5, U1 to U12
and V1 to V12), as release 1.1.4 reads them (runs/18). Each miss has a row in
signoff/pending (keys `project:...`, the project's own):
- **Area**: cell area 836,288 um2 against release 1.1.1's 834,615 um2. The
  power at the workload, 24.799 mW, is under release 1.1.1's 24.946 mW
  again (release 1.1.3: 25.257 mW).
- **Clock skew (K1)**: core_clk registers spread 0.317 ns at slow against
  0.30 ns (release 1.1.3: 0.434 ns); rd_clk's 0.186 ns meets its 0.20 ns
  (0.349 ns). Every SRAM leads its registers by 1.05 ns or more, over the
  0.90 ns floor.
- **Wire estimate (K2, V4)**: on the routed database, 5 endpoints differ
  from extraction by more than 0.15 ns at slow (release 1.1.3: 7), read by
  scripts/check_wire_estimate.tcl after the run. Before the ECO, core_clk
  reads -1.131 ns on the extracted wires against the -0.10 ns target
  (release 1.1.3: +0.120 ns): one o21ai_1 in buffer_ctl drives 0.18 pF
  into a data gate enable with a 2.69 ns transition, which the global
  route's repair left and the ECO buffers. The global route's estimate
  reads the same path at -1.241 ns, so it is a repair miss, not an
  estimate error.
- Met in release 1.1.4: setup +0.119 ns against the 0.1 ns margin, at the
  bus window's setup side, utilization 52.43% (V2, 0.07 points under the
  band's top), core data transition 1.179 ns against 1.26 ns (K3), the bus
  window at slow, +0.119 / +0.099 ns against 0.065 ns (K4, V5, V7, V8), and
  the views' bus arcs (K5, `make views` read back in the run).

Release 1.1.4 has no open sign-off item. These remain open or thin
(runs/18):
- **Clock balance**: the tree stage balances on the placement estimate,
  which misses clock nets routed round a macro; the trim stage then speeds
  the late branches that it finds on the extraction (V10), and chose six
  buffers in this run. Typical hold reads +0.131 ns against release
  1.1.3's +0.138 ns.
- **Scan hold at fast**: the trim stage's delay cells (V12) are chosen on
  its own routed database; the delay cells' routing is not read again
  before sign-off, which read +0.076 ns.
- **Bus window**: its balance rests on the trim stage's rules, which were
  chosen by replays on one database (runs/17). The ECO's and the trim
  stage's rerouting move the window by about 0.02 ns either way.
- **Clock skew over every register**: sign-off's clock_skew_ns of 0.670 ns
  is the shift mode's spread over every register; core_clk alone spreads
  0.317 ns (above).
- **Synthesized cells**: sync_detect's judgement of copy shifts maps to 279
  cells on its own, but the read_path unit, mapped flat, grew by 998 cells
  in release 1.1.3 (runs/18). Mapping read_path's submodules apart gave 119
  fewer cells over the chip in a trial synthesis; it was not taken.
- **Mutants**: five survive, 16 and 26 of the 30 over all modules and 94,
  106 and 107 of the 20 in control logic, the same sites as in release
  1.1.2. None lies in sync detection, and no new test was written for them.
- The bench has no CHIEN_LANES 16 build, so its tests ran on the default
  build only.
- After a refused copy shift of two, sync detection does not compare the
  first bits (up to 5) of the next shift's 96, as doc/spec.rst (Sync
  detection) states. The bench's reference model (tb/scarba_model_pkg.sv)
  and the Python model (model/read_path.py) still compare all 96, so they
  would disagree with the RTL on a sector with wrong bits there; no test
  places wrong bits there.
- Release 1.0.1's flow and views scaled resistance and capacitance both by
  1.11 and 0.89, where sign-off scales capacitance alone by 1.12 and 0.88;
  sign-off's own timing was not affected. Later releases scale as sign-off
  does.

## Status

The RTL is complete, and a change to it needs a reason from a report, a
review finding or a failing test. doc/design_review.rst lists every finding
with its fix and the test that covers it. Beyond the plan, the design
behaves as follows, and the run beside each behaviour exercises it (bench
runs are `+test=NAME`):

| behaviour | run |
|---|---|
| A mark found in SEARCH moves the flywheel to CONFIRM, and only an AM found at its place moves it on to TRACK. CONFIRM has no exit at the third AM window, and `make formal` proves the read path the same without one. | `coast,false_mark` |
| The trailer's bits 14:13 carry the count of good ID copies. | `defect,id_copies` |
| The read and core configuration copies load in every cycle in which their synchronized spi_csn is high, so a write takes effect 2 to 3 cycles of the domain after spi_csn rises, even when rd_clk was stopped during it. | `config_stopped` |
| AM and resync are compared on a 24-bit correlator of their own, so only a DS window hides a sector mark. | `resync_mark` |
| The read path starts a coasted sector at the prediction, while the flywheel still waits for a mark, so its first AM window lies ahead at any WINDOW. | `coast_early` |
| The rest of a cycle in which a wide AM window closes empty is searched for the next AM. | `am_split_cycle` |
| A coasted sector's possible copy shifts are judged on the bits where each puts VFO2, largest first, and only a passed shift ends the AM windows and moves the one DS window (doc/spec.rst, Sync detection). | `coast_am1_damaged`, `coast_shift_id`, `coast_shift_vfo` |
| Each rd_fifo side is reset by its own domain and held while a synchronizer shows the other side held, so fifo_valid changes only on core_clk edges. | `fifo_reset_phase` (tb/run.sh only, with the rd_fifo monitor) |
| The chip top places the five I/O supply pairs by the output bus's switching current, with one pair round ob_clk. | sign-off `ir`, `make project-checks` (bus window) |

Known weaknesses, found by the model, the unit benches, the runs or reading
the RTL:
- In SEARCH, random data comes within 4 bits of the sector mark about once
  in 40 sectors, so a false sector can start there (doc/spec.rst, Sector
  format). It ends with data_sync_missing and streams as erased words.
- While such a false sector looks for its data sync, a real sector mark that
  ends in that window (about 5 rd_clk cycles) is missed, and the next sector
  is taken.
- A coasted sector whose first found AM lies in the wide window of an
  earlier copy is read only while its VFO2 has at most 3 wrong bits among
  the bits that sync detection compares and no bit slip lies between that AM and VFO2; otherwise it
  ends with data_sync_missing. An unshifted sector is taken as shifted only
  if an AM has 4 or more wrong bits (2 in the judgement after a refused
  shift of two), all towards the VFO pattern.
- When rd_clk starts again, the read domain's spi_csn synchronizer still
  holds its value from before the stop for two edges, so a write whose last
  spi_sck edge falls in those edges can leave a torn copy until spi_csn
  rises (doc/integration.rst, Clocks).
- During a core reset the write side of rd_fifo takes words for three more
  rd_clk edges; they are lost with the FIFO and not counted in
  FIFO_DROPPED.
- The bench runs `coast_early`, `coast_am1_damaged` and `am_split_cycle`
  place their coasted sectors from bit 4 of the predicted cycle, one bit
  from the specification's coasted position, so the offsets that they
  print are one bit off. `coast_shift_id` and `coast_shift_vfo` place
  theirs from bit 3.
- In test mode spi_csn does not clear the SPI transfer state, so only one
  transfer works after each rst_n.
- bm_solver takes sector_begin only while the decoder is idle, which
  decode_ctl guarantees; a start in mid-codeword is not handled.
- The output bus window keeps only +0.119 / +0.099 ns at slow in release
  1.1.4 (+0.117 / +0.096 ns in release 1.1.3), because 5%
  OCV on the pads' 4.3 ns into the 10 pF board load takes most of it, and
  the supply bounce of a full bus word can take up to 0.063 ns more with
  double-bonded I/O supply pads.
- The window moves by about 0.02 ns between stages that the flow cannot
  judge ahead: the ECO's rerouting moved it toward setup by 0.02 ns in
  release 1.1, and toward hold in release 1.1.1, whose ECO moved the ob_clk
  register's clock 0.014 ns earlier; the global route read the bus clock's
  branch south of the middle SRAM 0.06 ns late where the routed wires show
  0.017 ns of spread.
- The Liberty views of releases 1.0.1, 1.1 and 1.1.1 carry no timing arc for
  ob_data[15:0] (the views' read-back lists them among 27 pins without
  arcs): they are timed against ob_clk, a clock generated at an output
  port. From commit 9aa1254 the views time the bus against core_clk at its
  pad (doc/integration.rst, Output bus timing); each arc holds one nominal
  delay, so the window comes from the table there, not from derating the
  arcs against each other. The views of the release 1.2 candidate and of
  releases 1.1.2 to 1.1.4 carry them (their `make views` read-backs
  passed, runs/15 to runs/18); release 1.1.1's views are not rebuilt.
- The flow repairs hold with both corners loaded, where the bus clocks read
  wrong latencies, so the bus registers' inputs are kept from that repair,
  with their hold checks cut while it runs, and judged in sessions of one
  corner.
- The scan shift simulation leaves out, after capture, the registers that
  load an SRAM output, since the SRAM holds unknown data.

## Hand-off views

`make views` (also run by `make signoff`) writes these into build/views from
build/flow/final.odb, and reads each back in a second session or tool. None is
committed.

| view | file | read back by |
|---|---|---|
| merged GDS with pads, bond pads, seal ring and fill | scarba_chip.gds | KLayout |
| LEF abstract with bond pad pins | scarba_chip.lef | OpenROAD |
| Liberty timing models at the pads, one session per corner, with ob_data[15:0] and ob_clk timed against core_clk (doc/integration.rst, Output bus timing) | scarba_chip_slow.lib, scarba_chip_typ.lib, scarba_chip_fast.lib | OpenROAD, which fails a model without the bus arcs (`make views-read-liberty-negative` shows it) |
| Verilog netlist, and with supply connections for LVS | scarba_chip.v, scarba_chip_power.v | OpenROAD (linked) |
| SPEF at each extraction corner | scarba_chip_slow.spef, scarba_chip_typ.spef, scarba_chip_fast.spef | written and counted |
| SDC of each mode as the database reads it | scarba_chip_func.sdc, scarba_chip_shift.sdc | OpenROAD (read and written back) |

`make pinout` writes doc/pinout.rst and doc/pinout.png, and `make
pinout-check` compares the table with the database. The committed
spare-cell map comes from release 1.1.4's database (runs/18).
The committed pinout was written from release 1.1.1's database (runs/13);
`make pinout` on release 1.1.2's database wrote it again unchanged, and
`make pinout-check` passes on release 1.1.4's. Release 1.0.1's are at its
commit. `make spares-doc` writes
doc/spares.rst and doc/spares.png.

## Running it

You need the installed tools `signoff` (the project's sign-off command, which
judges every result), Verilator, Icarus Verilog, Yosys with read_slang,
SymbiYosys with Yices (for `make formal` only),
OpenROAD, KLayout with its Python module in `$PYTHON_EXE`, Python 3 and the
IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link to a folder under
/var/cache if you want results to survive a new checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench with coverage and mutants through `signoff`, the flow through placement, the constraint checks, `signoff --early` on the placed database, and the floorplan and scan checks with their negative tests |
| `make bench` | the top-level bench through `signoff` (lock, design, bench) |
| `tb/run.sh [RUN...]` | the bench runs directly, with logs in build/tb |
| `make unit` | the unit benches of each part |
| `make formal`, `make formal-negative` | the equivalence proof of the read path with and without the removed CONFIRM exit (SymbiYosys with Yices, about a minute), and the proof failing on a reference copy that differs |
| `make cases` | rebuilds tests/cases from the reference model |
| `make synth floorplan place groute finish gds` | the flow stages, with databases in build/flow |
| `make timing` | the final database's slack by group, one corner a session |
| `make signoff` | rebuilds the chip to GDS, runs the whole sign-off command into build/signoff, then the project's checks and the views; about two hours on 8 threads (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make extra-drc` | the kit's extra DRC rules with the main ones on the GDS, into build/extra_drc; over an hour |
| `make views`, `make pinout`, `make spares-doc` | the hand-off views and the generated documents, from build/flow/final.odb |
| `make project-checks` | utilization; insertion delay, register skew against 0.30 ns (core_clk) and 0.20 ns (rd_clk) and each SRAM's clock lead in the functional mode; scan_clk's insertion and spread in shift mode; the core data nets' 1.26 ns transition limit; spare-cell distance, decap share, and the bus window against the supply-bounce allowance at slow and fast, on build/flow/final.odb |
| `make clock-picture` | runs/clock_arrival.png, core_clk's arrival at every register, from the clock tree check on build/flow/final.odb |
| `make scan-sim xprop-sim` | the scan shift simulation of the final netlist and the four-state simulation after reset |
| `make project-checks-negative scan-sim-negative xprop-sim-negative` | each project check run on a damaged input, which it must reject |
| `make -C flow gds-density gds-negative` | the kit's density rules on the GDS, and the GDS checks on bad inputs |

The project's checks cover only targets that the sign-off command does not
measure, and each prints one line ending in PASS or FAIL. Utilization must
round to the specification's 52%, from 51.5% up to 52.5%. The flow stages
are one Tcl script each in flow/, run in OpenROAD, Yosys or KLayout.

Continuous integration runs `.ci/run`, which calls `make ci`.
