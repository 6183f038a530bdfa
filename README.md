# Scarba-ODC

Scarba-ODC is a magneto-optical disc address-mark and Reed-Solomon frame
decoder in IHP SG13G2. It finds sector marks in the read channel's bit stream
at 40 MHz, steers the channel's read gate and fast acquisition, checks three
ID copies by CRC-16, decodes RLL(1,7) data, corrects each sector's 20
interleaved RS(120,104) codewords in place in nine 256x32 SRAMs, and streams
the corrected sector on a 16-bit bus with a forwarded clock. It is one flat
level, `scarba`, with 66 pads, timed at 137 MHz at the slow corner.

![placed chip](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Targets and measured results

Figures come from the runs named in the last column, on the commit that
this README was last written with (see "Status"). The placed figures are at
the slow corner (1.08 V, 125 C) with 5% derates, the locked uncertainty,
scan flops and clock gates, with ideal clocks before the clock tree.

| target | limit | measured | run |
|---|---|---|---|
| decoder rate, worst interval between group starts | 256 core cycles | 205 | bench `+test=workload` under `make function` |
| latency, last channel bit to first ob_clk edge of the burst | 1,600 core cycles | 1,260 | bench `+test=workload` |
| sector mark to rd_acq at its pad | 5 read cycles | 4 at all six phases | bench `+test=workload` |
| core_clk setup at placement (trial-netlist target) | no worse than -0.365 ns | +0.385 ns (-0.194 ns read again at global route) | flow `place`, runs/README.rst last row |
| every other clock at placement | met | rd_clk +5.704, ob_clk_div +0.601, spi_clk +8.175, ob_clk **-0.070 ns** | flow `place` |
| global-route overflow | 0 | 0 | flow `groute` |
| utilization of the core that macros, halos and pads leave | 52% | 44.5% placed (51.9% planned with 20% for tree and repair) | flow `place` |
| size | about 32,000 cells (sign-off bar 96,000) | 34,898 logic cells without buffers and ties, CHIEN_LANES = 4 | flow `synth`, runs/01-first-synthesis.rst |
| mutants over all modules | 26 of 30 | 25 of 30 (listed in signoff/pending) | `make function` |
| mutants in control logic | 14 of 20 | 16 of 20 | `make function` |
| constraints, exceptions, port budgets before routing | pass | pass | `signoff --early` on the placed database |
| clock insertion, skew, IR drop, DRC, LVS, antenna, fill | see the specification | not run: no clock tree or routing yet | |


## Status

The trial netlist is complete: specification, interface, design review,
reference model, the whole RTL at full size, a self-checking bench of twelve
runs that passes under `signoff`, constraints for both modes, and the flow
from synthesis through global route with its checks.

Closed:
- The bench passes every run (`signoff --only lock,design,bench`), with the
  three figures inside their limits.
- Placed core_clk setup meets the trial-netlist target, and global route has no
  overflow after the macro-row channels were widened (runs/04 and 05).
- `signoff --early` passes lock, sdc, constrained and exceptions on the
  placed database.

Open:
- ob_clk misses placed setup by 0.070 ns on 12 bus outputs. 5% OCV on the
  pad's 4.3 ns into the 10 pF board load takes about 0.5 ns of the 0.562 ns
  window, and the clock tree is still ideal. It is judged again after the
  clock tree.
- Mutants over all modules: 25 of 30, under the bar of 26. The five
  survivors are equivalent or unobservable (signoff/pending).
- Placed utilization is 44.5% against 52%. The core was sized for the
  planned area with 20% for the clock tree and repair, which is not yet used.
  The outline is fixed at RTL freeze.
- Not run yet: scan shift simulation, clock tree, detailed routing, fill,
  GDS, the whole sign-off run (timing with parasitics, power, IR drop, DRC,
  LVS), coverage, gate-level simulation and the project's own scripts for
  insertion delay, skew, spare cells and decap. The RTL is not frozen.
- The flow and bench figures above were taken on commit a47e146; later
  commits changed only documents and records.

Known weaknesses, found by the model, the unit benches or reading the RTL:
- In SEARCH, random data comes within 4 bits of the sector mark about once
  in 40 sectors, so a false sector can start there (doc/spec.rst, Sector
  format). It ends with data_sync_missing and streams as erased words.
- In test mode spi_csn does not clear the SPI transfer state, so only one
  transfer works after each rst_n.
- bm_solver takes sector_begin only while the decoder is idle, which
  decode_ctl guarantees; a start in mid-codeword is not handled.
- The good-copy count of the ID check reaches the FIFO end word but no
  register or trailer, so nothing outside the chip sees it.

## Running it

You need the installed tools `signoff` (the project's sign-off command, which
judges every result), Verilator, Yosys with read_slang, OpenROAD, Python 3 and
the IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link to a folder under
/var/cache if you want results to survive a new checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench with mutants through `signoff`, the flow through placement, the constraint checks, `signoff --early` on the placed database, and the floorplan and scan checks with their negative tests |
| `make bench` | the top-level bench through `signoff` (lock, design, bench) |
| `tb/run.sh [RUN...]` | the bench runs directly, with logs in build/tb |
| `make unit` | the unit benches of each part |
| `make cases` | rebuilds tests/cases from the reference model |
| `make synth floorplan place groute` | the flow stages, with databases in build/flow |
| `make signoff` | the whole sign-off run |

Continuous integration runs `.ci/run`, which calls `make ci`.
