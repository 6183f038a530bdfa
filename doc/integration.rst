Scarba-ODC integration notes
============================

Scarba-ODC sits between a magneto-optical drive's read channel and its buffer
controller. It takes the channel's bits and forwarded clock on its west side,
streams each corrected sector on a 16-bit bus with a forwarded clock on its
east side, and is configured over SPI on its north side. The core clock and
the chip reset enter on the south side. The ports and registers are given in
the Scarba-ODC interface description, and the sector format, the decoding
and the reset rules in the Scarba-ODC specification.

Supplies and pads
-----------------

The die is 2,216 um square with 66 pads. The core runs from VDD and the pad
ring from IOVDD. The specification's section Pads gives the pad order on each
side.

====== ======= ===================== ===================================
supply nominal pads                  sides
====== ======= ===================== ===================================
VDD    1.2 V   5 (sg13g2_IOPadVdd)   west 1, north 1, south 3
VSS    0 V     5 (sg13g2_IOPadVss)   west 1, north 1, south 3
IOVDD  3.3 V   5 (sg13g2_IOPadIOVdd) west 1, north 1, east 1, south 2
IOVSS  0 V     5 (sg13g2_IOPadIOVss) west 1, north 1, east 1, south 2
====== ======= ===================== ===================================

The I/O supply pads stand where the output bus's switching current returns:
one pair round ob_clk in the middle of the east side, one pair at the
north-east corner, two pairs at the south-east corner, and one pair beside
the read channel's outputs. Bond every IOVDD and IOVSS pad, and give each a
low-inductance path to the board's planes, because the bus's noise and the
edge shift within its window follow that inductance.

The chip is timed from 1.08 V, 3.0 V and 125 C (slow) to 1.32 V, 3.6 V
and -40 C (fast), so keep VDD within 1.08 V to 1.32 V and IOVDD within
3.0 V to 3.6 V.
Every input uses sg13g2_IOPadIn. ob_data, ob_clk, rd_gate, rd_acq and
rd_sector use sg13g2_IOPadOut16mA, and spi_miso, irq and scan_out use
sg13g2_IOPadOut4mA.

Power-up and reset
------------------

The specification sets no order between the core and I/O supplies. Bring the
chip up in this order:

#. Hold rst_n low, spi_csn high and test_mode, scan_en and scan_in[3:0] low
   while VDD and IOVDD ramp. In operation test_mode, scan_en and scan_in
   must stay low, so tie them low on the board unless a tester drives them.
#. Start core_clk and rd_clk. The read domain and the read FIFO are cleared
   only while rd_clk runs.
#. Keep rst_n low for its minimum length (table below), then raise it while
   spi_csn is high. The core and read domains release through their own
   two-stage reset synchronizers. The SPI domain releases at once.
#. Wait at least 100 ns after rst_n rises before the first spi_csn fall.

After rst_n the chip reads with its reset configuration: read_enable is set,
MARK_THRESHOLD is 4, SECTOR_PERIOD 5,400, WINDOW 4 and COAST_LIMIT 2, and
every interrupt is disabled. It starts searching for sector marks as soon as
rd_clk runs.

============================= =================================================
reset                         minimum length
============================= =================================================
rst_n low                     100 ns and 4 rd_clk cycles, with rd_clk running
                              (this also covers 4 core_clk cycles)
CONTROL.soft_reset_read       4 rd_clk cycles
CONTROL.soft_reset_core       4 core_clk cycles
============================= =================================================

A soft reset is held for as long as its CONTROL bit is 1, and the SPI protocol
leaves at least one transfer (1 us) between the write that sets the bit and
the one that clears it. While a domain is in reset its outputs are low from
its next clock edge and its ports accept nothing. The specification's section
Resets gives what a reset of one domain does to the others.

Clocks
------

========== ============================ ======================= =================
clock      source                       frequency               setup uncertainty
========== ============================ ======================= =================
core_clk   a board oscillator, south    137 MHz (7.299 ns)      0.219 ns
           pad
