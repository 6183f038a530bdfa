Scarba-ODC specification
========================

Scarba-ODC decodes the data read from a magneto-optical disc. It sits between
the drive's read channel and its buffer controller. It finds each sector mark
in the channel bit stream, steers the read channel through the sector, checks
the sector's ID fields, decodes the RLL(1,7) data, corrects the sector's 20
interleaved RS(120,104) codewords in place and streams the corrected sector
out on a 16-bit bus with a forwarded clock. You configure it and read its
status over SPI.

The chip is one flat level, ``scarba``, with a ring of 66 pads, nine
256x32 single-port SRAMs and about 32,000 standard cells in IHP SG13G2. It is
timed at 137 MHz at the slow corner (1.08 V, 125 C) with 5% on-chip
variation, and for hold also at the fast corner.

The ports and registers are specified in the Scarba-ODC interface
description. This document gives the sector format, the operation of each
unit, clocking, resets, test, pads, floorplan and the cycle budgets.

Clocks and modes
----------------

========== ========= ================================= ================
clock      period    source                            uncertainty
                                                       setup / hold
========== ========= ================================= ================
core_clk   7.299 ns  pad core_clk, south               0.219 / 0.05 ns
rd_clk     25 ns     pad rd_clk, west (read channel)   0.75 / 0.05 ns
spi_clk    40 ns     pad spi_sck, north (SPI host)     1.2 / 0.05 ns
ob_clk_div 14.598 ns core_clk gated on alternate edges 0.438 / 0.05 ns
ob_clk     14.598 ns port ob_clk, forwarded            0.438 / 0.05 ns
========== ========= ================================= ================

core_clk, rd_clk and spi_clk are asynchronous to each other. spi_sck runs
only during a transfer. rd_clk may stop while the read channel is idle,
from the end of a sector's postamble to the next sector mark. ob_clk_div and
ob_clk are synchronous to core_clk. Every clock has an insertion delay of at
most 3.5 ns from its pad to every sink.

The chip has two modes. In ``func`` the three input clocks run as above and
test_mode and scan_en are low. In ``shift`` test_mode and scan_en are high,
and one scan clock of 40 ns enters on core_clk. A clock mux in front of each
of rd_clk and spi_clk, selected by test_mode alone, then takes core_clk, so
every flip-flop shifts on one clock.

Sector format
-------------

The read channel delivers six channel bits per rd_clk cycle on
rd_data[5:0]. rd_data[5] is the earliest bit of the cycle. A sector is 32,400
channel bits, which is 5,400 rd_clk cycles or 135 us, and about 18,500
core_clk cycles. Its first bit can fall on any of the six bit positions of a
cycle. This position is the sector's phase.

==================== ============= ========================================
field                channel bits  content
==================== ============= ========================================
sector mark (SM)     0 to 47       SM pattern
VFO1                 48 to 167     ``100`` repeated 40 times
ID copy 1            168 to 263    AM pattern, then 6 ID bytes in RLL
ID copy 2            264 to 359    AM pattern, then 6 ID bytes in RLL
ID copy 3            360 to 455    AM pattern, then 6 ID bytes in RLL
VFO2                 456 to 551    ``100`` repeated 32 times
data sync (DS)       552 to 599    DS pattern
data field           600 to 32,255 120 blocks of 20 bytes in RLL
postamble and gap    32,256 to     ``100`` repeated 48 times
                     32,399
==================== ============= ========================================

Block 0 of the data field starts at bit 600. Each later block k is preceded
by a 24-bit resync (RS) pattern, so block k occupies bits 600 + 264k to
839 + 264k, and its resync bits 576 + 264k to 599 + 264k. A block is 240
channel bits (40 cycles), and a block with its resync is 264 bits (44
cycles).

The patterns are written with the first channel bit on the left.

======= ====== ====================================================
pattern length bits
======= ====== ====================================================
SM      48     ``010000000001000001000000000010100000010000000000``
AM      24     ``010100000000100000000000``
DS      48     ``010010100000000100000100000000100000100000000000``
RS      24     ``010100000000010000000010``
======= ====== ====================================================

