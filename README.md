# Scarba-ODC

Scarba-ODC is a magneto-optical disc address-mark and Reed-Solomon frame
decoder in IHP SG13G2. It finds sector marks in the read channel's bit stream
at 40 MHz, steers the channel's read gate and fast acquisition, checks three
ID copies by CRC-16, decodes RLL(1,7) data, corrects each sector's 20
interleaved RS(120,104) codewords in place in nine 256x32 SRAMs, and streams
the corrected sector on a 16-bit bus with a forwarded clock. It is one flat
level, `scarba`, with 66 pads, timed at 137 MHz at the slow corner.

![routed chip](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst). The chip is **not signed
off**: the last whole sign-off run reads SIGNOFF OPEN, with 25 checks passed
and five open, each listed in signoff/pending and below.

## Targets and measured results

The layout figures come from the third and fourth whole sign-off runs of the
routed chip, which judged the same database and GDS
(runs/07-first-routed-chip.rst), on the flow scripts of commit
68320dc and the RTL of commit a47e146. Timing is sign-off's, with
extracted parasitics, 5% OCV and the locked uncertainty, in both modes at
the slow, typical and fast corners.

| target | limit | measured | run |
|---|---|---|---|
| decoder rate, worst interval between group starts | 256 core cycles | 205 | bench `+test=workload` |
| latency, last channel bit to first ob_clk edge of the burst | 1,600 core cycles | 1,260 | bench `+test=workload` |
| sector mark to rd_acq at its pad | 5 read cycles | 4 at all six phases | bench `+test=workload` |
| setup and hold, every mode and corner | 0 ns or better | setup +0.120 ns, hold +0.049 ns | sign-off `slack` |
| output bus window at the pads, +/-1 ns of ob_clk | met at slow and fast | slow +0.121 / +0.106 ns, fast +0.373 / +0.359 ns (setup / hold) | sign-off `slack`; flow/timing.tcl |
| insertion delay, pad to every sink, slow | 3.5 ns | 2.18 ns (core_clk) | `make project-checks`; sign-off `clocks` |
| clock slew at typical | 150 ps | **175 ps on one pin** | sign-off `clocks` |
| slew and capacitance | Liberty's limits | **4 pins over capacitance at slow** | sign-off `electrical` |
| static IR drop at the workload's power | 1.6% (2% at 1.25 times) | 0.18% (2.2 mV at 24.7 mW) | sign-off `ir`, `power` |
| DRC with fill, seal ring and pads | no marker | 0 markers (main rules with density; 838 Pad.fR markers inside the kit's bond pad and I/O cells are not counted) | sign-off `drc` |
| LVS | pass | pass, 24 of 24 items | sign-off `lvs` |
| antenna | clean | clean | sign-off `antenna` |
| signals on Metal1 to Metal5 | no signal above Metal5 | **fails as counted**: the 46 port nets reach their bond pads on TopMetal2; no signal wire above Metal5 | sign-off `routing` |
| spare cells, no row site farther than | 150 um | 109.3 um (Manhattan), 169 groups | `make project-checks` |
| decap | 5% of row area | 6.00% | `make project-checks` |
| utilization of the core that macros, halos and pads leave | 52% | **50.8%** | `make project-checks` |
| outline | square | core 1,506.72 x 1,508.22 um, die 2,234 um | doc/spec.rst, Outline at RTL freeze |
| scan shift through four chains | every chain | 1,589, 1,589, 1,588 and 1,588 flops, 0 wrong bits | `make scan-sim` |
| no control output unknown after reset | RTL and netlist | pass on both | `make xprop-sim` |
| coverage | 90% of lines and branches | 99.9% and 99.2% | sign-off `coverage` |
| mutants over all modules | 26 of 30 | **25 of 30** | sign-off `mutants` |
| mutants in control logic | 14 of 20 | 16 of 20 | sign-off `mutants` |
| size | about 32,000 cells (bar 96,000) | 34,898 logic cells, 47,695 placed with tree, repair and spares | sign-off `size`, `placement` |

## Status

The RTL is frozen at commit a47e146, and an RTL change needs a reason from
a report, a review finding or a failing test. Two review findings of the
routed chip changed it since (doc/design_review.rst, C4 and C5):
- C4: the trailer's bits 14:13 now carry the good ID copy count, which the
  sector end status held but the core dropped, so that a fault in the ID
  check shows outside the chip. The uncorrectable and erasure-overflow flags
  that those bits held follow from bits 9:5 and 4:0.
- C5: a mark found in SEARCH moves the flywheel to CONFIRM, and only an
  address mark found at its place moves it on to TRACK, because a false mark
  in data used to lock the flywheel onto the wrong position and lose up to
  three real sectors. The chip has been taken through every stage to a merged GDS with pad
ring, bond pads, seal ring and fill, and judged by four whole sign-off runs
(runs/07). The fourth run reads SIGNOFF OPEN.

Closed:
- Bench, coverage, gate-level simulation, equivalence, RTL match,
  structure, crossings, timing slack in both modes at every corner,
  constraints, exceptions, placement, macros, grid, antenna, power, IR drop,
  DRC, LVS and the record of the main figures pass in the sign-off run.
- The project's checks of insertion delay, spare cells, decap, the scan shift
  and the four-state simulation pass.

Open (each in signoff/pending with its figure):
- Ports on TopMetal2: sign-off counts the chip's 46 port nets above Metal5
  because each ends on its bond pad. The command's own figures show no
  signal wire on TopMetal1 or TopMetal2. This is listed as a fault of the
  command's reading of a pad-ring chip.
- Parasitics: 8 spare-cell tie nets are only partly annotated, although the
  routing check finds no open on them. The cause is not found.
- Clock slew: one register clock pin at 175 ps at typical, against 150 ps.
- Capacitance: 4 pins at slow, among them an SRAM data output at 71 fF
  against 64 fF.
- Utilization 50.8% against 52%: the macro row, not the cell area, sets
  the core side (doc/spec.rst, Outline at RTL freeze).
- Mutants over all modules: 25 of 30, under the bar of 26. The five
  survivors are equivalent or unobservable.
- The kit's extra DRC rules were not run (left out as at a release of this size).

Known weaknesses, found by the model, the unit benches, the runs or reading
the RTL:
- In SEARCH, random data comes within 4 bits of the sector mark about once
  in 40 sectors, so a false sector can start there (doc/spec.rst, Sector
  format). It ends with data_sync_missing and streams as erased words.
- In test mode spi_csn does not clear the SPI transfer state, so only one
  transfer works after each rst_n.
- bm_solver takes sector_begin only while the decoder is idle, which
  decode_ctl guarantees; a start in mid-codeword is not handled.
- The good-copy count of the ID check reaches the FIFO end word but no
  register or trailer, so nothing outside the chip sees it.
- The output bus window keeps only about 0.1 ns each way at slow, because 5%
  OCV on the pads' 4.3 ns into the 10 pF board load takes most of it.
- The flow repairs hold with both corners loaded, where the bus clocks read
  wrong latencies, so the bus registers' inputs are kept from that repair
  and judged in sessions of one corner.
- The scan shift simulation leaves out, after capture, the registers that
  load an SRAM output, since the SRAM holds unknown data.

## Running it

You need the installed tools `signoff` (the project's sign-off command, which
judges every result), Verilator, Icarus Verilog, Yosys with read_slang,
OpenROAD, KLayout with its Python module in `$PYTHON_EXE`, Python 3 and the
IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link to a folder under
/var/cache if you want results to survive a new checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench with coverage and mutants through `signoff`, the flow through placement, the constraint checks, `signoff --early` on the placed database, and the floorplan and scan checks with their negative tests |
| `make bench` | the top-level bench through `signoff` (lock, design, bench) |
| `tb/run.sh [RUN...]` | the bench runs directly, with logs in build/tb |
| `make unit` | the unit benches of each part |
| `make cases` | rebuilds tests/cases from the reference model |
| `make synth floorplan place groute finish gds` | the flow stages, with databases in build/flow |
| `make timing` | the final database's slack by group, one corner a session |
| `make signoff` | rebuilds the chip to GDS, runs the whole sign-off command into build/signoff, then the project's checks; about an hour and a half |
| `make project-checks` | utilization, insertion delay, spare-cell distance and decap share on build/flow/final.odb |
| `make scan-sim xprop-sim` | the scan shift simulation of the final netlist and the four-state simulation after reset |
| `make project-checks-negative scan-sim-negative xprop-sim-negative` | each project check run on a damaged input, which it must reject |
| `make -C flow gds-density gds-negative` | the kit's density rules on the GDS, and the GDS checks on bad inputs |

The project's checks cover only targets that the sign-off command does not
measure, and each prints one line ending in PASS or FAIL. Utilization must
round to the specification's 52%, from 51.5% up to 52.5%. The flow stages
are one Tcl script each in flow/, run in OpenROAD, Yosys or KLayout.

Continuous integration runs `.ci/run`, which calls `make ci`.