rd_clk     the read channel, west pad   40 MHz (25 ns)          0.75 ns
spi_sck    the SPI host, north pad      25 MHz at most (40 ns)  1.2 ns
ob_clk     forwarded by the chip, east  core_clk / 2, 68.5 MHz  0.438 ns
           pad                          during a burst only
========== ============================ ======================= =================

core_clk, rd_clk and spi_sck are asynchronous to each other. rd_clk may stop
while the read channel is idle, and spi_sck runs only while spi_csn is low.
Start rd_clk again while spi_csn is high, or at least three rd_clk cycles
before the end of a write transfer, because the read domain's copy of the
configuration follows the SPI registers while its synchronized spi_csn is
high and that synchronizer holds its last value while rd_clk is stopped.
The setup uncertainty, 3% of each period, must cover your clock's jitter, and
the hold uncertainty is 50 ps on every clock. ob_clk leaves a toggle
register, so during a burst it is high for one core_clk period and low for
the next. It stays low between bursts.

Board drivers and loads
-----------------------

The timing at the pads assumes that your board drives every input as an
sg13g2_buf_4 would and loads every output with 10 pF. A larger load slows
the output pads, and the bus window in particular leaves little margin
(see Estimates below), so keep each output's trace and receiver within
10 pF.

Supply bounce on the bus
------------------------

A bus word that switches all 16 data pads with ob_clk draws a current step
that returns through the I/O supply pads near the east side. The
specification's bus switching budget estimates it from the kit's Liberty,
since no package is fixed yet. The budget needs at most 2.5 nH of bond wire
and package lead for each I/O supply pad, so double bond every IOVDD and
IOVSS pad to two leads of a package of 5 nH or less. With that, the worst
word bounces the I/O ground by about 291 mV at the fast corner, against an
allowance of 300 mV, and shifts a data edge against ob_clk by up to
0.063 ns at slow and 0.131 ns at fast. The bus window's static slack must
cover 0.065 ns and 0.135 ns on each side, which the layout's checks hold.
With single bonding to 5 nH the bounce is about 517 mV and the shift
0.235 ns at fast, which breaks both allowances.

Timing at the pads
------------------

All figures are at the pads and against the rising edge of the named clock at
its pad.

=============================== ======== =================================================
ports                           clock    timing
=============================== ======== =================================================
rd_data[5:0], rd_lock,          rd_clk   valid from 12 ns before to 2 ns after the edge
rd_defect                                (input delay max 13.0 ns, min 2.0 ns)
rd_gate, rd_acq, rd_sector      rd_clk   valid within 12 ns after the edge, changing only
                                         after it (output delay max 13.0 ns, min 0.0 ns)
ob_data[15:0]                   ob_clk   changes within +/-1 ns of the edge (output delay
                                         max -1.0 ns, min 1.0 ns, on the launching edge)
spi_csn, spi_mosi               spi_sck  valid 16 ns after the edge before the sampling
                                         edge (input delay max 16.0 ns, min 0.0 ns)
spi_miso                        spi_sck  valid within 20 ns after the launching edge
                                         (output delay max 20.0 ns, min 0.0 ns)
irq                             core_clk valid within two periods (14.6 ns) of the edge
                                         that sets or clears it
rst_n                           none     asynchronous, see Power-up and reset
=============================== ======== =================================================

Sample ob_data on the falling edge of ob_clk. With the data within +/-1 ns
of the rising edge, your receiver has about 6.3 ns of setup and 6.3 ns of hold
at the falling edge, less its own input delays. Each sector arrives as one
burst of 1,042 words (2,084 core_clk cycles), and the first rising ob_clk
edge of a burst comes at least 17 core_clk cycles after the last rising edge
of the burst before. The bus has no flow control, so your receiver must
take every burst whole. Sample irq through a synchronizer, since it comes
from the core_clk domain.