Each pattern holds runs of more than seven zeros, which RLL(1,7) data never
contains, so valid data differs from any pattern in at least as many bits as
it has such runs. Within the windows where they are searched, SM and DS
differ from every shifted window of their neighbours in at least 9 bits (DS
in at least 7 within a coasted sector's wider window), and AM and RS in at
least 3. Random data alone can come closer to SM: over 40 random sectors of
the reference model, a data window came within 4 bits of SM about once in 40
sectors and within 5 bits about once in 3. In TRACK only the window is
searched, so this does no harm. In SEARCH, with the default MARK_THRESHOLD of
4, a false sector can start inside data about once in 40 sectors. None of
its address marks is then found at its place, so the flywheel returns to
SEARCH when the third AM's window closes (see Flywheel), and it accepts a
real mark at any time before that too. The false sector itself goes on until
its data sync is found missing, ends with data_sync_missing and streams as a
sector of erased words, which the trailer marks, unless the real mark comes
first, which drops it before any of its words is written. While sync
detection searches for the DS of the false sector, the mark correlator
compares DS and not SM, so a real mark whose last bit falls in that window
(about 5 cycles, against a sector period of 5,400) is not found. The
flywheel then stays in SEARCH and takes the next sector's mark. AM and
resync searches have a correlator of their own and never hide a mark. When
a new sector start drops a sector while its DS window is open, the
correlator returns to SM only two cycles later, so a mark whose last bit
falls in either of the two cycles after the one in which the start is taken
is not found (only a MARK_THRESHOLD of 9 or more lets two marks qualify so
close together).

RLL(1,7) code
~~~~~~~~~~~~~

Data bits are taken in pairs, most significant bit first, so byte b gives
the pairs b[7:6], b[5:4], b[3:2] and b[1:0]. Each pair becomes three channel
bits by the basic table. A substitution replaces two pairs where the basic
table would put two ones next to each other.

============ ============= ================= =================
data pair    channel bits  data pairs        channel bits
                           (substitution)    (substitution)
============ ============= ================= =================
00           101           00 00             101 000
01           100           00 01             100 000
10           001           10 00             001 000
11           010           10 01             010 000
============ ============= ================= =================

The encoder works from the first pair to the last and applies a substitution
whenever the current and the next pair appear in the substitution table. Each
ID copy (6 bytes, 24 pairs) and each data block (20 bytes, 80 pairs) is
encoded on its own: no substitution spans its end.

The decoder is a sliding-block decoder over three-bit channel words. For
word c with previous word p and next word n in the same ID copy or block:

* c = 000 is the second half of a substitution: pair 01 if p is 100 or 010,
  else 00;
* c is not 000 and n = 000: the first half of a substitution, pair 00 if c
  is 101 or 100, else 10;
* otherwise the basic table read backwards. A word that is not in the table
  (111, 110, 011) decodes as 00.

The last word of an ID copy or block has no next word, and the first has no
previous word.

ID fields
~~~~~~~~~

An ID copy holds four ID bytes and a CRC-16, in this order: track high byte,
track low byte, head byte, sector number, CRC high byte, CRC low byte. The
CRC is CRC-16/CCITT (polynomial x^16 + x^12 + x^5 + 1, initial value 0xFFFF,
no final inversion, most significant bit first) over the four ID bytes. A
copy is good when its AM was found and its CRC matches. The sector's ID is
the first good copy, and the sector is ID-valid when any copy is good.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

The code is over GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1
and the primitive element alpha = 0x02. Each codeword has 104 data bytes and
16 parity bytes. The generator is g(x) = (x - alpha^0)(x - alpha^1) ... (x -
alpha^15), so the code's distance is 17 and it corrects e errors and f
erasures with 2e + f <= 16. The parity is the remainder of m(x) x^16 divided
by g(x), where m(x) holds the data.

The data field holds 2,400 bytes in arrival order. Byte i belongs to codeword
i mod 20 at block i div 20, so every block holds one byte of every codeword.
The byte of a codeword in block k is the coefficient of x^(119-k), and its
error locator is alpha^(119-k). Blocks 0 to 103 hold data and blocks 104 to
119 parity.

Buffer words
~~~~~~~~~~~~

A sector buffer holds 600 words of 32 bits. Word w holds data bytes 4w to
4w + 3, with byte 4w + j in lane j (bits 8j + 7 to 8j). Lane j of word w is
therefore byte (w div 5) of codeword 4(w mod 5) + j. Group g (0 to 4) is
codewords 4g to 4g + 3, which lie in words g, g + 5, ..., g + 595. Block k is
words 5k to 5k + 4. Word w lies in macro w div 256 of its buffer, at address
w mod 256.

Read path
---------

The read path runs on rd_clk. It registers rd_data, rd_lock and rd_defect in
flip-flops beside their pads, and its outputs rd_gate, rd_acq and rd_sector
leave from flip-flops beside their pads.

Mark search
~~~~~~~~~~~

mark_search compares the SM pattern with the last 48 channel bits at all six
bit positions of every cycle. A mark is found where the Hamming distance is
at most the MARK_THRESHOLD register (4 after reset). When several positions
of one cycle qualify, the one with the smallest distance is taken, and of
equal ones the earliest. The found position fixes the sector's first bit and
so its phase.

Flywheel
~~~~~~~~

The flywheel has three states. In SEARCH every found mark starts a sector and
moves the flywheel to CONFIRM. In CONFIRM a found mark also starts a sector,
which drops the sector before it (its start word is not yet out), and the
flywheel waits for sync detection to judge the sector's address marks: when
one of the three AMs is found in its window, the flywheel moves to TRACK at
once. When the window of the third closes and none was found, CONFIRM acts
as SEARCH, because no AM can come before the next found mark, and that mark
starts a sector and enters CONFIRM as it would from SEARCH. A mark found in
SEARCH therefore leads to TRACK only when an address
mark after it stands where the sector format puts it. The prediction counts
from the sector start in CONFIRM as in TRACK, so the first predicted mark is
the same as if the flywheel had moved to TRACK at the mark. A real sector
whose first AM is damaged moves the flywheel to TRACK at its second or third
AM. Only a sector that loses all three stays out of TRACK, and its data
field is then searched for SM, so a data window within MARK_THRESHOLD of SM
(about once in 40 sectors) can start a false sector and drop it. In TRACK it predicts the next mark exactly
SECTOR_PERIOD cycles (5,400 after reset) after the last sector's first bit,
and mark search accepts a mark only within WINDOW cycles (4 after reset)
either side of the prediction. A mark found in the window starts the next
sector at its own position. If the window closes without a mark, the sector
is coasted, and the miss count rises by one. The read path starts a coasted
sector already in the cycle in which a mark at the predicted position would
be found, so that its first AM window lies ahead at any WINDOW. A mark found
later in the window replaces it before any of its words is written, and if
the flywheel returns to SEARCH when the window closes (below), or
CONTROL.read_enable is low then, the sector is dropped without words. If
the read path is still receiving the sector before at the predicted cycle,
the coasted sector starts when that sector ends, or when the window closes
if it has not ended by then, cutting it short. A coasted sector is placed with
its first bit at bit 3 of the predicted cycle (rd_data[2]), and its windows,
rd_gate and rd_acq count from that bit. A mark is in the window when the
cycle that holds its first bit lies within WINDOW cycles of the cycle that
holds the predicted first bit, and a coasted sector's rd_sector comes in
the cycle after the last cycle that can complete such a mark. A window that
has already closed when the flywheel enters TRACK (a SECTOR_PERIOD shorter
than the way from a mark to its first AM) counts as closed, so the next
sector is coasted and started at once, placed as if the window had closed
in that cycle. When the miss count would exceed COAST_LIMIT (2 after
reset), the flywheel returns to SEARCH instead, and no sector starts. Every
mark that starts a sector clears the miss count, in any state, and in SEARCH
the count otherwise keeps its value, which READ_STATUS bits 7:4 show. While
CONTROL.read_enable is low the flywheel stays in SEARCH and no sector
starts, but a sector in progress when it falls is read to its end.
READ_STATUS bit 0 is high in TRACK only.

Read gate and acquisition
~~~~~~~~~~~~~~~~~~~~~~~~~

rd_sector is high for one cycle for each sector start, found or coasted.
rd_gate is high from the sector start to the nominal end of the data field
(bit 32,255 counted from the sector's first bit, whatever slips the resyncs
corrected), or to the point where the sector is cut short. rd_acq asks the
read channel for fast acquisition. It is high in every rd_clk cycle that
carries a bit of VFO1 (bits 48 to 167) or VFO2 (bits 456 to 551), the
boundary cycles included, and at any other time within rd_gate when rd_lock
is low. rd_lock is sampled with the data, and rd_acq follows it after the
third rd_clk edge counted from the edge that samples it (that edge
included), one edge sooner than the mark path. An AM, DS or resync is
refused when rd_lock was low in any cycle that carries one of its bits, and
the block being received is erased.

The sector start of a found mark is taken in the cycle after the one that
holds the mark's last bit, and rd_acq and rd_sector rise at their pads after
the fourth rd_clk edge counted from the edge that samples the mark's last
bit (that edge included). The figure mark_acq_cycles is this count, 4, for
every phase. The limit is 5.

Sync detection
~~~~~~~~~~~~~~

sync_detect searches for each AM and the DS at all six bit positions, within
a window of 12 channel bits either side of the expected position. The
expected position counts from the last pattern found in the sector (the SM,
or the last AM found). The first position in the window whose Hamming
distance is at most 1 (AM) or 3 (DS) is taken. AM and RS are compared on a
24-bit correlator of their own in every cycle, and the DS borrows the mark
correlator while its window is open. A missing AM leaves its ID copy bad. A
missing DS ends the sector at once: the read path reports it with the
data_sync_missing status, and the core fills all 600 words as erased.

For a coasted sector, until the first AM is found, each AM window is
R = 6 x WINDOW + 12 bits either side of its expected position, and so is the
DS window when no AM is found. From WINDOW 6 up, consecutive AM windows
meet or overlap, and the rest of a cycle in which one closes empty is
searched for the next AM. A window wider than 48 bits can hold a later copy,
so the first found AM may be the AM of k copies later than its window says.
With c the copy of its window (1 to 3) and x its offset from the centre of
that window, every shift k from 1 to 3 - c for which x + R is at least 96k
is possible. With shift k, the window of copy 3 - k holds the real AM3, and
VFO2 follows that copy's ID bytes.

Sync detection tells the shifts apart by VFO2, largest shift first. For each
possible shift k, it compares the 96 bits from 73 to 168 bits after the AM
of copy 3 - k (the found AM's last bit, or the expected one when that window
closed empty) with the VFO pattern, whose ones then lie 1, 4, 7 and so on
bits after that AM's last bit. If at most 3 of the bits compared differ,
shift k is taken: no further AM window is searched, and the DS is searched
12 bits either side of its place 216 bits after that AM. Otherwise k is
dropped and the next smaller possible shift is judged on the following 96
bits, except those in the rd_clk cycle of the last bit judged for k (up to
5), which are not compared. The next copy's AM window looks for AMs whose
last bit lies within these 96 bits, so an AM found there drops k at once,
and the next shift is judged from that AM. rd_lock and rd_defect do not
enter the judgement. Until a shift is taken, the AM windows after the first
find are placed as for no shift, and when no shift is taken, the DS is
searched at its place for no shift. Each shift is judged before any window
that it moves opens, so every AM and DS window is searched whole and for one
placement of the sector.

No pattern inside the ID copies can place a sector. For a wrong shift, the
96 bits judged begin with an AM, which differs from the VFO pattern there in
7 bits (5 in the judgement after a refused shift of two), so that AM alone
would need 4 wrong bits (2 after a refused shift of two), all towards VFO2,
before the ID bytes count. An AM differs from every 24-bit window of VFO2 in
at least 7 bits too, so no AM is found in a VFO2 that could pass. A shifted
sector whose VFO2 has more than 3 of the bits compared wrong is searched as
unshifted and ends with data_sync_missing. The 96 bits are counted from the
AM, so a bit slip between that AM and VFO2 has the same effect. With WINDOW
5 or less, R is under 48 and no shift is possible. The ID is taken from the
found copies whatever their number, and the good-copy count is the same.

The resync before block k (k >= 1) is expected where block k - 1 ends,
counted from the position where block k - 1 was found to start. It is
searched at every bit offset from -3 to +3, and the first offset with a
Hamming distance of at most 1 is taken. Block k then starts right after the
found resync, which corrects a slip of up to three channel bits in the
previous block. If no offset qualifies, block k is erased and starts at its
nominal position. After 17 consecutive failed resyncs the sector is cut
short: the read path ends it with the cut_short status, and the core fills
the missing words as erased. A sector cut short at that point already has
more than 16 erased blocks, so no correctable sector is lost by this rule.

Block erasure
~~~~~~~~~~~~~

A block is erased when its resync failed, or when rd_defect was high or
rd_lock low in any cycle that carried a bit of the block or of its resync.
The bytes of an erased block are written as zero, and every word of the
block is marked erased. f is the number of erased blocks in the sector.

Decoding and packing
~~~~~~~~~~~~~~~~~~~~

rll_decode realigns the bit stream to the found block or ID start and
decodes four data bits a cycle. id_check checks each ID copy's CRC. The
packer puts four data bytes into one 32-bit word and writes it, with a
two-bit kind, into rd_fifo.

==== ============ ======================================================
kind name         data
==== ============ ======================================================
10   sector start the sector's ID bytes: track high in bits 31:24, track
                  low, head, sector number in bits 7:0 (zero if no copy
                  is good)
00   data         four data bytes, lane j in bits 8j+7:8j
01   erased data  zero, for the five words of an erased block
11   sector end   status, below
==== ============ ======================================================

======== ===========================================================
bits     sector end status
======== ===========================================================
0        id_valid: some ID copy was good
2:1      number of good ID copies (0 to 3, saturating at 3)
3        coasted: the sector started at a predicted mark
4        data_sync_missing
5        cut_short
31:6     zero
======== ===========================================================

A sector normally sends one start word, 600 data or erased words and one
end word.

Crossing to the core
--------------------

rd_fifo holds eight words of 34 bits. The write and read pointers cross as
Gray codes through two-stage synchronizers, and the read side takes a word
only when the synchronized write pointer, registered once more in core_clk,
shows it. The core drains a word
every cycle, so the FIFO never fills in operation. The packer holds a block's five words
until the block ends, since a defect in its last cycle still erases it, and
then writes them and any end word back to back: at most six words in six
cycles, once in every 44. A word offered while the FIFO is full or its
write side is held (section Resets) is dropped and counted in the read
path's status.

Core
----

Sector buffers
~~~~~~~~~~~~~~

The nine macros form three buffers of three. Buffers are used in turn (0, 1,
2, 0, ...), and each is free, receiving, full, correcting, corrected or
streaming. Each macro has its own port multiplexer and a read-data register
beside its pins, because the macro's clock-to-output of about 5.2 ns at the
slow corner leaves too little of the cycle for logic.

At the macro pins, A_MEN is high only in a cycle that reads or writes the
macro, and A_REN is the inverse of A_WEN, so no cycle both writes and reads.
Macro 2 of a buffer holds words 512 to 599 at addresses 0 to 87, and no
cycle of it addresses 88 to 255. A buffer's macro m is written only with
words 256m to 256m + 255 of its sector, each once by the receive writer,
and again only by a correction.

The receive writer takes the next buffer in turn at each sector start word,
if that buffer is free, and writes the sector's words at addresses 0 to 599
in order. It keeps a 120-bit erasure map for the buffer and sets bit k when a
word of block k is erased. At the sector end word, it writes zero erased
words up to word 599, and the buffer becomes full. A sector that a new
sector start cuts short in the read path still sends its end word, which
carries its own id_valid, good-copy count and coasted bit with cut_short
set. A block of such a sector is written when its last bit comes no later
than the cycle in which the new start is taken. Only a sector whose end word
never comes, after a read-domain reset, is still being received at the next
sector start word. That word first closes it as cut short in the same way,
and its trailer reports id_valid, the good-copy count, coasted and
data_sync_missing as 0 and cut_short as 1. If the next buffer is not free at
a sector start, the sector is dropped and counted as an overrun, and the
writer discards words until the next sector start. Data and end words that
arrive outside a sector are discarded.

Decoding
~~~~~~~~

The decoder takes the oldest full buffer. It counts f from the erasure map.
If f is over 16 it marks all 20 codewords uncorrectable, skips every other
step and the sector streams as received. Otherwise it computes the erasure
locator once for the sector and then decodes the five groups in turn:

================================================ =========================
stage, per group of four codewords               cycles
================================================ =========================
syndrome: 120 reads plus pipeline                124, plus stalls
solver, per codeword: 2(16 - f) iterations,      at most 208 a group
16 for Omega, 4 for the load
Chien search and Forney, per codeword: 120 /     at most 188 a group
CHIEN_LANES, one stall for each extra root in
a cycle, 4 of pipeline
corrections: a read and a write each, a write    at most 64 port cycles
alone in an erased block
================================================ =========================

The erasure locator takes f + 2 cycles once a sector, within the plan's 2f for f of 2 or more. syndrome is
double-buffered and runs one group ahead of the solver. The solver's
Lambda and Omega are double-buffered, so the search of one codeword runs
while the solver works on the next.

A codeword is uncorrectable, and none of its corrections is written, when
the number of roots of Lambda at positions 0 to 119 differs from the degree
of Lambda, when 2 deg(Lambda) - f exceeds 16, or when the solver's length L
differs from the degree of Lambda. The second rule catches a codeword with f
odd and one error too many, such as f = 15 and one error, where Lambda
becomes the erasure locator times (1 + Dx) with its extra root at a position
unrelated to the error.

The corrector keeps a list of up to 16 corrections for each of two
codewords. When the search of a codeword ends correctable, each correction
is written as a read of the word, an exclusive-or of the error value into
its lane and a write with only that lane's byte mask, so two corrections in
one word never overwrite each other and their order is free. A correction in
an erased block is a single masked write of the value, because the stored
byte is zero. A codeword then takes at most 2e + f <= 16 port cycles, so a
group takes at most 64 of the correcting buffer's cycles for corrections,
not 128. A correction whose value is zero writes nothing. Only the
syndrome reads and the corrector share the correcting buffer. They are
arbitrated per macro: the corrector wins, and the syndrome unit stalls only
when both want the same macro.

The figure group_cycles is the worst interval, in core_clk cycles, between
the solver's start of one group and its start of the next group of the same
sector. The register GROUP_CYCLES_MAX holds it. The limit is 256.

Sector status
~~~~~~~~~~~~~

For each sector the core records the ID, the read path's status, f, the
number of uncorrectable codewords and the number of corrected bytes, which
is the sum of deg(Lambda) over the correctable codewords.

Output bus
----------

When a buffer is corrected and no burst is in progress, ob_streamer sends
it as a burst of 1,042 words on ob_data[15:0], one word for each rising edge
of ob_clk. ob_data changes with each rising edge of ob_clk, within +/-1 ns
of it at the pads, and the receiver samples it on the falling edge. Word 0
is the header, words 1 to 1,040 are the 2,080 data bytes of blocks 0 to 103
in arrival order, two bytes a word with the earlier byte in bits 15:8, and
word 1,041 is the trailer. Parity bytes are not sent.

======== ==============================================================
word     content
======== ==============================================================
header   track low byte in bits 15:8, sector number in bits 7:0
trailer  bit 15 id_valid, bits 14:13 number of good ID copies (0 to 3,
         from the sector end status), bit 12 cut_short
         (cut short, data sync missing or filled at a new sector start),
         bit 11 data_sync_missing, bit 10 coasted, bits 9:5 number of
         uncorrectable codewords (0 to 20, and 20 when f > 16), bits 4:0
         f, saturating at 31
======== ==============================================================

A sector has an uncorrectable codeword when bits 9:5 are not zero, and its
erasures exceed the code when bits 4:0 are over 16. The trial netlist's
trailer carried these two facts as flags in bits 14 and 13 and dropped the
good-copy count of the sector end status, so nothing outside the chip saw
how many ID copies passed their CRC. The count now takes bits 14:13, and
LAST_TRAILER reports it with the rest of the trailer.

ob_clk is low between bursts and ob_data is zero. The first rising ob_clk
edge of a burst comes at least 17 core_clk cycles after the last rising edge
of the burst before. A burst lasts 2,084 core_clk cycles, against a sector
period of about 18,500. The bus has no flow control: the receiver must take
the whole burst.

Each bus register and the ob_clk toggle register sit beside their own pads
on the branch of a clock gate (ob_clk_div), which is enabled during a burst.
The clock's arrival at the 17 registers must spread by at most 0.065 ns at
slow and at fast, a third of the 0.199 ns of window margin that release 1.0
reached.
The window at the pads is +/-1 ns. Of it, the setup uncertainty takes
0.438 ns, and the edge shift from supply bounce takes 0.065 ns at slow and
0.135 ns at fast on each side (section Pads), which the static slack must
cover.
The toggle register rises on the same core_clk edge on which the data
registers load, so the forwarded clock and the data leave matched
flip-flops, and the SDC times only those loading edges (multicycle 0 for
setup and -1 for hold against ob_clk at the port).

The figure sector_latency_cycles is the number of core_clk cycles from the
rd_clk edge that samples the last channel bit of block 119 at the pads to
the first rising edge of ob_clk of that sector's burst, worst over the
sectors of the workload. The limit is 1,600.

Latency
~~~~~~~

The latency is the sum of the front end, the decoding and the streamer
start.

============================================= ==========================
step                                          core_clk cycles
============================================= ==========================
front end: last bit to the last word written  36 at most (derived below)
erasure locator                               18 at most (f + 2)
syndrome of group 0                           124
solver, five groups                           5 x 208
last group's search and corrections           200 at most (4 lanes)
streamer start                                10
total                                         1,428
============================================= ==========================

The front end takes 9 rd_clk edges of 25 ns from the edge that samples the
last bit of block 119 to the last word in the FIFO's write register: the
input register, the realignment and RLL look-ahead of one three-bit word,
decoding, the block's five-word hold (a defect in the block's last cycle
still erases it) and the packer's word register. That is 30.8 core_clk
cycles. The word then crosses two core_clk synchronizer stages and one more
register on the Gray pointer, leaves the FIFO's output register and is
written into the buffer, which gives at most 36. The workload measures 1,261
cycles in all, because the search and corrections of the last group take
less than their bound.

