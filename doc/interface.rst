Scarba-ODC interface
====================

This is what you see at the chip's ports and registers. The sector format,
the decoding and the reset rules are in the Scarba-ODC specification.

Ports
-----

========== ===== ========= ===============================================
port       dir   clock     function
========== ===== ========= ===============================================
core_clk   in              core clock, 137 MHz
rst_n      in    async     chip reset, active low
rd_clk     in              read clock forwarded by the read channel, 40 MHz
rd_data    in    rd_clk    six channel bits a cycle, rd_data[5] first
rd_lock    in    rd_clk    read channel locked
rd_defect  in    rd_clk    defect flag: erases the block it falls in
rd_gate    out   rd_clk    read gate, high through a sector
rd_acq     out   rd_clk    fast acquisition request, high through each VFO
                           and while rd_lock is low within rd_gate
rd_sector  out   rd_clk    one-cycle pulse at each sector start
ob_clk     out   core_clk  forwarded bus clock, core_clk / 2, only during
                           a burst
ob_data    out   ob_clk    bus word, changes with each rising edge of ob_clk
spi_sck    in              SPI clock, 25 MHz at most, only during a transfer
spi_csn    in    spi_sck   SPI select, active low
spi_mosi   in    spi_sck   SPI data in
spi_miso   out   spi_sck   SPI data out, launched on rising edges
irq        out   core_clk  interrupt, level, active high
test_mode  in    static    test mode: clock muxes and reset bypass
scan_en    in    static    scan shift enable, also the clock gates' test
                           enable
scan_in    in    core_clk  scan chain inputs (shift mode)
scan_out   out   core_clk  scan chain outputs (shift mode), low while
                           test_mode is low
========== ===== ========= ===============================================

Port timing, all at the pads:

================================ =============================================
ports                            timing
================================ =============================================
rd_data, rd_lock, rd_defect      valid from 12 ns before to 2 ns after the
                                 rising edge of rd_clk
rd_gate, rd_acq, rd_sector       valid within 12 ns after the rising edge of
                                 rd_clk
ob_data                          within +/-1 ns of the rising edge of ob_clk
spi_csn, spi_mosi                valid 16 ns after the rising edge of spi_sck
                                 that precedes the sampling edge
spi_miso                         valid within 20 ns after a rising edge of
                                 spi_sck
irq                              valid within two core_clk periods (14.6 ns)
                                 of the core_clk edge that sets or clears it;
                                 sample it through a synchronizer
scan_in, scan_en, test_mode      in shift, change between 2 ns and 10 ns
                                 after a rising edge of core_clk
scan_out and every output        in shift, valid within 30 ns after the
                                 rising edge of core_clk, 10 ns before the
                                 next one at the 40 ns shift period
================================ =============================================

Read channel
------------

The read channel must forward rd_clk and six channel bits a cycle, with
rd_lock and rd_defect in step with the bits. The chip answers each sector
mark with rd_sector and rd_acq within 4 cycles of the mark's last bit,
holds rd_gate high through the sector and raises rd_acq again through VFO2.
A sector without a found mark is coasted at the predicted position. rd_acq
also stays high within rd_gate for as long as rd_lock is low, and the
blocks received meanwhile are erased.

Output bus
----------

Each corrected sector leaves as one burst of 1,042 words: a header, 1,040
data words and a trailer, one word for each rising edge of ob_clk. Sample
ob_data on the falling edge of ob_clk. ob_clk is low and ob_data is zero
between bursts, and the first rising ob_clk edge of a burst comes at least
17 core_clk cycles after the last rising edge of the burst before.
Bursts come in the order in which the sectors were read. The bus has no
flow control. The receiver must take every burst whole, which lasts 2,084
core_clk cycles and comes at most once a sector period.

======== ==============================================================
word     content
======== ==============================================================
0        header: track low byte in bits 15:8, sector number in 7:0
1-1,040  data bytes 2n-2 (bits 15:8) and 2n-1 (bits 7:0) of blocks 0 to
         103, for word n
1,041    trailer: bit 15 id_valid, 14:13 number of ID copies whose AM
         was found and whose CRC matches (0 to 3), 12 cut_short, 11
         data_sync_missing, 10 coasted, 9:5 number of uncorrectable
         codewords (20 when f > 16), 4:0 erased blocks f (saturating at
         31)
======== ==============================================================

A sector whose codewords are all correctable arrives corrected, with bits
9:5 zero. An uncorrectable codeword's bytes arrive as received, with its
erased blocks as zero. With f over 16 (bits 4:0 over 16) the whole sector
arrives as received.

SPI
---

The SPI is mode 0. A transfer is 25 bits while spi_csn is low:

===== ===================================================================
bits  content
===== ===================================================================
0     read (1) or write (0)
1-7   register address, bit 6 first
8     turnaround: spi_mosi is ignored and spi_miso is 0
9-24  data, bit 15 first: for a write on spi_mosi, for a read on spi_miso
===== ===================================================================