Output bus timing
-----------------

The data registers and the ob_clk toggle register all run on core_clk,
gated during a burst, and the data registers load on every second core_clk
edge. Each loading edge sets ob_clk high and changes ob_data. The next
core_clk edge sets ob_clk low. The table gives the delays from the rising
core_clk edge to the bus pads, with the 10 pF load and sign-off's 5% on-chip
variation, from the routed database of release 1.1.1. Each corner is timed in
a session of its own, as sign-off times it. Each delay starts at the input of
the assumed sg13g2_buf_4 board driver, which reaches the core_clk pad 0.22 to
0.30 ns later at slow, 0.14 to 0.19 ns at typ and 0.09 to 0.12 ns at fast.
The ob_data rows cover all 16 bits and both edges.

========================================== =============== =============== ===============
from the rising core_clk edge to           slow            typ             fast
========================================== =============== =============== ===============
ob_data[15:0], from the loading edge       6.497 - 7.515   3.795 - 4.608   2.500 - 3.153
ob_clk rising, from the loading edge       6.800 - 7.579   4.171 - 4.649   2.856 - 3.180
ob_clk falling, from the next edge         6.579 - 7.333   3.848 - 4.290   2.536 - 2.826
========================================== =============== =============== ===============

All figures are in ns. At the ob_clk pin, ob_data changes within this
window around the rising ob_clk edge. These figures are sign-off's own checks
of the +/-1 ns budget, with the clock path that data and ob_clk share counted
once, and without the clock uncertainty that the budget also covers:

============================================ =============== =============== ===============
at the ob_clk pin                            slow            typ             fast
============================================ =============== =============== ===============
ob_data changes, against the rising ob_clk   -0.840, +0.460  -0.705, +0.280  -0.585, +0.197
slack against +/-1 ns (setup, hold side)     0.102, 0.110    0.282, 0.245    0.365, 0.365
your setup at the falling ob_clk             6.363           6.539           6.682
your hold at the falling ob_clk              6.463           6.804           6.973
============================================ =============== =============== ===============

Your setup and hold are taken from the delays in the first table, with
core_clk at its 7.299 ns period. They credit no shared clock path and
include no clock uncertainty or supply bounce (see Supply bounce on the bus).
Your receiver's own input delays come off them.

The Liberty views (scarba_chip_slow.lib, scarba_chip_typ.lib,
scarba_chip_fast.lib) time ob_data[15:0] and ob_clk as rising_edge arcs
from the core_clk pin. The model writer can only write arcs against a clock
defined at an input port, so the views flow times the bus against core_clk
(scripts/views_bus.sdc). The SDC view and sign-off still time it against
ob_clk. Each arc holds a single delay without the on-chip variation. At 10 pF
the arcs give 6.898 to 7.157 ns for ob_data, and 7.218 ns rising and
6.984 ns falling for ob_clk at slow. At typ they give 4.030 to 4.388 ns, and
4.427 and 4.086 ns. At fast they give 2.654 to 3.003 ns, and 3.029 and
2.692 ns. Like the figures above, these values include the assumed board
driver at core_clk.

The arcs do not say that only every second core_clk edge loads the bus. A
model also cannot know that data and ob_clk share most of their clock path.
So do not check the +/-1 ns window by derating the ob_data and ob_clk arcs
against each other. At slow that check gives -1.03 / +0.66 ns, and the
window's early side would fail. Use the window in the table above.

Test mode and scan
------------------

Four scan chains run from scan_in[3:0] to scan_out[3:0] through every
flip-flop. The chains are stitched by the flow, so their lengths follow the
database and are read again from each routed one. In release 1.1.4's
database each holds 1,597 flip-flops. Each scan_out is held low while
test_mode is low.

=========== ===================================================================
signal      use
=========== ===================================================================
test_mode   held high for the whole test: both test clock muxes take core_clk,
            the reset synchronizers are bypassed so rst_n drives every reset
            directly, and the soft resets are blocked