SPI
---

spi_regs is an SPI slave in mode 0 on its own clock. The host drives spi_csn
low, then sends an 8-bit command (bit 7 high for a read, bits 6:0 the
register address), one turnaround bit and 16 data bits, most significant
bit first, on the rising edges of spi_sck. The chip samples spi_mosi on
rising edges and launches spi_miso on rising edges, and the host samples it
on the next rising edge. spi_csn high resets the bit counter. The register
map is in the interface description.

Configuration registers live in the SPI domain and change only at a write,
while spi_csn is low. The read and core domains each keep a copy, which
loads in every cycle in which the domain's synchronized spi_csn is high and
holds while it is low. A write therefore takes effect 2 to 3 cycles of the
domain after spi_csn rises at the end of its transfer, whatever number of
writes came while the domain's clock was stopped, and no copy is stale
after a reset. From a domain's release until its first load the copy reads
0, so read_enable is low then. IRQ_CLEAR is an event instead: each write to
it toggles an update bit, synchronized in core_clk, and the core clears the
pending bits of the written mask once at the change. Status reaches the SPI domain as a snapshot
that each source domain freezes while its synchronized spi_csn is low. The
SPI side reads it after the command byte, at least 320 ns after spi_csn
falls, which is far more than the three cycles the slower source (rd_clk)
needs to freeze it.

