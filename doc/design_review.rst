Scarba-ODC design review
========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Every finding below was shown with a
failing case, and the plan and this specification carry its fix. No
requirement was eased. R14 to R16 come from a second reading of the plan;
their fixes are in the specification as well. C1 to C6 come from a review
of the first routed chip (runs/07) and its records. P1 to P3 come from a
review of release 1.0, Q1 to Q5 from the review of the plan for release 1.1
that followed, and S1 to S4 from the review of the changed section Pads,
done before its floorplan was run. K1 to K5 come from a review of release
1.1.1 (runs/13) and T1 to T5 from a review of the plan that followed it; U1
to U12 come from the review of the changed clock plan, wire estimate and
transition limit, done before the trial of runs/14. V1 to V5 come from the
run of the release 1.2 candidate (runs/15) and the trials beside it, V6 and
V7 from the ECO replays of runs/16, V8 from the first run of release 1.1.3, and V9 and
V10 from release 1.1.3's power table and register arrivals, and V11 and V12 from the
first run of release 1.1.4 (runs/18). W1 to W6
come from simulations of the RTL at the chip's ports with inputs that the
specification allows, and from reading the RTL, after that run, and W7 and
W8 from the same kind of simulation of release 1.1.2's RTL. The last column names the
bench run (``+test=NAME``) or the sign-off or flow run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - 17 or more erased blocks (a long defect, or a sector cut short at
       block 40, giving f = 80) need an erasure locator of degree f in 17
       coefficients, and the iteration count 2(16 - f) goes negative and
       wraps, so the solver runs for thousands of cycles and finds false
       roots.
     - f is counted at the sector's end. With f over 16 all 20 codewords
       are marked uncorrectable, the locator, solver, search and
       corrections are skipped, and the sector streams as received.
     - bench ``limits``: f = 16 corrected, f = 17 and a sector cut short
       at block 40 flagged with bytes as received, latency within 1,600
   * - R2
     - serious
     - An SPI reset released through a synchronizer on spi_sck cannot
       release while spi_csn is high, since the clock is stopped. It
       releases on edges 1 and 2 of the first transfer, so the command is
       decoded from bit 3 and a read can become a write to any register.
     - The SPI domain is reset by rst_n, asserted and released
       asynchronously while spi_csn is high. spi_csn high clears the bit
       counter. The first spi_csn fall comes at least 100 ns after rst_n
       rises, which is the reason written on the recovery exception.
     - bench ``spi``: a write and read-back in the first transfer after
       rst_n and after each soft reset
   * - R3
     - serious
     - A destination loads its configuration copy only when the
       synchronized update bit changes. After rst_n with rd_clk stopped,
       two SPI writes return the toggle to 0, so the read domain releases
       with the toggle equal to its stored value and runs on defaults
       while SPI reads back the written values.
     - A destination also loads its copy at its release from reset.
     - bench ``reset_read``: configure while the read domain is held in
       reset (soft reset, and rd_clk stopped), release, and check that
       the read path behaves as configured
   * - R4
     - serious
     - Only a read-domain reset cleared both rd_fifo pointers. After a
       core soft reset alone, with both pointers at 6 and then one push,
       the core sees 7 entries from pointer 0, pops stale words and opens
       a phantom sector.
     - A reset of either side resets both pointers through reset
       synchronizers, and neither side moves until both have released.
     - bench ``reset_read`` and ``reset_core``: each soft reset alone in
       mid-sector at each cycle offset of a word transfer; the next
       sector decodes correctly and no phantom sector is streamed
   * - R5
     - serious
     - A coasted sector has no mark phase. The channel reacquires in
       every VFO, so the channel-bit count between marks drifts by tens of
       bits and the phase is effectively random. In five of six coasted
       sectors the address marks and the data sync never match.
     - Address marks and the data sync are searched at all six bit
       phases within the flywheel's window and aligned on the first
       found. The mark phase only narrows the window.
     - bench ``coast``: a destroyed sector mark followed by a sector
       whose phase differs from the last found mark; the coasted sector
       is read and corrected
   * - R6
     - serious
     - A bus with ob_valid, ob_sof and ob_stall needs 20 pads, but the
       east side holds 17, so three bus pads would move south, breaking
       "output bus east". A pad-limited die would lower utilization to
       about 35%.
     - The bus is 17 pads, all east: ob_data[15:0] and ob_clk. ob_clk
       toggles only during a burst of fixed length (header, 1,040 data
       words, trailer), with at least 8 idle periods between bursts. No
       flow control. The freed slot carries irq on the north side.
     - flow floorplan check (pad sides, every bus pad east), in CI; bench
       ``workload``: framing by ob_clk edges, burst length and idle gap;
       the routed chip's LVS in the first sign-off run (runs/07) finds every
       bus port on its east pad
   * - R7
     - serious
     - With ob_clk taken from the divider and data from flip-flops on the
       divided tree, late data minus early clock at slow is 0.87 + 1.05T
       ns against 0.562 ns, so setup fails by construction.
     - ob_clk comes from a toggle register and ob_data from registers
       that load on its phase, all on one core_clk leaf beside the east
       pads. The SDC's generated clocks time only the loading edges
       (multicycle 0 for setup, -1 for hold).
     - sign-off timing of the routed chip (runs/07): ob_data output setup
       and hold pass at slow, typical and fast; flow/timing.tcl reads the
       window at slow as +0.121 ns setup and +0.106 ns hold, at fast
       +0.373 and +0.359 ns
   * - R8
     - serious
     - Three macros with 40 um channels and 20 um end halos need 1,369.9
       um against a 1,326 um core. Placement is illegal, and channels
       exactly two halos wide hold no rows for spare cells.
     - 10 um halos on the short sides, which have no pins, and macros 40
       um apart. The core side is the larger of the utilization figure
       and the macro row. Area re-planned at 640,000 um2, giving about
       1,360 um.
     - flow floorplan check (legal macros, halos, orientation, channels
       with rows) and check_placement; sign-off placement and macros pass
       on the routed chip (runs/07), and spare cells stand in the channels
   * - R9
     - minor
     - With f = 16 in every codeword the solver takes 80 cycles a group
       but the corrector takes 128 port cycles. Arbitrated per buffer,
       the next group's 120 reads stall and groups start 252 cycles apart,
       4 short of the limit. A run at e = 8 never shows it.
     - Arbitration per macro. Arbitration per macro alone still left
       groups 254 cycles apart in the core unit bench, because a cluster's
       128 correction cycles overlap the next group's reads through the
       same macro. A correction in an erased block is therefore a single
       masked write (the stored byte is zero), so a codeword uses at most
       2e + f <= 16 port cycles. The workload includes a sector with f = 16
       in clustered blocks.
     - bench ``workload``: FIGURE group_cycles over the e = 8 and f = 16
       sectors, against 256
   * - R10
     - minor
     - Packing and crossing take about 17 to 30 core cycles, not 10, so a
       cross-check of group_cycles against the port latency with 10 as
       its offset disagrees.
     - Latency re-derived as 1,408 cycles. The specification derives the
       front-end term.
     - bench ``workload``: FIGURE sector_latency_cycles against 1,600
   * - R11
     - minor
     - The plan's storage is about 4,000 flip-flops of at least 63.5 um2,
       since every kit flip-flop has a reset. An average of 15.5 um2 a
       cell underestimates the area by about 10%.
     - Area planned at 640,000 um2, and replaced by the first
       synthesis's figure.
     - first synthesis report and floorplan derivation in runs/
   * - R12
     - minor
     - A soft reset written over SPI asserts asynchronously, so rd_gate,
       rd_acq, rd_sector or the bus could fall in mid-cycle, breaking the
       12 ns and +/-1 ns windows for that cycle.
     - Outputs at the pads go low on their domain's next clock edge after
       a reset asserts.
     - bench ``reset_read`` and ``reset_core``: each soft reset in
       mid-traffic, outputs checked at clock edges; sign-off timing on
       the output registers
   * - R13
     - minor
     - A clock mux selected by scan_en as well as test_mode can glitch
       when scan_en falls with the clock low.
     - Test clock muxes are selected by test_mode alone.
     - crossings and timing in ``shift``: sign-off slack passes in
       ``shift`` at every corner on the routed chip (runs/07); the scan shift
       simulation passes through all four chains of the final netlist
   * - R14
     - serious
     - A codeword with f = 15 erased blocks and one more byte error has
       2e + f = 17 and must be reported uncorrectable. The solver starts
       from the erasure locator G(x) with one iteration left, so Lambda
       becomes G(x)(1 + Dx) of degree 16. Its extra root at D is
       unrelated to the error but falls on one of the 105 unerased
       positions in about 41% of cases. The root count then equals the
       degree, all roots are in range, and sixteen wrong corrections leave
       with good status.
     - A codeword is also uncorrectable, and nothing is written for it,
       when 2 deg(Lambda) - f exceeds 16.
     - RS unit bench (f = 15 plus one error over many seeds); bench
       ``limits``
   * - R15
     - serious
     - Resync was checked only at the aligned phase. One channel-bit slip
       in block 30 moves every later resync one bit away, so blocks 31 to
       119 are erased (f = 89) and the whole sector is lost, where the
       resync before block 31 should have restored alignment with one
       damaged byte per codeword.
     - Each resync is searched at every bit offset from -3 to +3 around
       its expected place. A match realigns the decoder and the block
       boundary. The block is erased only if no offset matches.
     - read path unit bench; bench ``slip``: inserted and deleted
       channel bits
   * - R16
     - serious
     - The sector format had no VFO between the mark and the first ID
       copy, although rd_acq must reach its pad within 5 read cycles of
       the mark. Following the only VFO misses the 5 cycles, and
       following the mark puts the channel into fast acquisition on ID
       data.
     - VFO1 of 120 channel bits lies between the sector mark and the
       first ID copy. rd_acq is high through VFO1 and VFO2, and while
       rd_lock is low within rd_gate.
     - bench ``coast`` and ``workload``: FIGURE mark_acq_cycles over the
       six phases, against 5
   * - C1
     - serious
     - flow/scarba_func.sdc bounded every core_clk to rd_clk path by 25 ns,
       one destination period. rd_fifo's read pointer leaves the core
       domain as a Gray code that can step every 7.299 ns, so with up to
       25 ns of skew between its bits the rd side could sample bits of
       three different steps, which is not an adjacent code, and read a
       wrong full flag.
     - Every crossing is bounded by the shorter of the two periods, which
       is the source period for both Gray pointers (core_clk to rd_clk
       now 7.299 ns). The bounds into spi_clk keep one SPI period, because
       the snapshot that crosses there is frozen while spi_csn is low and
       is read at least 320 ns later. Both directions of every pair were
       read for the same mistake.
     - sign-off ``sdc``, ``constrained``, ``exceptions`` and ``slack``
       (path delay group) in the closing run (runs/08)
   * - C2
     - serious
     - The short-side halo of 44 um was sized from an estimate of about
       1,000 vertical tracks through the middle macro row. The macro row
       then needed 1,506.6 um while the cells needed a core of about
       1,491.7 um at 52%, so utilization was 50.8% and the die 2,234 um.
     - The global routes of the freeze's floorplan were read: 536 nets
       cross the middle row, at most 293 through one gap. The halo is now
       39.6 um, so the gaps are about 119.8 um and offer 336 tracks to
       the global router for 293 nets (15% reserve). The macro row just
       fits the 1,489.1 um core that the cells need at 52%, and the die
       is 2,216 um (doc/spec.rst, Outline).
     - global route of the new floorplan with no overflow (runs/08);
       ``make project-checks`` utilization; sign-off ``goals``
       (die_area_um2)
   * - C3
     - serious
     - An SRAM data output drove 71 fF against its 64 fF limit at slow,
       though the specification puts each read-data register at the pin
       edge. The placer had left read-data registers up to 370 um from
       their pins, some behind a buffer. A buffer that repair added drove
       326 fF against 300 fF, because the ECO judged capacitance on
       nominal wires while sign-off's slow corner takes maximum RC.
     - The placement stage moves each read-data register to just outside
       the halo facing its pin (at most 43 um from the pin after
       legalization). The flow's extractions take sign-off's via
       resistances and the slow corner's maximum RC, and the ECO repairs
       slew and capacitance on them with a 20% margin. The ECO times the
       nets it changes on placement estimates instead of no wire at all,
       keeps sg13g2_buf_1 out, and puts a sg13g2_buf_4 beside every driver
       within 10% of its slew or 0.3 pF load limit on the extracted
       wires, which repair's estimates missed for nets that route round a
       macro row.
     - sign-off ``electrical`` in the release run (runs/09)
   * - C4
     - serious
     - Five mutants survived and were called equivalent without a proof.
       One of them, in id_check's good-copy count, survived because the
       count reached the sector end word and was then dropped, so nothing
       outside the chip showed it.
     - The trailer carries the good-copy count in bits 14:13, and
       LAST_TRAILER with it. The two flags it replaces (uncorrectable and
       erasure overflow) follow from bits 9:5 and 4:0. The specification
       states the macro pin rules (A_REN the inverse of A_WEN, A_MEN only
       in a cycle that reads or writes, macro 2 never above address 87),
       and the bench's SRAM model checks them at every edge.
     - bench ``id_copies``: sectors with 3, 2, 1 and 0 good copies, broken
       by CRC and by AM, on the bus and in LAST_TRAILER; sign-off
       ``mutants`` in the closing run (runs/08)
   * - C5
     - serious
     - In SEARCH a data window matches SM within MARK_THRESHOLD about once
       in 40 sectors. The flywheel moved to TRACK on that false mark,
       ignored the real mark outside its window and coasted COAST_LIMIT
       times, so after a seek up to three real sectors were lost. The
       bench on the old RTL lost 9 of 21 real sectors.
     - A mark found in SEARCH moves the flywheel to CONFIRM, where any
       found mark still starts a sector. It moves to TRACK when one of the
       sector's three AMs is found in its window, and back to SEARCH when
       the third window closes without one. A real mark that falls in one
       of the false sector's AM or DS windows (about 24 cycles) is still
       missed, and the next sector is then taken.
     - bench ``false_mark``: a false mark 2 to 4 bits from SM, then the
       real mark at 12 spacings and all six phases, 0 of 21 real sectors
       lost, mark_acq_cycles 4; sectors with their first, or all three,
       AMs damaged; read path unit bench ``confirm`` and ``damaged``
   * - C6
     - moderate
     - The database that sign-off judged was built by stages run one by
       one, with the ECO on 6 threads and the rest on 10, so no single
       command rebuilt it.
     - flow/Makefile pins 8 threads for every stage, each stage reruns
       when the content of its inputs changes, and the closing run is one
       ``make signoff`` on a clean checkout.
     - the release ``make signoff`` (runs/09)
   * - P1
     - serious
     - The east side held the 17 sg13g2_IOPadOut16mA pads of the bus and no
       I/O supply pad. A word that switches every bit with ob_clk returned
       its current through the pairs at the east end of the south side,
       about 290 um from ob_data[0] and 1.8 mm from ob_data[15]. The bounce
       also shifts each pad's edge, and the bus window kept only 0.069 ns
       of hold slack at slow, which static timing does not weigh against
       it.
     - The specification's section Pads derives the bus switching budget
       (scripts/bus_bounce.py) and places the five I/O supply pairs by it:
       one round ob_clk among the bus pads, one at the north-east corner,
       two at the south-east corner and one beside the read outputs. The
       budget needs 2.5 nH for each I/O supply pad, which the integration
       notes require as double bonding. The window allowance for the edge
       shift is 0.065 ns at slow and 0.135 ns at fast on each side.
     - ``make check-floorplan`` (pad rule, with a swapped pad rejected by
       ``make check-negative``); ``make project-checks`` (bus_window)
       on release 1.1 (runs/12) and release 1.1.1 (runs/13), which pass at
       slow and fast; it had failed at slow on the 1.1 candidate (runs/11)
   * - P2
     - serious
     - The flow scaled resistance, ground and coupling capacitance by 1.11
       at slow and 0.89 at fast, where sign-off scales capacitance alone by
       1.12 and 0.88. A wire's delay then read about 1.23 times nominal
       against sign-off's 1.12 at slow and 0.79 against 0.88 at fast, so the
       flow's repair and the ECO judged slow wires heavy and fast wires
       light, and the SPEF views differed from what sign-off timed.
     - extract_corner in flow/setup.tcl, which the flow stages, the timing
       reports and make views share, leaves resistance at nominal and
       scales capacitance by 1.12 and 0.88.
     - one long net and the worst path compared with sign-off's own
       reports at slow and fast (runs/11); the final report and sign-off
       read the same worst setup on release 1.1 (+0.089 ns, runs/12) and
       release 1.1.1 (+0.102 ns, runs/13)
   * - P3
     - moderate
     - CONFIRM ended when the third AM window closed empty
       (am_last_missing), but that exit changed nothing at the pins, so
       its cells served no function and a fault in them could not be seen.
     - No input sequence can make the exit visible: confirm is read only
       with am_found and by the prediction count, no AM can be found after
       the third window until a found mark starts a sector, that start
       loads CONFIRM and the prediction again, and coasting needs TRACK.
       The exit and am_last_missing are removed, and CONFIRM acts as
       SEARCH after the third window.
     - ``make formal``: the read path with and without the exit, every
       output equal by k-induction with every input free in every cycle;
       ``make formal-negative`` fails it on a reference that moves to
       TRACK there; read path unit bench ``confirm`` and ``damaged_all``
   * - Q1
     - serious
     - A rule of one I/O supply pair beside every 16 mA output cannot be
       met: a side holds 19 pads between its corner cells, so the east
       takes one pair among its 17 bus pads, and the next slot past a
       corner cell is about 266 um of ring away.
     - The budget is derived first and checked against the slots, with
       one pair among the bus pads and the others past the north-east and
       south-east corners. The 66 pads stay.
     - the specification's bus switching budget; ``make check-floorplan``
   * - Q2
     - serious
     - Bounce also moves each pad's output edge, about 4.3 ns x dV / 3.0 V
       at slow, so a bounce difference of 0.05 V uses the bus window's
       hold margin.
     - The budget adds the edge shift to the window, and ob_clk stands
       between the IOVDD and IOVSS pads of its pair.
     - ``make project-checks`` (bus_window) at slow and fast (runs/12,
       passes: +0.089 / +0.089 ns at slow; runs/13, passes: +0.102 /
       +0.110 ns at slow)
   * - Q3
     - moderate
     - The 17 bus registers beside their pads spread over about 1,490 um,
       and a clock leaf drives 8 sinks, so they cannot share one leaf, and
       clustering them instead makes the pad wires up to 750 um apart.
     - Each bus register stands beside its own pad on the bus clock's
       branch, and the clock's arrival at the 17 registers must spread by
       at most 0.065 ns at slow and fast. The flow builds that branch as
       a one-dimensional H-tree along the column of registers.
     - ``make project-checks`` (bus_window) at slow and fast (runs/12,
       spread 0.020 / 0.008 ns; runs/13, 0.018 / 0.004 ns; 0.075 ns at slow
       on the candidate, runs/11)
   * - Q4
     - serious
     - Scaling resistance and capacitance both to sign-off's 1.12 and 0.88
       would widen the gap of P2, since sign-off scales capacitance only.
     - As P2.
     - as P2
   * - Q5
     - moderate
     - Release 1.0's slack from global route (+0.053 ns) to before the ECO
       (-0.461 ns) mixed two parasitic models, so the drop was not
       explained, and margin added before the ECO meets only about
       4,400 um2 of utilization headroom.
     - The run record compares the stages on one parasitic model after
       P2, and any added margin is checked against the 52.5% band at
       global route.
     - runs/11, runs/12 and runs/13 (slack by stage on the global router's
       estimate and on extracted wires; runs/13 names the nets that the
       estimate reads too light)
   * - S1
     - serious
     - The first budget of P1 took a current ramp of C x V / t^2, which no
       pulse shape gives. A triangle gives 1.22 times that and a smooth
       pulse about 1.6, and with 1.22 the bounce of the new ring at 5 nH
       was 349 mV against the 300 mV allowance.
     - The ramp is 1.6 x C x V / t^2, and the budget requires 2.5 nH for
       each I/O supply pad (double bonding), which meets the allowance.
     - the specification's bus switching budget
   * - S2
     - serious
     - The first budget left out rd_gate, rd_acq and rd_sector, 16 mA
       outputs on the same I/O ring that rise together at a sector start
       and can meet a bus word's edge, since rd_clk is asynchronous. With
       them the first budget's allowances were exceeded.
     - The budget's noise and edge-shift cases include the three read
       outputs switching with the bus.
     - the specification's bus switching budget
   * - S3
     - minor
     - The first budget said that double bonding halves the bounce, but the
       rail's inductance stays, so it falls by about 42%.
     - The budget quotes the figures of each case instead.
     - the specification's bus switching budget
   * - S4
     - minor
     - The first budget gave 2.8 um between pads on a 19-pad side, but the
       pads stand on the 1 um I/O site, so the gaps are 2 um, 12 um between
       bond pads and 18 um at one end.
     - The section Pads gives the placed figures. The model's even spread
       changes the bounce by under 1%.
     - ``make check-floorplan``; the kit's extra DRC rules (Pad.bR) on the
       1.1 candidate's GDS, no marker (runs/11), and on release 1.1's GDS,
       no marker (runs/12)
   * - K1
     - serious
     - core_clk's registers spread from 1.472 to 2.303 ns at slow on
       release 1.1.1's routed wires (0.831 ns, 1.055 ns with the SRAMs),
       because the gates sit on the tree builder's macro tree and each
       drives a subtree of its own. The worst routed path, into a bank's
       data gate, pays 0.53 ns of it, and the skew costs 1,509 hold cells.
     - The flow balances every clock's branches and early leaves after the
       tree builder (doc/spec.rst, Clock trees), the SRAMs lead on purpose
       by a derived offset, and the clock tree check reads register skew,
       SRAM offsets and shift mode's scan_clk.
     - runs/14 (trial of the balanced tree through the ECO); runs/15
       (candidate: register skew 0.404 ns, still over the target)
   * - K2
     - serious
     - The global router's estimate read the worst routed path 0.67 ns
       better than extraction before the ECO, short nets 15% heavy and nets
       over 800 um 20% light, so repair at global route missed the paths
       that the ECO then had to close.
     - flow/wire_rc.tcl, fitted to the design's own extraction per layer
       and corner, replaces the platform's values, and
       scripts/check_wire_estimate.tcl compares the two readings per
       endpoint.
     - runs/14 (capacitance by half-perimeter before and after, endpoint
       differences; the 0.15 ns target is missed); runs/15 (6 endpoints over
       0.15 ns on the candidate's routed database)
   * - K3
     - moderate
     - 3,050 sg13g2_buf_1 and nets with transitions up to 1.57 ns at slow
       into clock gate enables, against a Liberty limit of 2.51 ns.
     - Core data nets are held to 1.26 ns at slow by repair at placement
       and in the ECO, port nets keep the constraints' limits, and the
       transition check fails the finished layout over the limit.
     - runs/14; runs/15 (1.249 ns at worst, within the limit);
       ``make project-checks`` (transition)
   * - K4
     - moderate
     - The ECO judged the bus register swaps before its own reroute, which
       stripped every pad and macro net and moved the bus window by about
       0.02 ns.
     - The ECO strips only the nets whose pins changed, so the bus pad nets
       keep their wires unless their register changed, and it reads the
       bus window on its own routed database at slow and fast.
     - runs/14 (83 nets rerouted on release 1.1.1's database with pad and
       macro nets kept, no DRT-1010; the trial's ECO); runs/15 (981 nets
       routed again, bus window +0.114 / +0.087 ns at slow)
   * - K5
     - moderate
     - The Liberty views had no arcs for ob_data[15:0], and ob_clk had
       arcs against itself.
     - The views time the bus against core_clk at its pad
       (scripts/views_bus.sdc), the read-back fails without those arcs, and
       doc/integration.rst gives the window and the arcs' meaning.
     - ``make views`` read-back and views-read-liberty-negative; the
       candidate's views in runs/15
   * - T1
     - serious
     - A 0.30 ns spread on the SRAM clock pins would leave about -0.24 ns of
       hold on A_DIN, A_BM and A_ADDR at slow.
     - The SRAMs keep an early offset of at least 0.90 ns against the
       registers in front of them, derived in doc/spec.rst (Clock trees)
       and read by the clock tree check.
     - runs/14
   * - T2
     - serious
     - A design-wide transition limit in the sign-off constraints fails
       every output pad, which drives the 10 pF board load in 3.2 to 14 ns.
     - The limit is the flow's own, on core data nets only.
     - as K3
   * - T3
     - moderate
     - Twenty worst paths chosen by the estimate cannot test it, since
       repair works to +0.05 ns on that estimate.
     - The check compares every endpoint within 0.3 ns of setup slack on
       either reading.
     - as K2
   * - T4
     - moderate
     - Shift mode has no core_clk, and its risk is hold between the core,
       read and SPI trees, which K1 moves.
     - The clock tree check reads scan_clk over every sink in shift mode,
       and shift-mode hold is reported per corner in the run record.
     - runs/14; ``make project-checks`` (clock_tree_shift)
   * - T5
     - moderate
     - A bus register swap judged after a reroute that moves every pad net
       cannot settle.
     - As K4: pad nets are no longer rerouted unless their register
       changed.
     - as K4
   * - U1
     - serious
     - Clock gates are not sinks of the balance, so a gate's clock pin stays
       a whole subtree ahead of its registers while the registers that
       launch its enable move later: in the first trial the path from
       ob_streamer.beat[1] to bank 0/2's data gate read -0.182 ns at slow
       on the placement estimate.
     - Copies of each gate on its leaves (885 copies) and on the level above
       them (186 copies) were tried. The first put its registers late and
       cost 6,400 um2; the second spread core_clk's registers 0.52 ns at the
       tree stage. The flow keeps the gates, with the balance chains behind
       them, and repairs the enable paths; in the trial the worst setup path
       ends at a data gate enable with +0.242 ns at slow.
     - runs/14
   * - U2
     - serious
     - The fitted estimate still differs from extraction by more than
       0.15 ns at 46 endpoints of release 1.1.1's database, on which it was
       fitted, and at 34 of an earlier build of the same netlist.
     - Open. On the trial's routed database, which the fit did not see, 11
       endpoints differ by more than 0.15 ns (29 with the platform's
       values). The remaining error is coupling on congested nets beside the
       SRAM pins, which per-layer values cannot follow.
     - runs/14
   * - U3
     - moderate
     - The first derivation of the SRAM offset used 0.85 ns of hold and
       0.55 ns for the sum, where the macro's A_DIN and A_BM need up to
       0.96 ns and the early derate on the registers' clock adds about
       0.25 ns.
     - The offset is 0.90 ns on late arrivals at slow, derived in
       doc/spec.rst (Clock trees) for slow and fast.
     - runs/14
   * - U4
     - moderate
     - The clock tree check extracted without the corner's capacitance scale
       and the kit's via resistances, so it did not read sign-off's slow
       wires.
     - The check extracts as the flow and sign-off do (extract_corner).
     - ``make project-checks``
   * - U5
     - moderate
     - The transition limit was only reported, stayed set through the rest
       of each repair session, and the ECO buffered only drivers over
       2.26 ns.
     - The limit binds repair_design only, the ECO buffers drivers within
       10% of it, and the transition check fails the layout over it.
     - runs/14; ``make project-checks`` (transition)
   * - U6
     - moderate
     - The estimate check's platform reading could load the fitted values.
     - It sources the platform's file alone and prints which file it read.
     - runs/14
   * - U7
     - moderate
     - The placement estimate and the fast corner are never compared with
       extraction.
     - Open; the run record gives the stage slack on each model.
     - runs/14
   * - U8
     - minor
     - The fitted via resistances (12 to 18 ohm) differ from the kit's
       20 ohm, and nets under 100 um are left out of the fit.
     - Open; stated in doc/spec.rst (Wire estimate).
     - runs/14
   * - U9
     - minor
     - A far register could move to a macro-tree leaf 100 um away, beyond
       the 60 um that holds the clock slew.
     - The reach is 80 um, and the clock slew at typical is read after the
       tree stage.
     - runs/14
   * - U10
     - minor
     - The balance buffers' area and power were not counted.
     - The run record counts them with the hold cells on the final
       database.
     - runs/14
   * - U11
     - minor
     - Shift-mode hold of +0.05 ns was already missed in release 1.1.1
       (+0.044 ns at fast), and nothing checks it.
     - Sign-off's hold per mode and corner is in the run record.
     - runs/14
   * - U12
     - minor
     - "Most endpoints under 0.10 ns" has no count, and nothing asserted
       that no balance buffer delays an SRAM.
     - The balance step stops with an error if a balance buffer stands
       ahead of an SRAM clock pin.
     - runs/14
   * - V1
     - serious
     - The ECO times nothing after its antenna round. In the release 1.2
       candidate that round put a diode on the 0.2 pF enable net of bank
       1/2's data gate, whose wire grew by 17 fF, and the path into the gate
       fell from +0.106 ns before the ECO to +0.008 ns at sign-off, short of
       the 0.1 ns setup margin.
     - A trim stage after the ECO (flow/trim.tcl) repairs setup on the ECO's
       own extraction where it is under 0.13 ns and routes again only the
       nets whose pins changed.
     - runs/15 (replay on the candidate's database: one sizing, four nets,
       sign-off's slack check +0.114 ns); runs/16
   * - V2
     - moderate
     - The ECO's near-limit rule buffers drivers that its own repair_design
       has just brought to the 1.26 ns limit, since they stand inside the
       rule's 10% band: 106 buffers in the candidate against 17 in the
       trial, which put utilization at 52.51%, over the 52.5% band.
     - Open.
     - runs/15
   * - V3
     - moderate
     - Recovery at placement times ideal clocks, so it cannot see that a
       clock gate's clock arrives about 1 ns before its registers' once the
       tree is built, nor that the bus registers' reset fan-out loses about
       2.7 ns by global route. Unguarded, it left -0.444 ns of recovery
       slack at global route.
     - The bus registers' data and reset cones and the gates' enable cones
       are kept from it, and its margin is 0.5 ns (flow/place.tcl).
     - runs/15 (global route trials)
   * - V4
     - moderate
     - Before the ECO one endpoint of the candidate reads -0.522 ns, against
       the -0.10 ns target: an sg13g2_a21oi_1 drives 215 fF into buffer 2,
       bank 2's sram_address[0] register with a 2.73 ns slew at slow, which
       the estimate read 0.629 ns better. The next endpoint reads
       -0.004 ns.
     - Open; the ECO buffers that driver.
     - runs/15
   * - V5
     - serious
     - The ECO still judges a bus register swap on the estimate before its
       own routing. In the whole run of the recovery at placement it
       swapped ob_data[7]'s register on +0.118 to +0.143 ns, the legalizer
       moved the larger cell, its Q net carried 42 fF once routed again,
       and the window's setup side fell to +0.034 ns, under the 0.065 ns
       bounce allowance.
     - The swapped register is locked at its place, and the cells that the
       wider master covers move aside (flow/eco.tcl). A register whose
       wider master would cover another bus register or an end cap keeps
       its master.
     - runs/16
   * - W1
     - serious
     - Two configuration writes while rd_clk is stopped toggle the read
       domain's update bit twice, so the copy never loads and the read path
       keeps the old MARK_THRESHOLD, WINDOW or read_enable while SPI reads
       back the new ones. The same holds for any even number of writes.
     - The read and core copies load in every cycle in which their
       synchronized spi_csn is high (doc/spec.rst, SPI).
     - bench ``config_stopped``
   * - W2
     - serious
     - From WINDOW 10 up, a coasted sector that arrives early loses AM1,
       because the coast was decided, and AM1's wide window opened, only
       when the flywheel window closed, after its first positions had
       passed. The data sync was then searched 96 bits late and the sector
       streamed as erased words.
     - The read path starts a coasted sector at the prediction, while the
       flywheel still waits for a mark, and AM and RS have a correlator of
       their own so that the mark search goes on (doc/spec.rst, Flywheel).
     - bench ``coast_early``
   * - W3
     - serious
     - A wide AM window holds the next copy when WINDOW is 14 or 15, or
       when the sector is early, so a damaged AM1 let AM2 stand in for it,
       the data sync was searched one copy late and the sector was lost.
     - The data sync is searched at every copy shift that the found AMs
       leave possible, earliest first. W7 and W8 replace this rule.
     - bench ``coast_am1_damaged``; model test of the copy shift
   * - W4
     - serious
     - An AM that ends in the cycle in which the wide window of the AM
       before it closes empty was compared against neither window, so a
       coasted sector lost its ID.
     - The rest of that cycle is searched for the next AM.
     - bench ``am_split_cycle``; unit case ``coast_wide_split``
   * - W5
     - minor
     - Every resync search borrowed the mark correlator, so a real mark that
       ended in a resync window of an unconfirmed sector was not found.
     - Resyncs use the AM correlator; only a DS window hides a mark.
     - bench ``resync_mark``; unit case ``confirm_am_window``
   * - W6
     - serious
     - A read-domain reset cleared rd_fifo's fifo_valid asynchronously to
       core_clk, so registers of the receive writer and buffer control could
       take different values in one cycle and leave a buffer that no writer
       closes, dropping every later sector.
     - Each rd_fifo side is reset by its own domain and held, on its own
       clock, while a synchronizer shows the other side held, with a
       handshake for core resets (doc/spec.rst, Resets).
     - bench ``fifo_reset_phase`` with the rd_fifo monitor (tb/run.sh)
   * - W7
     - serious
     - At WINDOW 14 and 15, a coasted sector whose AM1 was found 96 bits
       past its window's centre had its DS searched two copies early first,
       over AM3 and ID copy 3. With AM2 and AM3 damaged, a 48-bit window
       there within 3 bits of DS placed the sector 181 bits early, and it
       was cut short with 1,040 of 1,041 words wrong.
     - Each possible copy shift is judged on the 96 bits where it puts VFO2,
       largest first, and only a passed shift moves the DS window
       (doc/spec.rst, Sync detection). An ID copy cannot pass, because its
       AM differs from VFO2 there in 7 bits.
     - bench ``coast_shift_id``; model and unit cases of the copy shift
   * - W8
     - serious
     - A coasted sector 90 to 102 bits early at WINDOW 15 (96 at 14) with
       AM1 and AM2 damaged had AM3 taken as its first AM. The AM windows
       after it stayed placed for no shift, so the third one took the DS's
       bits 3 to 26, one bit from AM, and the DS was searched 192 bits late.
     - The shift judged on VFO2 ends the AM windows and moves the DS window
       before either opens, so every window is searched for one placement
       of the sector.
     - bench ``coast_shift_vfo``; model and unit cases of the copy shift
   * - V6
     - serious
     - The ECO ran an antenna repair on the routed database after its own
       buffering and sizing, so it judged the nets that those repairs had
       changed on their old wires. On the first run of the mended read path
       it put 333 diodes where those wires had gone; one stayed on a
       buffer's output net 283 um from the buffer, which cost 0.2 ns of setup
       into a data gate (-0.196 ns), and the trim stage then stopped on that
       net (RSZ-0074).
     - The ECO repairs antennas only after its own detailed route, on the
       real wires (flow/eco.tcl).
     - runs/16 (ECO replay: 39 nets repaired after routing, trim finds
       +0.216 ns and nothing to repair)
   * - V7
     - moderate
     - The ECO swapped every bus register under 0.13 ns of setup. In a
       replay seven swaps took the window's hold side from +0.080 to
       +0.062 ns at ob_data[10], which was not swapped: the router reworked
       the bus clock nets beside the swapped registers and the ob_clk
       register's clock came 0.024 ns later.
     - A register is swapped only under 0.11 ns and while the worst bus hold
       stays at 0.075 ns or more on the estimate; a swapped register's nets
       other than Q keep their wires.
     - runs/16
   * - V8
     - moderate
     - In the first run of release 1.1.3 the bus clock branch of
       ob_data[15:8] reached its registers 0.024 ns before the ob_clk
       register, and the window's hold side read 0.060 ns against its
       0.065 ns allowance. The ECO's routing also left one read-path net at
       1.266 ns, over the 1.26 ns limit.
     - The trim stage balances the bus branches with a stronger first
       buffer on the ob_clk register's branch, speeds a bit that this
       leaves short of setup, and buffers nets at 97% of the transition
       limit (doc/spec.rst, Clock trees).
     - runs/17
   * - V9
     - moderate
     - In functional mode each scan chain's last register drove its
       scan_out pad and 10 pF board load. In release 1.1.3 the four
       scan_out pads took 0.46 mW of the workload's 25.26 mW, and a busier
       register at the end of chain 0 gave 0.06 mW of the rise over
       release 1.1.2.
     - Each chain reaches its pad through an AND gate with test_mode, so
       scan_out stays low in functional mode as the RTL ties it
       (doc/spec.rst, Test). The floorplan check and the scan trace reject
       a pad reached without the gate or a gate not held by test_mode.
     - runs/18; ``make check-negative``, ``make scan-sim-negative``
   * - V10
     - moderate
     - The clock balance reads the placement estimate, which does not see
       a clock net routed round a macro. In release 1.1.3 a syndrome bank
       net that crossed the middle macro row put 31 registers 0.23 ns later
       on the extracted wires than on the estimate, relative to the rest of
       core_clk, and a slow read-path net put two sync_detect registers
       0.20 ns later: core_clk's register skew read 0.434 ns and rd_clk's
       0.349 ns.
     - The trim stage follows each register later than its clock's
       earliest plus the skew target up its clock path, and gives each
       buffer there whose net reads over 0.15 ns of transition at slow,
       with at most 64 registers below it, the next larger buffer
       (doc/spec.rst, Clock trees).
     - runs/18; ``make project-checks`` (clock tree)
   * - V11
     - serious
     - In the first run of release 1.1.4 sign-off's electrical check failed
       two pins: u_pad_test_mode/p2c at 1.323 ns against its 1.2 ns limit,
       on the test_mode net that the scan_out gates lengthened and the
       antenna repair loaded with diodes, and one SRAM's A_WEN at 0.620 ns
       against 0.5952 ns. The flow judged only the core data nets' 1.26 ns
       limit and left pad drivers out.
     - The trim stage buffers every net that breaks a pin's own Liberty
       transition limit on the ECO's extraction, except the board-facing
       pad nets (doc/spec.rst, Clock trees).
     - runs/18; sign-off ``electrical``
   * - V12
     - moderate
     - The ECO repairs hold at slow only. In the first run of release 1.1.4
       sign-off's worst hold read +0.052 ns at fast, on scan inputs of the
       syndrome accumulators, against release 1.1.3's +0.071 ns; the ECO's
       own database read +0.049 ns there.
     - After its routing, the trim stage extracts its database at fast
       and gives each scan input under 0.08 ns of hold a delay cell in
       front of it, then routes those nets again (doc/spec.rst, Clock
       trees). Read before that routing, the worst link lay over 0.12 ns
       and was missed.
     - runs/18; sign-off ``slack``