scan_en     high to shift: every scan flip-flop takes its scan input and every
            clock gate opens; low for a capture cycle
core_clk    the scan clock, 25 MHz (40 ns) at most in shift
scan_in     change between 2 ns and 10 ns after the rising edge of core_clk
scan_out    strobe at least 10 ns before the next rising edge of core_clk; low
            whenever test_mode is low
rst_n       held high and still while the chains shift
=========== ===================================================================

Only shift is timed as a mode with test_mode high. Give capture pulses at
the shift rate as well, because in test mode the read and SPI registers run
on core_clk too. The nine SRAMs are not on the chains, so registers that load
an SRAM output capture data that your patterns have not set, and you must
mask them.

Known weaknesses
----------------

* In SEARCH, random data comes within the mark threshold of the sector mark
  about once in 40 sectors, so a false sector can start there. It ends with
  data_sync_missing and streams as a burst of erased words, which its trailer
  flags (bits 12 and 11). Discard bursts whose trailer flags them.
* While a false sector of SEARCH is looking for its data sync, a real
  sector mark whose last bit falls in that window (about 5 rd_clk cycles) is
  missed. The flywheel then stays in SEARCH and locks on the next sector's
  mark, so that sector is lost (see the specification's section Sector
  format).
* With WINDOW 6 or more, a coasted sector whose first AMs are damaged can
  have its first found AM in the wide window of an earlier copy. Such a
  sector is read only while its VFO2 has at most 3 wrong bits among the bits
  that sync detection compares, with no bit slip between that AM and VFO2.
  Otherwise its DS is searched at the place for no shift, and it ends with
  data_sync_missing and streams as erased words (see the specification's
  section Sync detection). For a sector to be taken as shifted when it is
  not, an AM would need 4 or more wrong bits (2 in the judgement after a
  refused shift of two), all towards the VFO pattern.
* A core soft reset during a burst cuts it off, and its sector is lost.
  Discard a burst that ends before 1,042 words.
* A sector that starts when no buffer is free is dropped and counted in
  OVERRUNS.
* In test mode spi_csn does not clear the SPI transfer state, so only one
  SPI transfer works after each rst_n while test_mode is high.
* The bus window keeps only 0.119 ns on its setup side and 0.099 ns on its
  hold side at the slow corner in release 1.1.4, because 5%
  variation on the pads' 4.3 ns into the 10 pF load takes most of it. The
  supply bounce of a full bus word can shift an edge by up to 0.063 ns at
  slow with double-bonded I/O supply pads (section Supply bounce on the
  bus), which leaves about 0.036 ns on the hold side.
* Release 1.1.4, whose pad order (that of releases 1.1 to 1.1.3) these
  notes describe, is signed off; the README lists what stays open.

Estimates
---------

These figures rest on an abstract or typical-only model, so treat them as
estimates.

============================== =================================== ==================================
figure                         value                               rests on
============================== =================================== ==================================
core power of the sustained    24.80 mW (release 1.1.4)            typical corner only, from the
workload                                                           workload's activity
static IR drop at that power   0.19% (2.3 mV)                      the power figure above
SRAM access and setup times,   clock-to-output about 5.2 ns at     the kit's Liberty views of the
and the SRAM share of power    slow                                macro, placed and routed as an
                                                                   abstract
pad delays into the board      about 4.3 ns for the 16 mA outputs  the kit's Liberty of the I/O
load, and every port budget    into 10 pF at slow; the bus window  cells (revision 0.0.1)
                               margin of +0.119 / +0.099 ns at
                               slow in release 1.1.4
I/O supply bounce of a full    291 mV at fast, edge shift of       an assumed 2.5 nH for each I/O
bus word                       0.063 ns at slow and 0.131 ns at    supply pad, and the Liberty
                               fast                                transitions at 10 pF
============================== =================================== ==================================