Crossings
---------

========================= ================================================
from, to                  scheme
========================= ================================================
rd_clk to core_clk        rd_fifo: Gray pointers through two-stage
                          synchronizers, words qualified by them
core_clk to rd_clk        rd_fifo read pointer, Gray, two-stage
                          synchronizer
spi_clk to rd_clk,        configuration copy loaded while spi_csn,
core_clk                  through a two-stage synchronizer, is high;
                          IRQ_CLEAR toggle through a two-stage
                          synchronizer
rd_clk, core_clk to       spi_csn through a two-stage synchronizer into
spi_clk                   each source, snapshot frozen while it is low
                          and read by the SPI side after the command byte
reset                     rst_n and soft resets: asynchronous assertion,
                          release through a two-stage reset synchronizer
                          in core_clk and rd_clk; the SPI domain takes
                          rst_n directly
rd_fifo reset             each side is reset by its own domain alone and
                          held while a two-stage synchronizer in its own
                          clock shows the other side held or in reset
========================= ================================================

Resets
------

rst_n asserts asynchronously in every domain. It releases through a
two-stage reset synchronizer in the core_clk and rd_clk domains. The SPI
domain is reset by rst_n alone, asserted and released asynchronously,
because spi_sck runs only during a transfer. rst_n must therefore rise while
spi_csn is high, and the first spi_csn fall must come at least 100 ns after
rst_n rises.