The chip samples spi_mosi on the rising edge of spi_sck. It launches each
read bit on a rising edge, and you sample it on the next rising edge, so
data bit 15 is launched on the edge that samples the turnaround bit. A write
is made on the rising edge that samples data bit 0, and its register's copy
in the read or core domain takes it 2 to 3 cycles of that domain after
spi_csn rises. Raising spi_csn early abandons the transfer without a
write. spi_miso is 0 while spi_csn is
high. spi_csn must stay high for at least 80 ns between transfers and must
fall at least 40 ns before the first rising edge of spi_sck.

Registers
---------

Registers are 16 bits. Unused bits read 0, writes to read-only registers
and unused addresses are ignored, and unused addresses read 0.

======= ================== ====== ========= ===============================
address name               access reset     content
======= ================== ====== ========= ===============================
0x00    CHIP_ID            r      0x5CA0    chip identifier
0x01    CONTROL            rw     0x0001    bit 0 read_enable, bit 1
                                            soft_reset_read, bit 2
                                            soft_reset_core, bit 3
                                            irq_enable_sector, bit 4
                                            irq_enable_uncorrectable, bit
                                            5 irq_enable_overrun
0x02    MARK_THRESHOLD     rw     0x0004    bits 5:0 largest Hamming
                                            distance of a found mark
0x03    SECTOR_PERIOD      rw     5,400     rd_clk cycles from mark to mark
0x04    FLYWHEEL           rw     0x0024    bits 3:0 WINDOW in cycles,
                                            bits 7:4 COAST_LIMIT
0x05    IRQ_CLEAR          rw     0x0000    bits 2:0: a write clears the
                                            pending interrupts whose bits
                                            are 1
0x10    READ_STATUS        r      0x0000    bit 0 flywheel in TRACK, bit 1
                                            last sector coasted, bit 2
                                            rd_lock, bits 7:4 miss count
0x11    SECTORS_READ       r      0         sector starts, 16 bits,
                                            wrapping
0x12    MARKS_MISSED       r      0         coasted sectors, wrapping
0x13    LAST_TRACK         r      0         ID track bytes of the last
                                            sector start word, 0 when no
                                            ID copy was good
0x14    LAST_SECTOR        r      0         ID head byte (15:8) and
                                            sector number (7:0) of the
                                            same word
0x15    FIFO_DROPPED       r      0         words dropped at rd_fifo,
                                            saturating
0x20    IRQ_PENDING        r      0         bit 0 sector streamed, bit 1
                                            uncorrectable sector, bit 2
                                            overrun
0x21    SECTORS_STREAMED   r      0         bursts sent, wrapping
0x22    SECTORS_BAD        r      0         sectors streamed with an
                                            uncorrectable codeword
                                            (trailer bits 9:5 not zero),
                                            wrapping
0x23    CORRECTED_BYTES    r      0         corrected bytes, saturating
0x24    LAST_TRAILER       r      0         trailer of the last burst
0x25    GROUP_CYCLES_MAX   r      0         worst interval between group
                                            starts in one sector since the
                                            core's last reset
0x26    OVERRUNS           r      0         sectors dropped for want of a
                                            free buffer, saturating
======= ================== ====== ========= ===============================

Registers 0x10 to 0x15 come from the read domain and 0x20 to 0x26 from the
core domain. SECTORS_STREAMED, SECTORS_BAD, CORRECTED_BYTES, LAST_TRAILER and
IRQ_PENDING bits 0 and 1 change when a sector's burst ends. irq is high while
any pending bit is 1 with its enable set. A pending bit is set by its event
and cleared by a write of 1 to its bit in IRQ_CLEAR. An event in the same
core_clk cycle as the clear wins.

Requests that meet
------------------

============================================ =================================
case                                         outcome
============================================ =================================
SPI write to a configuration register        the domain's copy changes
while its domain uses it                     between two of its cycles, 2 to
                                             3 cycles after spi_csn rises;
                                             the read path takes a new
                                             SECTOR_PERIOD at the next sector
                                             start and a new threshold or
                                             window in the next cycle
status read while the status updates         the snapshot is frozen while
                                             spi_csn is low, so the 16 bits
                                             come from one cycle of the
                                             source domain
soft reset written during a sector or burst  the domain stops at once,
                                             outputs go low at its next
                                             clock edge; a burst in progress
                                             is cut off and its sector lost
soft reset during an SPI transfer            the SPI domain is not reset by
                                             soft resets, so the transfer
                                             completes
correction and syndrome read on one macro    the corrector wins, the
                                             syndrome read waits a cycle
two corrections in one word                  each writes only its own byte
                                             lane, order free
sector start while a sector is open          the open one is closed as
                                             cut short and decoded
sector start with no free buffer             the sector is dropped and
                                             counted in OVERRUNS
irq event and IRQ_CLEAR in one cycle         the event wins, the bit stays 1
============================================ =================================
