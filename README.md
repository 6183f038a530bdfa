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

FIGURES_TABLE

## Status

STATUS_TEXT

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