The CONTROL register has a soft reset for the read domain and one for the
core domain. A domain is held in reset while its bit is 1. The soft reset
asserts asynchronously and releases through the domain's reset synchronizer.

Outputs at the pads go low on their domain's next clock edge after a reset
asserts, never in mid-cycle. While a domain is in reset its ports accept
nothing: rd_gate, rd_acq and rd_sector are low, ob_clk is still and low, and
the SPI ignores transfers. While the read or core domain is held in reset,
its status registers read 0. Channel bits sampled before the read domain's
release count as ones in the mark search, which no pattern resembles.

Minimum lengths:

========================= =================================================
reset                     minimum
========================= =================================================
rst_n low                 100 ns and 4 cycles of rd_clk, which also covers
                          4 core_clk cycles; rd_clk must run for the read
                          domain and rd_fifo to be cleared
soft reset bit            4 cycles of its domain's clock; the SPI protocol
                          gives at least one transfer (1 us) between the
                          write that sets it and the one that clears it
========================= =================================================

A reset of one domain alone does the following.

* Read domain: the read path stops at once, the flywheel returns to SEARCH,
  counters clear and the configuration copy reloads at release. rd_fifo's
  write side is reset with the domain and its read side is held (below).
  A sector that the core was receiving stays open until the next sector
  start word, which closes it as cut short.
* Core domain: every buffer becomes free, decoding and any burst stop, ob_clk
  goes low, status counters and the interrupt clear, and the configuration
  copy reloads at release. rd_fifo's read side is reset with the domain and
  its write side is held (below), and the read path's words are dropped
  until both sides have released. After release the receive writer discards
  words until the next sector start.
* rd_fifo: a reset of either side clears both pointers. Each side is reset
  by its own domain alone and sees the other side's reset only as a hold
  flag, through a two-stage synchronizer in its own clock, so that its
  registers change only on its own clock edges (fifo_valid on core_clk edges
  across a read-domain reset). A held side clears its pointer and takes or
  gives no word. After a core reset the read side stays held until it has
  seen the write side held and then released, so a core reset made while
  rd_clk is stopped completes once rd_clk runs, and neither side moves until
  both have released. The write side is held three rd_clk edges after a
  core reset asserts, and the words that it takes in between are lost with
  the FIFO's contents without being counted.

Test
----

Four balanced scan chains run from scan_in[3:0] to scan_out[3:0] through
every flip-flop and shift at 25 MHz in ``shift``. Clock gates are latch
gates whose test enable is scan_en. In test_mode the reset synchronizers are
bypassed, so rst_n controls every reset directly, and the soft resets are
blocked. No chain ends on a synchronizer's first stage. The scan ports stand
in the RTL top, with scan_out tied low, and the chains are inserted in the
flow. Each chain reaches its scan_out pad through an AND gate with
test_mode, so that in functional mode scan_out stays low as in the RTL, and
the pad and its board load do not toggle with the chain's last register.

Pads
----

====== ==============================================================
side   pads in order (west and east from north to south, north and
       south from west to east)
====== ==============================================================
west   rd_gate, rd_acq, rd_sector, IOVDD, IOVSS, VDD, rd_data[5],
       rd_data[4], rd_data[3], rd_clk, rd_data[2], rd_data[1],
       rd_data[0], rd_lock, rd_defect, VSS
north  spi_sck, spi_csn, spi_mosi, spi_miso, irq, VDD, VSS, test_mode,
       scan_en, scan_in[0] to scan_in[3], scan_out[0] to scan_out[3],
       IOVSS, IOVDD
east   ob_data[15] to ob_data[8], IOVDD, ob_clk, IOVSS, ob_data[7] to
       ob_data[0]
south  VDD, VSS, VDD, VSS, VDD, rst_n, core_clk, VSS, IOVDD, IOVSS,
       IOVDD, IOVSS
====== ==============================================================

Inputs use sg13g2_IOPadIn. ob_data, ob_clk, rd_gate, rd_acq and rd_sector
use sg13g2_IOPadOut16mA, and spi_miso, irq and scan_out use
sg13g2_IOPadOut4mA. Five VDD and five VSS pads feed the core ring, and five
IOVDD and five IOVSS pads feed the pad ring. Each side spreads its pads
between its corner cells on the 1 um I/O site. A side holds at most 19 pads
of 80 um there, which leaves 2 um between pads, 12 um between bond pads
against the kit's 8.4 um, and 18 um at one end.

The I/O supply pads stand where the output bus's switching current
returns. One pair stands among the bus pads with ob_clk between its IOVDD
and its IOVSS, so that the forwarded clock sees the same supply as the data
pads on both sides of it. One pair takes the two north slots at the
north-east corner, and two pairs take the four south slots at the
south-east corner. The fifth pair stands beside the read channel's three
16 mA outputs at the north end of the west side. ``make check-floorplan``
holds the placed ring to these rules.

Bus switching budget
~~~~~~~~~~~~~~~~~~~~

A bus word can switch all 16 data pads together with ob_clk, and the read
channel's three 16 mA outputs, which rise together at a sector start and
fall together at a reset, can switch in the same instant because rd_clk is
asynchronous to the bus. The figures below are estimates from
``scripts/bus_bounce.py``, which models each supply rail of the pad ring as a
ring of inductance, each I/O supply pad as its bond wires and package leads
to an ideal board plane, and each switching output as a current ramp into
its own pad. No package is fixed, so its inductance is an assumption.

=============================== ======================================
assumption                      value
=============================== ======================================
board load of each output       10 pF
bond wire and package lead      2.5 nH for each I/O supply pad, which
                                needs each I/O supply pad double bonded
                                to two leads of a 5 nH package
supply rail of the pad cells    0.8 nH/mm (partial self-inductance)
current ramp of one output      1.6 x C x V / t^2, the peak slope of a
                                smooth current pulse, with t the Liberty
                                transition at 10 pF (3.55 ns at slow,
                                1.61 ns at fast)
edge shift of a pad             delay x bounce / IOVDD (4.27 ns and
                                3.0 V at slow, 1.84 ns and 3.6 V at fast)
=============================== ======================================

One output then ramps at 3.8 mA/ns at slow and 22.2 mA/ns at fast, so the 17
bus pads draw 65 mA/ns and 378 mA/ns. Two cases move one edge against
another. In the first every data pad and read output falls while ob_clk
rises, so the data pads see the bounce of 19 outputs on IOVSS and ob_clk
only its own on IOVDD, which delays the data against the clock. In the
second ob_clk, the read outputs and 15 data pads rise while the sixteenth
falls alone, which delays the clock against that data pad.

==================================== ========== ========== ========== ==========
figure                               1.0 ring,  1.0 ring,  this ring, this ring,
                                     5 nH       2.5 nH     5 nH       2.5 nH
==================================== ========== ========== ========== ==========
bounce, all 20 on one rail, fast     720 mV     494 mV     517 mV     291 mV
bounce, all 20 on one rail, slow     123 mV     85 mV      89 mV      50 mV
data late against ob_clk, slow       0.157 ns   0.107 ns   0.112 ns   0.063 ns
ob_clk late against data, slow       0.151 ns   0.101 ns   0.111 ns   0.061 ns
data late against ob_clk, fast       0.329 ns   0.225 ns   0.235 ns   0.131 ns
ob_clk late against data, fast       0.315 ns   0.212 ns   0.232 ns   0.128 ns
spread when all 17 bus pads rise     94 mV      96 mV      29 mV      24 mV
(fast)
==================================== ========== ========== ========== ==========

The noise allowance is 300 mV of bounce at the fast corner, which keeps a
quiet low output at 0.4 V plus the bounce under the 0.8 V that a 3.3 V CMOS
receiver reads as low, with 100 mV left for the board. Only this ring with
double-bonded I/O supply pads meets it, so the package must give each I/O
supply pad at most 2.5 nH, and the integration notes say so. The window
allowance is 0.065 ns at slow and 0.135 ns at fast on each side, so the bus
window of section Output bus must show at least that much slack at the pads
in static timing, on both its setup and its hold side, which ``make
project-checks`` checks. The figures grow in proportion to the inductance.
The model spreads each side's pads evenly and leaves out the 18 um at one
end, which changes the bounce by under 1%.

Area, core and die
------------------

The first synthesis of the complete RTL, with CHIEN_LANES = 4 and scan flops
in place, gives about 713,000 um2 of standard cells. With 20% for the clock
tree and repair, the planned cell area is 856,000 um2, which at 52%
utilization needs 1.65 mm2 of rows.

Each macro (416.64 x 118.78 um) keeps a halo of 20 um on its pin edge and its
back. Its short sides have no pins and keep a halo H of 39.6 um, which blocks
placement but not routing, so the gaps between the macros of a row serve as
routing channels. Neighbouring halos are 40.32 um apart, which leaves rows
for spare cells in each gap. Each row stands flush with the west and east
core edges, so its outer halos fall outside the core.

The middle row is a wall for vertical wires, which run on Metal2 and Metal4
only. On the global routes of the freeze's floorplan (gaps of 128.3 um) 536
nets crossed the middle row, at most 293 of them through one gap. A gap of
G um holds 2G / 0.48 tracks on the two layers, of which the global router
offers 0.5 on Metal2 and 0.85 on Metal4. A gap of 2H + 40.32 = 119.52 um
then offers 336 tracks for the 293 nets, a reserve of 15%. On the new
floorplan 502 nets cross, at most 270 through one gap, and global routing
ends with no overflow (runs/08).

The row width is 3 x 416.64 + 2 x (2H + 40.32) = 1,330.56 + 4H, and the
keep-out of the macros with their halos is (1,249.92 + 4H) x 436.34 um2 for
the three rows, 614,506 um2 at H = 39.6 um. The routed chip at RTL freeze
has 833,500 um2 of standard cells, spare cells included and decap and fill
left out (runs/07). At 52% these need 1,602,885 um2 of rows, so the core side
from the area is the square root of 1,602,885 + 614,506 um2, which is
1,489.1 um. H = 39.6 um is the halo at which the macro row (1,488.96 um) just
fits that side, so neither the row nor spare area sets the core. Whole sites
(0.48 um) and rows (3.78 um) make the core 1,489.44 x 1,489.32 um.

The flow places the core 362.88 um in from the die edge: 70 um of seal-ring
offset, 70 um of bond pad, 180 um of pad and 40 um of core ring and gap,
rounded up to whole rows. The die side is rounded up to a whole micrometre,
so the die is 2,216 um square (4,910,656 um2, within the specification's
4,941,729 um2).

Floorplan
---------

The macros stand in a three-by-three array. The north row is flush with the
north core edge with its pins facing south. The south row is flush with the
south core edge with its pins facing north. The middle row faces north and
sits low enough that the band above it holds the decoder (syndrome,
bm_solver and chien_forney), which then faces six macros. The south band
holds the read path at its west end beside the read pads, buffer_ctl and the
receive writer in the middle and ob_streamer at its east end. spi_regs sits
at the top of the north band under the SPI pads. core_clk enters through the
middle channel of the south row. Each macro's port multiplexer and read-data
register sit at its pin edge. Each bus register and the forwarded-clock
register sit beside their own east pads on the bus clock's branch. The input and output
registers of the read channel sit beside their pads, with delay cells on the
inputs where the rd_clk tree needs them for the 2 ns input hold.

Power
-----

The core ring and grid are on TopMetal1 (vertical) and TopMetal2
(horizontal), with Metal1 followpins. Metal5 straps over each macro join its
Metal4 supply pins to the grid. Signals use Metal1 to Metal5. Static IR drop
must stay under 2% per rail at 1.25 times the workload's power, which is 1.6%
at the workload's own power. The decoder runs about 1,400 of every 18,500
core cycles, so its registers sit behind clock gates.

Signals and clocks are routed on Metal1 to Metal5 only. The rule is measured
on the routed database as signal wire per layer: the sign-off command's
figures wire_length_TopMetal1_um and wire_length_TopMetal2_um must both be
0 um. Each port net still ends on its bond pad's TopMetal2 pin, by design of
the pad ring, and that pin is part of the pad cell, not routed wire. The top
supply layer is TopMetal2.

Clock trees
-----------

Each clock has its own tree from its pad: core_clk, rd_clk and spi_clk
through their test clock muxes, and the bus leaf behind the bus clock gate.
Leaves drive at most 8 sinks within 60 um, because Liberty's fanout limit of
8 binds the tree too, and the trunk has a buffer every 250 um. The insertion
delay from each clock pad to every sink must stay within 3.5 ns at the slow
corner, and the registers on port paths must stay within 300 ps of their
clock's mean arrival.

Most core registers sit behind one of 37 clock gates. The tree builder puts
the gates on its macro tree with the SRAMs, three or four stages from the
root, and each gate then drives a subtree of its own of up to five more
stages. In release 1.1.1 the gated registers therefore arrived up to 0.5 ns
after the free ones, and core_clk's registers spread from 1.81 to 2.67 ns at
slow on the routed wires. Skew on that scale costs setup on the paths into
a gate's enable and hold cells on the paths the other way: the release
carried 1,509 sg13g2_dlygate4sd3_1.

The flow therefore balances each clock after the tree builder, on the
placement estimate at slow. Every register belongs to one branch, either the
subtree behind a clock gate or the largest subtree of the free tree that
holds no gate and no macro. The latest branch median of the clock is the
target. Every other branch gets a chain of sg13g2_buf_2 at its root until
its median is within half a buffer of the target, and the chain's step is
measured from the buffers already placed. A gated branch takes its chain
behind the gate, where it toggles only while the gate is enabled, and a
free subtree ahead of its first buffer. A leaf whose registers arrive more than
0.10 ns before the target then gets buffers ahead of its driver in the same
way. Registers that the tree builder left on trunk nets far from their
driver move to a leaf of their own branch within 80 um where one has room,
and otherwise get a buffer halfway to the driver. The targets at slow, read
by the project's clock tree check on the routed wires, are a register skew
of at most 0.30 ns on core_clk and 0.20 ns on rd_clk, and a clock slew under
150 ps at typical.

The placement estimate does not see a clock net routed round a macro, so a
net whose driver and loads stand on either side of a macro row can arrive
later on the routed wires than the balance expected. The trim stage after
the ECO therefore reads the register arrivals of core_clk and rd_clk on its
extraction at slow. Every register later than its clock's earliest register
plus the skew target is followed up its clock path to the first gate, mux
or pad, and each buffer on that path whose net reads over 0.15 ns of
transition at slow, with at most 64 registers below it, gets the next
larger buffer (sg13g2_buf_8 for sg13g2_buf_4, sg13g2_buf_16 for
sg13g2_buf_8). Larger and earlier parts of the tree keep their buffers.

The SRAMs keep their early place on the macro tree on purpose, and no
balance buffer ever delays them. Their A_DIN and A_BM pins need 0.91 to
0.96 ns of hold at slow (0.85 ns on A_ADDR), growing with the clock slew,
while the write-data, lane and address registers in front of them launch
about 0.30 ns after their clock edge, 0.285 ns with the 5% early derate. On
the early edge a register clock that arrives at 2.6 ns late arrives about
0.25 ns sooner, while the SRAM's late edge stands. With 0.05 ns of hold
uncertainty the SRAM clock must therefore lead those registers' late arrival
by 0.96 + 0.05 - 0.285 + 0.25 = 0.975 ns, less the delay of the port
multiplexer between them (at least 0.08 ns), so 0.90 ns at slow. At fast
the same sum is 0.40 + 0.05 - 0.12 + 0.12 = 0.45 ns, and the tree's delays
there are about half of slow's, so the slow floor covers both corners. The
clock tree check reads each SRAM's offset against the earliest register in
front of it and fails under 0.90 ns. Whatever the offset leaves is mended by
hold cells, which the run record counts. The price is setup on the paths
into the SRAM, whose address has about 5 ns to spare, and it is repaid on
the read path, which launches that much earlier. No other skew is left on
purpose.

Shift mode has no core_clk. scan_clk drives every tree through the test
clock muxes, so the scan links between the core, read and SPI trees are
timed as one clock across the trees' different insertion delays. The check
reports scan_clk's insertion and spread over every sink, and shift-mode hold
must stay at +0.05 ns or better at every corner, with the delay cells that
the ECO adds for it counted in the run record.

The forwarded clock and the bus registers hang on one branch behind the bus
clock gate. That branch is not the tree builder's: the flow rebuilds it as a
one-dimensional H-tree along the column of the 17 bus registers. The column
from the lowest to the highest register is halved three times into eight
equal regions; each buffer stands at the centre of its region and drives the
centres of its two halves, and each leaf drives the registers of its region,
so that every bus register sees four sg13g2_buf_8 below the gate and nearly
the same wire. A region whose centre lies in a macro's keep-out has no leaf,
and its registers join the nearest leaf; an upper buffer whose centre lies
there stands at the keep-out's edge. The clock's arrival at the 17 bus
registers may spread by at most 0.065 ns at each corner, a third of the
window margin that release 1.0 reached.

The ob_clk path from its toggle register to its pad has one sg13g2_buf_4
more than the data paths. Without it the +/-1 ns window at the pads falls
almost wholly on the hold side at the slow corner, because 5% OCV on the
pads' 4.3 ns into the board load counts against setup. Release 1.0 used an
sg13g2_buf_2 there; with the balanced bus tree the sg13g2_buf_4 splits the
window evenly at slow, +0.089 ns on each side in release 1.1, which covers the
0.065 ns bounce allowance of each side (Pads, Bus switching budget).

The ECO gives a bus data register an sg13g2_sdfrbpq_2 when its output setup
slack at slow is under 0.11 ns, while its own hold slack stays at 0.1 ns or
more with the larger master and the worst hold slack of the bus at 0.075 ns
or more. The register keeps its place beside its pad, and the cells that the
wider master covers move aside.

The ECO's rerouting and its antenna diodes move the slack that it judged,
so a trim stage after it extracts the ECO's database at slow and repairs
what is left. Functional setup under 0.13 ns is repaired to 0.15 ns on the
extracted wires, and a core data net at 97% of the transition limit gets a
buffer, as does any net over a pin's own Liberty limit (an input pad's
core-side output, 1.2 ns, or an SRAM input, 0.5952 ns), except the
board-facing pad nets. After its routing, the stage extracts its database
at fast, and each scan input whose hold slack there is under 0.08 ns in
either mode gets an sg13g2_dlygate4sd3_1 in front of it, where its setup
slack at slow leaves 1 ns; the ECO repairs hold at slow only. The bus clock
branches are balanced there too. When a branch
without the ob_clk register reaches its registers more than 0.01 ns before
the ob_clk register, while its bits' hold side is under 0.075 ns, the
ob_clk register's branch gets an sg13g2_buf_16 as its first buffer. A bit of
the early branch whose setup slack, less that lead, is under 0.12 ns then
gets an sg13g2_sdfrbpq_2 as in the ECO. Only the nets whose pins changed are
routed again.

Data net transition
-------------------

Every core data net must reach its loads within 1.26 ns at slow. The
standard cells' delay tables are indexed at 0.64, 1.26 and 2.51 ns of input
transition, so under this limit every gate is timed within the tables'
characterised points instead of across the 1.26 to 2.51 ns interval, and
1.26 ns is 17% of the 7.3 ns core clock period. The Liberty limit of 2.51 ns
lets a slow edge cost a downstream gate 0.5 ns or more. A limit of 1.0 ns
was tried and added 12,300 um2 of buffers and resized cells at placement,
against 6,600 um2 for 1.26 ns, where the utilization band leaves about
2,750 um2. The SRAM inputs keep their own Liberty limit of 0.595 ns at
slow. The port nets, from each pad to its bond pad, are not core nets: they
drive or receive the 10 pF board load and keep the constraints' limits and
the bus switching budget.

The limit binds repair_design at placement and in the ECO, which also
buffers every driver within 10% of it on the extracted wires. Global route
keeps the Liberty limit, because there every buffer that repair_design
places costs an incremental route and a legalization of the whole core.
Every stage summary gives the slowest core data pin against the limit, and
the project's transition check fails the finished layout if any core data
pin exceeds it at slow on the extracted wires.

Area recovery
-------------

After placement's setup repair, cells on paths with more than 0.5 ns of
setup slack at slow are sized down for area and power
(``repair_timing -recover_power``), then repair_design holds the core data
nets' transition limit again and setup is repaired again. Placement times
ideal clocks, so it cannot see that a clock gate's clock arrives about 1 ns
before its registers' once the tree is built, nor the 2.7 ns that the bus
registers' reset fan-out loses by global route: the enable cones of the clock
gates and the bus registers' data and reset cones are kept from the
recovery. It took 6,835 um2 off at placement in a trial on the release 1.2
candidate's placement (runs/15).

Wire estimate
-------------

Placement, global route and the ECO judge timing on an estimate of the
wires. The platform's per-layer values, fitted on other designs, read this
design's short nets 15% heavy and its nets over 800 um 20% light at slow,
and the worst routed path of release 1.1.1 read 0.67 ns better on the
estimate than on extraction. The flow therefore uses its own per-layer
resistance and capacitance (flow/wire_rc.tcl). scripts/fit_wire_rc.py fits
them by non-negative least squares from the routed nets of one detailed
route against the flow's own extraction, and applies the extraction's
corner scale of the capacitance (1.12 at slow, 0.88 at fast). Only nets of
100 um or more enter the fit, because the global routes of shorter nets read
about 1.5 times their routed length. The via resistances are fitted as well
(12 to 18 ohm, where the extraction takes the kit's 20 ohm), and Metal1 and
the top metals, which carry no global route, take the LEF's values scaled
like their neighbours.

scripts/check_wire_estimate.tcl reads one routed database both ways at
slow. Over the endpoints within 0.3 ns of setup slack on either reading, no
endpoint may differ by more than 0.15 ns. Functional core_clk setup on the
extracted wires of the detailed route, before the ECO, should be -0.10 ns or
better at slow. The per-layer values cannot follow the extra coupling of
nets in congested areas, so both targets were missed on release 1.1.1's
database, on which the values were fitted (46 endpoints over 0.15 ns).

Spare cells and decap
---------------------

A group of spare cells stands on each point of a 125 um grid over the core:
one each of sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_inv_4, sg13g2_buf_4,
sg13g2_mux2_2, sg13g2_a21oi_2, sg13g2_xor2_1 and sg13g2_dfrbp_1, with every
input, the flop's clock and reset included, tied low by the group's own
sg13g2_tielo. Groups are named ``spare_COLUMN_ROW_KIND``. No row site may be
more than 150 um from a spare cell. Decap cells (sg13g2_decap_8 and
sg13g2_decap_4) fill 6% of the row area, spread evenly over every row, and
are placed before detailed routing, because decap placed after routing
breaks the Metal1 spacing rule. At least 5% is required. The remaining sites
get fill cells only.

Layout stream and fill
----------------------

You build the chip's GDS with ``make -C flow gds``. It reads
build/flow/final.def, which the finishing stage writes next to final.odb,
and writes build/flow/final.gds with the top cell scarba_chip. This is the
file that the sign-off drc and lvs checks read.

===========  ===============================================================
step         result
===========  ===============================================================
stream       KLayout reads the DEF with the technology, standard-cell, I/O,
             bond-pad and SRAM LEFs and the kit's layer map, and takes each
             cell's layout from its GDS library. Each pin label is written on
             datatype 25 for the kit's LVS and on datatype 2, where Magic
             takes it as a port.
seal ring    The kit's sealring.py draws a ring for the 2,216 um die. Its
             metal lies 32 to 36 um inside the die edge, 34 um from the
             bond pads.
fill         Activ and GatPoly fill goes only outside the cell outlines,
             9.5 um from each bond pad and 5 um inside the seal ring. Metal1
             to Metal5 get squares of 2.8, 1.2 and 1.0 um that keep 0.5 um
             from the layer's own shapes and stay out of the SRAMs on
             Metal1 to Metal4. Fill and seal ring are shapes of the top cell.
===========  ===============================================================

The stream stops if a master has no layout, a cell is empty, a via use of the
DEF is lost or a pin has no label. ``make -C flow gds-density`` runs the
kit's density rules on the result, and ``make -C flow gds-negative`` shows
that each of these checks fails on a bad input. TopMetal1 and TopMetal2 get
no fill, because the deck judges them only over the whole chip, where the
supply grid and the pads alone exceed its 25%.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. From then
on an RTL change needs a reason from a report, a review finding or a failing
test, and the change names it.
