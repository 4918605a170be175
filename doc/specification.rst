Specification
=============

The correlator takes sixteen antenna lanes, turns their spectra from time
order into channel order, and multiplies every pair of the 32 signals (16
antennas, X and Y) in 96 multiplier cells at 90 MHz. Each cell sums its
products over a block of 16 spectra in registers. A short-integration plane in
block RAM adds 16 blocks into a short integration of 256 spectra, and the drain
hands each finished short integration to one of two external SRAMs. The SRAMs
hold the 32-bit long-term sums of two dumps, one integrating while the other is
read out and sent twice over the dump link. Control state is triplicated, and
every memory word carries the (72,64) code of the unit interfaces.

The ports, frames and registers are given in the interface document, and the
interfaces between units in the unit document. This specification gives the
design behind them and derives its sizes and margins.

Rates and sizes
---------------

Each receiver digitizes 12.5 MHz of band into 64 channels, so a channel is
195.3125 kHz wide and one spectrum lasts 64 / 12.5 MHz. All clocks are derived
from the 10 MHz reference, so every period below is an exact number of cycles
over a few spectra.

==================================== ============ ==================================
Figure                               Value        Derivation
==================================== ============ ==================================
Spectrum period                      5.12 us      64 / 12.5 MHz
Samples per spectrum and lane        128 bytes    64 channels x (X, Y), 4+4 bits
Lane payload rate                    200 Mb/s     128 x 8 bit / 5.12 us
Symbols per spectrum on the lane     153.6        300 Mb/s x 5.12 us / 10 bit
Lane frame                           141 symbols  start, 8 header, 128 payload, 4 CRC
Gap between frames                   12 or 13     153.6 - 141, five spectra = 768
                                     symbols      symbols
Lane clock cycles per spectrum       768          150 MHz x 5.12 us, 2 bits a cycle
Core cycles per spectrum             460.8        90 MHz x 5.12 us, 2304 per 5
Frame arrival in core cycles         423          141 x 10 bit / 300 Mb/s x 90 MHz
Block (T = 16 spectra)               81.92 us     7372.8 core cycles
Short integration (N = 256 spectra)  1.31072 ms   16 blocks
==================================== ============ ==================================

A block is not a whole number of core cycles, so the sequencer counts block
lengths of 7373, 7373, 7373, 7373 and 7372 cycles, which is 36,864 cycles for
five blocks.

Array schedule
~~~~~~~~~~~~~~

A channel has 136 baselines with four polarization products, 544 complex
products. Of these 528 are distinct, because the YX product of an
autocorrelation is the conjugate of its XY product. We compute all 544, since a
regular array is cheaper than the exception. The correlation cell of the SKA
Phase 1 correlator and beamformer concept document, section 6.2, pays the same
small price on its diagonal.

Each cell holds a tile of two row signals and three column signals, six
products, and performs one multiply a cycle. A vector of the 32 samples of one
channel and one spectrum therefore occupies the array for 6 cycles.

========================== ====================================================
Figure                     Value
========================== ====================================================
Products computed          544 x 64 channels / 5.12 us = 6.8 G/s
Distinct products          528 x 64 / 5.12 us = 6.6 G/s
Multiplier cycles          96 x 90 MHz = 8.64 G/s, so 79% are used
Array time per spectrum    64 channels x 6 cycles = 384 of 460.8 cycles (83%)
Array time per block       64 x 16 x 6 = 6144 of 7372.8 cycles
Idle time per block        1228.8 cycles, used for lane skew and pipeline fill
========================== ====================================================

Within a block the corner turn reads channel by channel and, within a channel,
spectrum by spectrum. Channel ``c``, spectrum ``k`` is read at cycle
``96c + 6k`` after the block's read start.

Choice of T and N
~~~~~~~~~~~~~~~~~

The block length T is fixed from both sides. During a channel's last spectrum
each cell writes its six sums into its sum store, and each row of 32 cells
reads its 192 sums out two a cycle while the next channel accumulates. That
takes 96 cycles, and the next channel lasts ``6T`` cycles, so T must be at least
16. The 12-bit cell accumulator holds 16 x 98 = 1568 (see the word widths), so
T can be at most 20. T = 16 also fills one corner-turn bank exactly (below).

The short integration N is set by the SRAM budget. Every short integration of
a channel costs 544 sums x 4 SRAM accesses (two words read, two written), so
the SRAMs must supply ``64 x 544 x 4 / (N x 5.12 us)`` accesses a second. With
168 M/s available this needs N of at least 162 spectra. The channels end their
short integrations in turn, one phase per block (see staggered eviction), so the
number of blocks in N must divide the 64 channels evenly. Eight blocks are too
few, and N = 256 (16 blocks) is the choice, with four channels ending in each
block. The 16-bit plane word holds it (below).

Dump length
~~~~~~~~~~~

A dump is M short integrations. The dump range of 100 ms to 10 s gives:

================================= ====== =================================
Limit                             M      Dump
================================= ====== =================================
Shortest                          77     100.93 ms (76.3 rounded up)
Longest                           7629   9.9995 s (7629.4 rounded down)
Shortest with ``TEST``, 1 pass    24     31.46 ms
Shortest with ``TEST``, 2 passes  48     62.91 ms
================================= ====== =================================

The shorter test values exist so that simulations can show several dumps. The
rule that bounds them is that the readout of a dump must end before the dump
after next writes its buffer. It is worked out under dumps and readout.

Word widths
~~~~~~~~~~~

A lane sample part of -8 is replaced by -7 and counted as flagged. Every part
then lies in -7 to 7 and each component of a product ``x conj(y)`` lies within
98 in magnitude (7 x 7 + 7 x 7). Without the clamp the real part reaches
(-8)(-8) + (-8)(-8) = 128, and a block of 16 such products is 2048, one more
than a 12-bit register holds.

====================== ====== ==================================== ============
Sum                    Width  Worst case                           Headroom
====================== ====== ==================================== ============
Cell block sum         12 bit 16 x 98 = 1568                       2047
Plane short sum        16 bit 256 x 98 = 25,088                    32,767
Long-term sum          32 bit 7694 x 25,088 = 193,027,072          2^31 - 1
====================== ====== ==================================== ============

The longest dump is not 7629 but 7694 short integrations in a channel, the
first of them partial, in the dump that follows a timebase reacquisition at M
= 7629 (see timebase). That dump lasts at most ``16 M + 1023`` blocks from its
start block, the channel's window reaches up to 15 blocks past its end, and so
a channel takes at most ``M + 65`` short integrations. The long-term sum needs
29 bits, and we keep 32 so that a sum is half of a 64-bit codeword.

A cell multiplies ``A = xi * 2^9 + xr`` by ``B = yr * 2^9 + yi`` in one
18x18 multiplier. The middle 9-bit field of the product is ``xr yr + xi yi``,
the real part of ``x conj(y)``. The top field minus the bottom field is ``xi yr
- xr yi``, its imaginary part. A 9-bit field holds the 98 of the middle term
with room, and the fields are separated by sign-correcting the lower fields
after the multiplier.

Dump link
~~~~~~~~~

============================= =========================================================
Figure                        Value
============================= =========================================================
Dump payload                  64 x 544 sums x 64 bit = 2.23 Mbit
Payload rate at M = 77        2.23 Mbit / 100.93 ms = 22.1 Mb/s
Link                          100 Mb/s, 8b/10b, one symbol every 5 control cycles
Channel packet                4382 symbols (start, 20 header, 4352 body, 4 trailer,
                              4 CRC, end)
Status packet                 442 symbols (416 body bytes, no trailer)
One pass                      64 x 4382 + 442 = 280,890 packet symbols and one
                              idle symbol between packets, 280,954 symbols,
                              28.10 ms
Link use at M = 77, 2 passes  56%
============================= =========================================================

The framer may insert idle symbols inside a packet when the SRAM readout falls
behind, so 28.10 ms is the shortest pass. The budgets below keep a margin of
about a tenth for this.

Lane receiver
-------------

Each lane is one LVDS pair into a DELAYF and an IDDRX2F. Lanes 0 to 7 sit in
bank 6 on the left and lanes 8 to 15 in bank 2 on the right, so each side needs
one ECLKSYNCB for its 300 MHz edge clock and one CLKDIVF for its 150 MHz lane
clock. The two sides are separate clock domains, and each group of four lanes
has its own frame store to the core.

The IDDRX2F gives four samples a lane clock, two per bit. One is a data sample
in the middle of the bit and the other an edge sample at its boundary. An early-late detector on
these samples steps the DELAYF one tap at a time and keeps the data sample
centred while the phase drifts with temperature. The lanes are mesochronous, so
no symbol is ever added or dropped.

When the delay reaches either end of its range, the receiver recentres. It
reloads the DELAYF to mid-range, about half a bit (67 taps of 25 ps), and swaps
the roles of the data and edge samples, and both changes take effect in the same
lane-clock cycle inside the gap between frames (60 or 65 lane cycles). The
receiver raises the request early enough that the next gap, at most one
spectrum away, is reached before the delay runs out. A healthy lane therefore
never loses a frame to tracking.

The lock and realignment state of a lane (tap, sample selection, word alignment
and lock status) is triplicated and runs in the lane clock of its side. Keeping
it in that domain rather than in the control domain lets the recentre and the
new sample selection be decided and applied in one lane-clock cycle with no
crossing between them. It also means that a reset of the control domain leaves
every lane locked.

The 10-bit aligner locks on K28.5. After 8b/10b decoding the receiver checks the
frame's CRC and antenna number and clamps sample parts of -8 to -7. A lane ends
a symbol at most every fourth lane clock, so the four lanes of a group share
one decoder and frame path, which takes them in turn and keeps each lane's
context in rings of registers. Only the capture, the tracking, the word
alignment and the lane control are built once per lane. It writes
the frame's 17 words into a slot of its group's frame store and commits the
frame only when the CRC passes. A frame without a commit is overwritten by the
lane's next one, so the corner turn never sees a frame whose header failed.

The frame store of a group is one block RAM pair of 512 words of 72 bits, four
slots of 32 words for each of its four lanes. A lane's commit count, a 3-bit
Gray count in the lane clock, tells the core side which slots hold committed
frames, and the core side reads each frame from its slot's first word. One
store per group replaces a clock-crossing FIFO per lane: the pointers, their
synchronizers and the LUT RAM of sixteen FIFOs took about half of each lane's
logic, and the store needs only the counts, one encoder and one decoder per
group. A lane commits a frame every 460.8 core cycles at most, and the core
side reads one in at most 136, so four slots leave three frames of margin. A healthy lane must lock within 0.25 ms of a clean signal, a fifth of
the timebase's acquisition time. A lane that loses lock is flagged through its
missing frames, relocks and counts one relock. The other lanes, the timebase and
the dump cadence are not disturbed.

Corner turn
-----------

Each antenna owns one bank of 512 words of 72 bits (two block RAMs in 512 x 36
mode). A word holds four channels, X and Y, of one spectrum, so a spectrum is
16 words and a block of 16 spectra is 256 words, half a bank. The bank holds
two blocks, one being read while the next arrive. This is the reorder of the
SKA Phase 1 correlator and beamformer concept document, section 6.3, on a small
scale. Lanes write by spectrum number, so skew between lanes is absorbed without
a deskew FIFO.

Acceptance window
~~~~~~~~~~~~~~~~~

A lane hands a frame to the corner turn only after its CRC has passed, so the
first word of a frame reaches the corner turn 423 core cycles after the frame's
start symbol plus the frame store's latency, at most four lane clocks and 18
core cycles, which varies by at most 8 core cycles. We measure a lane's timing
two cycles before that instant and call it the frame's arrival. The corner turn decides on a frame within 17 core cycles
of its arrival, with its first payload word, and the later words always reach
their channel groups before those are read.

Each spectrum slot of a half belongs to one block at a time. The slot is
released by block ``b`` when the read of block ``b`` has read it for the last
time, at channel 63, and its valid bit is cleared then. From that cycle the slot
accepts the frame of the same spectrum of block ``b + 2``. A frame is refused
once the read of its block has passed its spectrum in channel 0. So at every
moment a frame is accepted for the block after the one being read, and for the
block after that in every slot already released. The read of a block is timed
from the core timebase only, never from the arrival of data, so a dead lane can
neither stall nor shift the array.

Take a lane whose frame of spectrum ``16b`` arrives ``x`` cycles after the read
of block ``b`` starts (``x`` is negative). Its frame of spectrum ``16b + k``
arrives at ``x + 460.8k`` and must be accepted before the read of spectrum
``k`` in channel 0 at ``6k``:

* ``x + 460.8k + 17 <= 6k`` for every ``k``, hardest at ``k = 15``: ``x <=
  -6839``.

Its frame of spectrum ``16(b + 2) + k`` arrives at ``x + 14745.6 + 460.8k`` and
must come after the last read of slot ``k`` at ``6048 + 6k``:

* ``x + 14745.6 + 460.8k > 6048 + 6k``, hardest at ``k = 0``: ``x > -8697.6``.

Every lane must therefore arrive within a window of 1858.6 core cycles (20.65
us). The timebase places the read so that the centre of the window, ``x =
-7768.3``, lies at the centre of the measured arrivals of the lanes it follows.
A lane may then lag or lead that centre by 929 cycles, and the centring must be
exact to within 20 cycles so that a skew of 900 cycles each way is accepted.

A simpler rule that releases a whole half when its read ends would need every
frame of block ``b`` before the read starts and none of block ``b + 2`` before
it ends. That gives ``x <= -6929`` and ``x > -8601.6``, a window of 1672.6
cycles, which does not cover 900 cycles each way.

A frame outside the window is dropped, counted as rejected for its spectrum
number, and its 128 samples are flagged. A missing frame reads as zero samples
and is flagged the same way. The decoders count a corrected word once per
write, not once per channel read, and words of slots without a valid bit are
neither used nor counted. The valid bit and clamped count of each slot form a
record with its own (14,9) code, counted once per block whether valid or not.

Timebase
~~~~~~~~

After configuration, and after a reset of the core domain, the timebase waits
for the acquisition time of 16 blocks (1.31 ms) from the release of the core
reset. The register restore ends well within it. The lanes that are enabled and
locked when it ends take part in the vote.

Each of them gives the spectrum number ``n`` and the arrival ``t`` (in core
cycles) of its latest frame, and so an offset ``o = t - 460.8 n``. Two lanes
agree when their offsets differ by less than the acceptance window, 1858.6
cycles, so that both can be accepted by one read phase. The group of lane ``i``
is the set of lanes whose offsets lie in ``[o_i, o_i + 1858.6)``. The timebase
follows the largest group. If groups of different members tie for the largest
size, it takes the one that contains the lowest-numbered antenna and flags
every dump while it runs on that choice (flag bit 4). A single locked lane is a
group of one and is followed.

The timebase then takes the block number from the group's spectrum numbers and
places the read so that the centre of the acceptance window lies midway between
the group's earliest and latest offsets. From then on it free-runs on the core
clock. Lanes outside the group are flagged (``LANE_FLAGGED``) and their frames
are refused as outside the window.

The first block the array reads, the start block of dump 0, is the first whose
read starts at least 8697 core cycles after the timebase starts to run, so that
every frame of it inside the acceptance window can be accepted. Frames of
earlier blocks are dropped without being counted as rejects. The lane
receivers count CRC and antenna-number rejects from the configuration, whether
or not the timebase runs. For a lane outside the window it is free whether its
frames before the start block count as number rejects.

For example, fifteen lanes that arrive together and one that arrives 3000 cycles
later form a group of fifteen and a group of one. The fifteen are followed and
the late lane is flagged. A wider notion of agreement would put all sixteen in
one group and centre the read between them, 1500 cycles from the fifteen and so
outside the window for all of them.

After a reload eight left lanes may come back from receivers that
restarted their count at zero while the eight right lanes keep running. The two
groups tie at eight, the group with antenna 0 wins, and the right lanes are
flagged. Without the tie rule no majority exists, the timebase never starts, and
no dump is ever sent.

Special cases:

* If no enabled lane is locked when the acquisition time ends, the timebase
  free-runs from spectrum number 0 with the read at an arbitrary phase.
  ``STATUS`` shows it free-running and every dump carries flag bit 3. Its block
  0 starts with it and is read at once. The start-block rule, which serves
  frame acceptance, does not apply.
* A lane that locks after the vote is checked against the running timebase. A
  lane inside the window is used, and a lane outside it is flagged and never
  moves the read phase.
* The timebase reacquires only when more than half of the enabled, locked lanes
  have had no frame inside the window for 16 consecutive blocks. It then votes
  at once on their latest frames by the same rule. The dump in progress ends
  there with the short integrations completed before it and carries flag bits 0
  and 2.
  The next dump opens with the first block of the new timebase unless the
  framer is reading out the dump before the one that ended, whose buffer the
  next dump would write, or the dump before that, whose buffer the closing of
  the ended dump takes (below), or the dump before may still land and be
  taken. The readout of the ended dump itself, which follows once it is
  closed, holds nothing. The dump before may not yet have landed when the
  reacquisition falls in blocks ``B + 1`` to ``B + 18`` of a dump opened at
  boundary ``B``. The next dump is then held back and opens at the first
  block start after the readout has ended and, after such a reacquisition,
  block ``B + 18`` has passed. After a reacquisition in blocks ``B + 19`` to
  ``B + 31`` it is held for at least one block, so that the framer can take
  the dump before first (below). Blocks are counted as block starts since
  the boundary, whatever numbers the new timebase gives them, and a further
  reacquisition during the hold is one more block start of it. The blocks
  read in between belong to no dump. The next dump is partial (flag bit 0),
  its channel windows begin at its first block as after a start, and it ends
  at the first boundary at least 64 short integrations later, so that the
  readout of the dump before it is safe (see dumps and readout).

  The dump that ended is closed by the drain, and lands, at the first block
  start from the reacquisition on at which the framer has taken the dump
  before it or that dump can no longer land, but never while the framer
  reads a dump from the buffer of the ended dump. That is at the
  reacquisition when the dump before is being read out, one block later
  after a reacquisition in blocks ``B + 1`` to ``B + 14``, at most four
  blocks later after one in ``B + 15`` to ``B + 18``, one block later after
  one in ``B + 19`` to ``B + 31``, and at most three blocks after the end of
  the readout when the dump before the dump before is still read out. The framer
  takes landed dumps in order, so the ended dump is read out after the dump
  before, and each SRAM controller keeps the counts of each buffer's landed
  dump. Until its closing the ended dump counts as not yet drained in the
  reset table, and once closed it is sent after a core reset as well.
  A reacquisition in blocks ``B + 1`` to ``B + 31`` that does not close the
  dump at once first opens it with a header alone for every channel that has
  no short integration in it yet, so that a channel whose end of the dump
  before an SRAM reset took ends that dump there, as its next header would
  have. While the framer reads a dump from the buffer of the ended dump,
  these headers wait for the first block start after that readout, and the
  hold then lasts at least two more block starts.
  For example, take a reacquisition in block ``B(d + 1) + 20`` while dump
  ``d`` is read out from block ``B(d + 1) + 17`` with two passes. Dump ``d +
  1`` is closed at once and lands. The readout of ``d`` lasts 56.19 ms (686
  blocks), so dump ``d + 2`` opens in block ``B(d + 1) + 704``, 684 blocks
  after the reacquisition, and dump ``d + 1`` is read out from then on.
  A reacquisition in blocks ``B + 1`` to ``B + 14`` ends the dump before, in
  every channel with ``s`` above its offset from ``B``, with the short
  integrations completed before it, and the opening headers end it there.
  That dump carries flag bits 0 and 2 and is read out first, and the next
  dump is held back until its readout has ended.
* A free-running timebase reacquires by the same rule once lanes lock, since
  every locked lane then disagrees with it.

Plane and drain
---------------

Each array row hands the plane the 192 slot sums of a channel, two a cycle, in
the 96 cycles after the channel's last vector. The plane stores them as words of
two complex 16-bit sums and 8 check bits, 96 words per channel and row. Each row
has 6144 words in three groups of 2048 (24 block RAMs), so the plane has 18,432
words in 72 block RAMs. Word ``w`` of a channel lives in group ``w mod 3``, so
the update stream rotates through the groups and leaves each group's read port
free two cycles in three. The 32 unused slots of a channel are stored as zero,
which keeps every row's words in slot order.

Each word is updated once a block by a pipelined read-modify-write (read,
correct, add, encode, write). The same address comes back only one block later,
so the pipeline needs no forwarding and can be as deep as timing needs.

Staggered eviction
~~~~~~~~~~~~~~~~~~

Draining the whole plane at one block boundary would put 34,816 sums into one
block, about ten times what the SRAMs accept in that time. The channels
therefore end their short integrations in turn. Channel ``c`` with ``s = c mod
16`` integrates short integrations whose first block ``b`` has ``b mod 16 = s``.
In that block the plane's update of the channel writes instead of adding. Each
block thus starts the short integrations of exactly four channels (``s``, ``s +
16``, ``s + 32`` and ``s + 48``), 16 channel slots apart in the read.

For example channel 37 has ``s = 5``. Its short integrations start in blocks 5,
21, 37 and so on, and the one that starts in block 21 ends in block 36 and is
drained during block 37.

The drain reads a finished channel's 288 words between its last update and the
first write of its next short integration, one block later. It reads through a
group's read port in the cycles the update leaves free, so a free port comes
within two cycles, and paces its reads to the room in the crossing FIFO of the
SRAM controller. The drain thus has most of a block for each channel. It sends
the controller ``(c >> 4) & 1`` a header word and the 544 sums in product order,
leaving out the unused slots.

If the drain has not read a word when the first write reaches it, the write
proceeds. The loss is counted for that channel and dump (lost count, flag bit 5)
and the array never waits.

The cost of the stagger is that channel ``c`` integrates the dump window shifted
by ``s`` blocks, at most 15 blocks (1.23 ms). Every channel packet gives the
start spectrum of its own window. The flagged counts of the status packet are
per antenna and cover the dump's nominal blocks ``[B(d), B(d + 1))``.

SRAM accumulation
-----------------

Layout
~~~~~~

Each SRAM is a pipelined synchronous SRAM of 36-bit words with no bus
turnaround and 128K words (17 address bits). A long-term sum is one (72,64)
codeword in two consecutive words. Channels with bit 4 clear go to SRAM 0 and
the others to SRAM 1, so the four channels that end in one block (``s``, ``s +
16``, ``s + 32``, ``s + 48``) alternate between the SRAMs.

====================== ======================= ===============================
Region                 Words                   Content
====================== ======================= ===============================
Buffer 0               0 to 34,815             32 channels x 544 sums x 2
Buffer 1               34,816 to 69,631        the same for odd dumps
Register shadow        69,632 to 69,635        two codewords (see register
                                               shadow)
Unused                 69,636 to 131,071       never accessed
====================== ======================= ===============================

The address of half ``h`` of product ``k`` of a channel with index ``u`` in its
SRAM is ``2 * ((32 * buffer + u) * 544 + k) + h``, as the unit document gives.
For example channel 37 has ``s = 5``, goes to SRAM 0 with ``u = 21``, and the
low half of its product 0 in buffer 1 is at word 57,664.

Access budget
~~~~~~~~~~~~~

Each SRAM runs at 120 MHz. The requirements assume 70% efficiency, so we budget
84 M accesses a second for each.

================================= ============= ============= =====================================
Use                               Per SRAM      Both SRAMs    Note
================================= ============= ============= =====================================
Drain, read-modify-write          53.1 M/s      106.3 M/s     two short integrations per block
                                                              each, 63% of the budget
Readout, while it runs            1.24 M/s      2.48 M/s      34,816 words per SRAM and pass
Background scrubber               11.9 M/s      23.8 M/s      at least 487 frames of 1638 a
                                                              block, those the rows above leave
Register shadow                   negligible    negligible    4 words per register write
Total                             66.2 M/s      132.5 M/s     79% of 84 and of 168 M/s
================================= ============= ============= =====================================

In raw cycles one block is 9830.4 SRAM cycles, and the two short integrations of
a block take 4352 of them per SRAM. The controller issues one operation per
frame of six SRAM cycles, 1638 frames a block, of which the drain takes about
1100 and a running readout 51. The scrubber reads one codeword in each frame
that the others leave, so its row is a floor, and its rate rises to 40 M/s
while nothing else runs. One short integration needs 18.2 us at full
rate and 26.0 us at 70%. The spare third of the accesses also pays for the
add-path retries.

Write or add
~~~~~~~~~~~~

Whether a short integration is written into the SRAM or added to what is there
is decided by what the buffer holds, never by the short integration's position
in the dump. Each controller keeps a flag for each of its 32 channels and each
buffer, 64 flags, triplicated.

* The header with ``first_of_dump`` clears the channel's flag and summed count
  for its buffer. Start-up and a reset of the SRAM domain clear all of them.
* While the flag is clear, arriving sums are written. While it is set, they are
  added.
* Once all 544 sums of one short integration have landed, the flag is set and
  the summed count goes up by one.

A read-modify-write that finds an uncorrectable word drops that sum and leaves
the word as it is, counted at each read (memory 3 or 4, ``ERROR`` bit 3). The
other sums land, and the readout sends the word as read and counts it in the
packet's trailer.

No buffer is ever cleared, and no lost short integration, reset or reload can
leave stale sums in a dump. Each dump reports the short integrations summed and
lost per channel.

A short integration that does not land whole, because the drain cut it off or a
sum was dropped (see the checked add path), leaves some words holding it and
others not. It therefore spoils the channel's earlier short integrations of the
dump too. The controller counts all of them as lost, clears the summed count and
the flag, and the next short integration is written.

Checked add path
~~~~~~~~~~~~~~~~

Between the decoder and the encoder a long-term sum has no code, and an upset
there would go into every later short integration of the dump with valid check
bits. The add and encode stage therefore exists twice, and the two codewords are
compared before the write. On a mismatch the write is dropped and the
read-modify-write is issued again, which works because the SRAM word is still
unchanged. Mismatches count as memory 7. A retry that mismatches again is counted
in its uncorrectable field, and its sum is dropped, which spoils the short
integration. That needs two upsets.

The readout path is checked the same way up to the CRC generator. The framer
computes the CRC from a second copy of its byte path and complements the CRC of
a packet whose copies differ, so the receiver takes that packet from the other
pass.

A sum that an SRAM controller answers stale is asked for once more, and the
framer abandons the dump only when the second answer is stale too. A buffer
that has been written again answers stale both times, while an upset of the
controller's stale flag costs one read. Within the controller's read time the
retry arrives before the byte that needs it, so it adds no idle symbol.

Dumps and readout
-----------------

After a start, dump boundaries fall on spectrum numbers that are multiples of
``M x 256``, so the dump grid follows from the lanes' spectrum numbers alone.
The sequencer latches M, ``PASSES`` and ``TEST`` at each boundary ``B(d)`` and
uses them for all 16 channel windows of dump ``d``, which lasts exactly that M.
The boundaries therefore stay on the grid until M changes (see changes of M). Dump ``d`` of channel ``c`` holds the
short integrations whose first block lies in ``[B(d) + s, B(d + 1) + s)``, and
buffer ``d & 1`` holds it.

The spectrum number wraps from 2^48 - 1 to 0. The timebase and the dumps run
on through the wrap as through any block, so the boundaries after it leave the
grid of multiples of M x 256 unless M is a power of two.

The first dump after a start (configuration, core reset or reload) is dump 0.
Its boundary ``B(0)`` is the last one at or before the first block ``S`` that
the array reads, and every channel's window of dump 0 begins at ``S``. The
plane's first update of every channel after a start therefore writes, and the
short integration that holds ``S`` is shorter than 16 blocks. A channel with ``s
> S - B(0)`` thus has M + 1 short integrations in dump 0. Every packet of dump 0
carries flag bit 0, and its channel packets give ``16 S`` as their start
spectrum. Dump 0 lasts from one block to M short integrations, depending on
where ``S`` falls in the grid.

The readout of dump ``d`` starts when both controllers report that every channel
of the dump has landed. A channel whose flag for the buffer is still clear has
summed nothing, and the readout sends zeros for it rather than what the buffer
holds. The framer sends each pass as the 64 channel packets in
channel order and then the status packet, and sends two passes by default. A
receiver keeps the first copy of each packet that passes its CRC. One upset in
the link after the CRC generator (encoder, serializer or output register) would
otherwise cost a whole channel packet, which is a whole dump of that channel and
far more than one short integration.

Where the interface document is silent on when a register write or lane enable
takes effect, what ``LINK`` and ``RUN`` do to a dump, how lane events are
classed and where a count interval ends, the rules are those the reference
model takes, as listed among its decisions in the model document.

Readout deadline
~~~~~~~~~~~~~~~~

Buffer ``d & 1`` is written again by dump ``d + 2``, so the readout of dump
``d``, both passes, must end first.

Take the boundary of dump ``d + 1`` at block ``B``. Channel ``c`` with ``s = c
mod 16`` makes its last update of dump ``d`` in block ``B + s - 1`` and the
first write of its next short integration in block ``B + s``, and the drain
works in between. For ``s = 15`` the sums have landed by the end of block ``B +
16``, so the readout starts at block ``B + 17`` at the latest. Dump ``d + 1``
lasts ``L`` short integrations. The first write of dump ``d + 2`` comes from a
channel with ``s = 0``, whose first short integration ends in block ``B + 16L +
15``, and no drain of it reaches the SRAM before that block. The readout
therefore has ``16L - 2`` blocks:

=============== ============ ============ ==================================
Passes          Needs        Bare minimum Chosen limit and margin
=============== ============ ============ ==================================
1               28.10 ms     L = 22       24: 31.29 ms, 3.2 ms (11%)
2               56.19 ms     L = 43       48: 62.75 ms, 6.6 ms (12%)
2, shortest M   56.19 ms     L = 43       77: 100.76 ms, 44.6 ms
=============== ============ ============ ==================================

The test limits round the bare minimum up to keep about a tenth of the readout
as margin for idle symbols inside packets. A readout that is still running when
the first write of dump ``d + 2`` reaches its buffer is abandoned, as the
interface document states. With these limits that happens only after a reset,
because after a timebase reacquisition dump ``d + 2`` waits for the readout
(see the timebase).

Changes of M
~~~~~~~~~~~~

A newly written M is latched at the next boundary ``B(d)``, and dump ``d``
lasts exactly M short integrations from there. The dump in progress when M is
written keeps the M latched at its own boundary and ends where that M puts it.
Every dump opened at a boundary thus lasts the M it latched, from 77 short
integrations (100.93 ms) to 7629 (9.9995 s), inside the range of 100 ms to 10 s
whenever M changes and wherever in a dump the write falls. A write of M shortly
after a boundary cannot split a dump across channel windows, because every
window of a dump uses the M latched at its boundary.

For example, with M = 7629 a boundary falls at block 366,192, and M = 77 was
written during the dump before. Dump ``d`` runs from block 366,192 to 367,424
and lasts 100.93 ms, and the boundaries after it follow every 1232 blocks. A
change from 77 back to 7629 gives a first dump of 9.9995 s the same way.

The readout of dump ``d - 1`` runs while dump ``d`` integrates, so the table of
the readout deadline holds with ``L`` the new M. Only the test values can break
it. Two passes at M = 48 followed by one pass at M = 24 would leave 31.3 ms for
a readout of 56.2 ms, so a dump that follows a dump sent twice lasts at least 48
short integrations. That floor never acts on M of 77 or more.

After a change the boundaries no longer lie on multiples of ``M x 256``
spectra. The next start (core reset or reload) takes the grid again, so its
first dump is partial and ends at the next multiple.

Register shadow and reload
--------------------------

The register file is reset only by configuration. Every accepted write of
``CONTROL``, ``DUMP_LENGTH`` or ``LANE_ENABLE`` is also stored in the register
shadow, a record of two codewords at words 69,632 to 69,635 of each SRAM:

========= ============================================================
Codeword  Data bits 63:0
========= ============================================================
0         ``{16'h0, DUMP_LENGTH[15:0], CONTROL[31:0]}``
1         ``{CRC[31:0], 16'h0, LANE_ENABLE[15:0]}``
========= ============================================================

The CRC is the CRC-32 of the lane frames over the 12 bytes ``{16'h0,
LANE_ENABLE, 16'h0, DUMP_LENGTH, CONTROL}``, least significant byte first.
SRAM 1 starts its copy at least 64 SRAM cycles after SRAM 0 starts its own,
when SRAM 0's copy is whole, so that a reload during a write leaves at least
one whole copy.

After configuration the controllers read both records. The register file takes
the copy of SRAM 0 if its CRC passes, no word is uncorrectable, its parity
from the controller holds and its M is legal, otherwise the copy of SRAM 1
under the same conditions, otherwise the reset values. ``STATUS`` shows which,
and the defaults also set ``ERROR`` bit 4 and flag bit 1 in the first dump. A
register write that arrives before the restore ends wins over it. The restore
gives up after 10 ms. A copy that failed stays as it is until the next register
write rewrites both.

The restore's reads are counted like every other SRAM read. Each uncorrectable
shadow codeword adds one uncorrectable word for its SRAM in the status packets
of the first dump after the reload, and an SRAM reset, which reads the shadow
again, adds it once more until a register write rewrites the copy.

The timebase is then acquired from the lanes, and the first dump is partial and
flagged with its real count of short integrations. With M restored, the dump
boundaries fall on the grid of multiples of ``M x 256`` spectra. That is where
they fell before the reload unless M was changed since the last start, so the
cadence of an unchanged M continues on the same grid.

After a reload a correctly flagged dump must follow within two dump periods. We
count until the status packet of its first pass has been sent:

============================== =====================================
Step                           Time
============================== =====================================
Configuration and PLL lock     supervisor's, assumed at most 60 ms
Restore                        under 0.1 ms
Acquisition                    1.31 ms
To the first boundary          at most one dump period
Last channel window landed     17 blocks, 1.39 ms
First pass sent                28.10 ms
============================== =====================================

That is one dump period plus 30.9 ms plus the configuration. At M = 77 two
periods are 201.8 ms, which leaves 70 ms for configuration and PLL lock. At M =
7629 the margin is nearly ten seconds. The board holds the SRAM enables
inactive while the device is configured.

Memories and scrubbing
----------------------

Every RAM word carries a SEC-DED code, the (72,64) code or, for the cells' sum
stores and the corner turn's slot records, the (30,24) and (14,9) codes of the
unit document, and every decoder reports to the error log. A word is scrubbed by its own traffic when it is read and rewritten, or
overwritten, within a bounded time. Only the SRAMs hold words that can outlive
their traffic, and a background scrubber walks them.

======================= =================== ============================= ===============
Memory                  Code                Scrubbed by                   Worst interval
======================= =================== ============================= ===============
Lane frame stores       (72,64)             traffic, each slot is         four spectra,
(block RAM)                                 rewritten every fourth frame  20.48 us
Corner-turn banks       (72,64)             rewritten every two blocks    163.84 us
Corner-turn slot        (14,9) per record   rewritten by the release      163.84 us, and
records (block RAM)                         every two blocks, swept while 409.6 us after
                                            the timebase stops            a start
Plane                   (72,64)             read-modify-write every block 81.92 us
Cell sum stores         (30,24)             traffic, each entry is read   1.1 us
(LUT RAM)                                   within 98 cycles
Drain crossing FIFOs    (72,64)             traffic                       one block
Plane drain FIFOs       (72,64)             traffic                       one block
(block RAM)
SRAM integrating buffer (72,64) over two    read-modify-write every short 1.31 ms
                        words               integration
SRAM readout buffer     (72,64) over two    background scrubber, from the 2.94 ms
                        words               last drain of the dump
Register shadow         (72,64) and CRC-32  background scrubber           2.94 ms
Error log lane counts   (72,64)             read and rewritten by the     0.32 us
(block RAM)                                 walk every 16 cycles
Error log held counts   (72,64)             sweep, except while the       6.7 us
(block RAM)                                 framer reads the lane field
SRAM controller held    (72,64) shortened   sweep, except while the       56.2 ms, one
counts (block RAM)      to 34 bits          framer reads out              readout with
                                                                          two passes
SRAMs, while stopped    (72,64)             background scrubber over both 1.80 ms
                                            buffers and the shadow
Triplicated state       three copies        voters, every cycle           one cycle
======================= =================== ============================= ===============

A word of a corner-turn slot without a valid bit, for example the slot of a dead
lane, is never rewritten. A frame-store slot of a dead lane is the same, since
the core side reads a slot only after the lane has rewritten and committed it. It is also never used or counted, so it needs no
scrubbing. A plane word and an integrating-buffer word are rewritten before they
are read again whatever they hold, because the first write of a short
integration or dump replaces them.

The background scrubber of each SRAM takes every frame that no drain, readout
or shadow operation takes while no short integration is landing. In each it
reads one codeword, corrects it and writes it back when a bit was wrong. At
least 487 frames of every block are left to it, so it walks the readout buffer
(17,408 codewords), the shadow and the 64 count codewords in at most 2.94 ms
(36 blocks). It starts on a readout buffer only
after the last drain of its dump, because the last adds of a dump go on for 15
blocks and the drain time after the boundary. For a dump that a timebase
reacquisition ended, the last drain is its closing, at most four blocks after
the reacquisition unless its buffer still holds the ready dump being read out
(see timebase). During the hold that follows, both buffers can be ready, but
after the first few blocks no short integration drains, so the walk takes
both within the 1.80 ms it needs while stopped. While ``RUN`` is clear and the
drain is empty it walks both buffers, and it leaves the integrating buffer as
soon as ``RUN`` is set, 16 blocks before the first drain can arrive. The walk
counts an error only in a word of a channel that holds sums of its buffer's
dump, which is one whose write/add flag is set. Every other word reads as zeros
and belongs to no dump. It may never have been written since configuration,
as in a first dump of a buffer that a reacquisition ended before every channel
had a short integration, so its errors are corrected where they can be and
counted in no status packet. It never meets a read-modify-write of the
same word, and where it meets a readout read of one word the order is free,
since both correct the word and the scrub writes back the same value.
``SCRUB_OFF`` stops it.

Triplication and regions
------------------------

All control state is triplicated with the construct of the unit document. Every
state register is a ``tmr_reg`` of three ``tmr_cell`` copies, each with a voter
of the three outputs. A single upset is masked and the upset copy is repaired on
the next cycle. Untriplicated logic takes an output through one more vote at the
point of use. Each copy computes its next state from its own vote and takes its
own reset, so a transient in next-state logic, or an upset of its
configuration until the supervisor's next reload, reaches one copy only. The
copies are kept through synthesis by ``keep_hierarchy``. A netlist check counts
three copies of every triplicated register and walks the fan-in of every copy,
and fails a copy that reads another copy's state or vote, a single vote of its
own block or a voted reset, or that shares a cell reading the state with
another copy. Logic that reads only the block's inputs may be shared. Giving
every copy its own next-state logic took the image from 68,413 to 80,433 logic
cells (``runs/area_units.md``).

====================== ======== =================== =============================
Block                  Domain   Placement           Contains
====================== ======== =================== =============================
Lane control, left     lane L   left edge, bank 6   lock and realignment state
Lane control, right    lane R   right edge, bank 2  the same
Lane frame stores      lane,    with the lanes      commit and read counts,
                       core                         synchronizers, the lane of
                                                    each store access
Sequencer              core     centre              timebase, dump timing, drain
                                                    control, corner-turn window
Drain FIFOs            core,    centre and the      pointers and synchronizers
                       SRAM     controllers
SRAM controllers       SRAM     SRAM 0 top edge,    write/add flags, scrubbers,
                                SRAM 1 bottom right shadow writes
Register file          control  centre              SPI port, error log counts
Framer                 control  left edge, bank 6   packet sequence
Reset synchronizers    each     with the block they ``reset_sync_tmr``, one chain
                                reset               per copy
====================== ======== =================== =============================

Each domain's reset has three synchronizers, one per copy. Triplicated state
uses its own copy's reset (``rst_n[i]``) and datapath logic uses the voted
reset. One upset in a shared synchronizer would otherwise reset all three copies
at once. In the SRAM domain that would clear every write/add flag and overwrite
up to ten seconds of sums.

Gray-coded FIFO pointers, the frame stores' commit and read counts and their
synchronizer chains are triplicated too. An upset pointer would misplace every
later word by the pointer error, for good, and with valid check bits. The frame
store reads every frame from its slot's first word, and the drain's short
integrations start with a header word that the reader realigns on, so that even
a fault beyond one upset costs at most the frames or words waiting.

Each copy of a block is placed in its own rectangle by nextpnr region
constraints in a pre-place script. The rules:

* A block is the instance at the second level of the hierarchy above its
  copies: a lane group, an SRAM controller, the sequencer's state, the
  register port, a reset synchronizer. A copy's cells are the flip-flops,
  logic cells and LUT RAM of its per-copy instances, and the logic cell that
  feeds one of its flip-flops in the same slice. The per-copy instances are
  the kept modules that a generate block instantiates once per copy: the
  ``tmr_cell`` of every register, the ``reset_sync_chain`` of every reset
  copy, the lane control's next-state modules (``g_copy[i].u_next``), and
  the SRAM controller's table copies and table picks. A kept module found in
  exactly three such copies that is not in this list fails the check, so
  that a new form cannot go unplaced. Next-state logic written inline in a
  ``g_copy`` generate block has no module of its own, is flattened by
  synthesis and is placed as logic of no copy, apart from the logic cell
  that shares a slice with a copy's flip-flop.
* The three rectangles of a block are disjoint and at least four tiles apart,
  and no two rectangles of the design share a tile. Each is a stripe along
  the longer side of where the block's logic lies, about as long as that
  spread, and the three lie side by side. The copies of a register are then
  placed level with each other, so a voter net crosses two gaps of four tiles
  and two stripes instead of two whole rectangles. Each is sized so that its
  copy fills nine tenths of the free slots of its tiles. Where a copy then
  finds no slot for a cell, its block's stripes are made a quarter larger
  and the placement step starts again.
* A copy claims the tiles of its stripe that it needs, and the flip-flops of
  no copy held there move out, since a tile holds one set/reset net. Other
  logic cells, and other flip-flops in the tiles left, share the stripe, and
  the gaps hold logic of no copy.
* A copy's LUT RAM moves into its stripe with its three slices, which change
  places with three slices of plain logic there.
* The placement step (``scripts/place_repair.py``) chooses the rectangles from
  the placement without reset nets and writes them, with every copy's cells,
  to one regions file. The pre-place script reads the constraints from it, and
  a post-placement check (``scripts/check_regions.py``) confirms from it that
  every copy's cell lies in its rectangle.
* Where the packer pairs a copy's voter with another copy's flip-flop, the
  voter goes into that copy's rectangle, and the regions file names the pair.

Clocks
------

All clocks come from the 10 MHz reference. It enters on ball A2, the dedicated
input of the upper-left PLL in bank 0, and reaches the other three PLLs through
general routing into their reference inputs. The edge clocks of a side can be
fed from the PLLs at its two corners, and one PLL output cannot be routed to
the edge clocks of both sides, so each lane side gets its own PLL. All four PLLs
of the device are used. No PLL site is constrained, and the clock and reset
plan below gives the sites that the packer chose in the current build, with
every clock, its PLL output and phase.

Every ratio between domains is rational, but the phases between PLLs are not
fixed, so every crossing is treated as asynchronous. A port on a divided clock
gets that clock at the boundary, so the lane receivers take ``clk_lane`` from
their CLKDIVF together with ``clk_eclk``.

Clock crossings
~~~~~~~~~~~~~~~

nextpnr cannot take false paths or maximum delays, so a script reads the routed
delay of every crossing path and checks it against the bound below. The script
(``scripts/check_crossings.py``, run by ``make crossings``) takes the rows,
bounds and periods from this section and assigns each crossing to a row by the
names of the registers it joins. Its delay is nextpnr's latest arrival at the
destination pin, clock-to-out included. The bound follows from the kind of
crossing:

============== ================================================================
Kind           Rule and bound
============== ================================================================
Gray           Gray-coded pointer or counter into a two-flop synchronizer.
               Delay at most one source period, so the bits of one step arrive
               before the next step.
FIFO data      RAM written in the source domain and read in the destination
               only after a Gray pointer, count or toggle that follows the
               write has crossed. Delay at most one destination period.
Settings       Multi-bit value taken when two successive samples agree
               (``settings_sync``). The source holds a value for at least three
               destination cycles. Delay at most one destination period.
Handshake      Toggle through two flops with a bus held until the toggle is
               answered. Delay at most one destination period for both.
Level          Single bit into two flops. Delay at most one destination
               period, which bounds the latency.
Reset          Asynchronous assertion into ``reset_sync_tmr``. There is no bound, and the
               release is timed inside the destination domain.
Fixed phase    Same frequency from one PLL. Timed by the script against the
               phase set in the SRAM timing budget.
============== ================================================================

The periods are 6.67 ns (lane), 11.11 ns (core), 8.33 ns (SRAM) and 20 ns
(control).

=============== =============== ========================================== ============ ==========
From            To              Signals                                    Kind         Bound, ns
=============== =============== ========================================== ============ ==========
lane L, lane R  core            frame store commit counts (8 per side)     Gray         6.67
lane L, lane R  core            frame store memory                         FIFO data    11.11
lane L, lane R  core            ``locked``                                 Level        11.11
lane L, lane R  control         ``locked``                                 Level        20
lane L, lane R  control         CRC, antenna-number and relock counts      Gray         6.67
control         lane L, lane R  lane enable                                Settings     6.67
core            SRAM            drain FIFO write pointers (2)              Gray         11.11
core            SRAM            drain FIFO storage                         FIFO data    8.33
SRAM            core            drain FIFO read pointers                   Gray         8.33
control         SRAM            readout request toggle and address,        Handshake    8.33
                                response acknowledge
SRAM            control         readout response toggle and sum, request   Handshake    20
                                acknowledge
SRAM            control         ``dump_ready`` toggle                      Handshake    20
SRAM            control         held count store                           FIFO data    20
control         SRAM            readout running, held count write hold-off Level        8.33
control         core            ``RUN``, ``PASSES``, ``TEST``, M, lane     Settings     11.11
                                enable
control         SRAM            ``RUN``, ``SCRUB_OFF``                     Settings     8.33
control         SRAM            shadow record and write strobe             Handshake    8.33
SRAM            control         restore record, done and pass              Handshake    20
core            control         timebase number and state, dump number,    Settings     20
                                lane flags
core            control         dump record at each boundary (window       Handshake    20
                                starts, M, flags, flagged counts)
control         core            readout running, its count set and quiet   Level        11.11
core, SRAM      control         memory error events                        Gray         source
core            control         frame reject and drain loss counts         Gray         source
SRAM            control         ``sram_abort``                             Level        20
core            control         core reset state for ``STATUS``            Level        20
control         every domain    ``SOFT_RESET`` requests                    Reset        none
every domain    every domain    reset of the other side of a FIFO, store   Reset        none
                                or readout crossing
control         lane L, lane R  gearbox reset                              Reset        none
control         SRAM            SRAM soft reset request and control        Level        8.33
                                domain start
PLLs            control         lock outputs                               Level        20
``clk_cap0/1``  SRAM            SRAM read data                             Fixed phase  7.5
pins            control         SPI lines, oversampled                     Level        none
``clk_eclk``    lane            IDDRX2F gearing                            primitive    none
=============== =============== ========================================== ============ ==========

``clk_fwd`` drives only the ODDRX1F of the dump clock, whose data inputs are
constant, so it has no crossing.

The held count store of each SRAM controller is written in the SRAM domain and
read by the framer. A landing writes its words before the ``dump_ready`` toggle
changes. The sweep's repairs and the scrubber's refreshes of the store wait
while the readout level is high at the controller's synchronizer, so that no
write lands beside a read that the framer uses. The level leaves a register in
the control domain (``record_reading``), because the framer's ``sending`` is
decoded from its voted phase and can glitch low when a packet's end symbol is
followed by the next start symbol. After the framer's level rises, the last
write can land 53.3 ns later: one control cycle for the register, 8.33 ns of
routing under the bound, two SRAM cycles of synchronizer and one more for a
refresh that was registered ahead. The first word that the framer uses is read
at the third control edge, 60 ns after the rise, which leaves 6.7 ns.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously through its ``reset_sync_tmr``. At configuration every domain is
held in reset until its PLL locks. Afterwards a domain can be reset alone by
writing its bit of ``SOFT_RESET``, which holds that reset for 32 control cycles
(0.64 us). ``STATUS`` shows it until the domain has left reset. A soft reset of a lane side also restarts
that side's edge clock, so its lanes are back about 1.7 us after the write. The register file is not in any of these
domains and keeps its values.

The eight clocks take half of the device's sixteen global lines, and the
other eight carry the eight asynchronous reset nets with the most flip-flops.
The flow puts a DCCA in front of each (``scripts/reset_globals.py``). In the
current build these are the three copies of the core reset, its held copy 0
and one chain of its synchronizer, the reset of one lane core on each side and
one copy of a right lane's control reset, 4,878 of the 10,313 flip-flops with
an asynchronous reset. Each of them reaches hundreds of slices across the
device, and in the general routing they cost the router most where it is
already congested (``runs/pnr_congestion.md``).

After configuration the SRAM domain is released only after the control domain
has left reset for the first time, so the restore's reads of the register
shadow, which come about 0.3 us after the SRAM release, are counted by a
running error log whichever PLL locks first. Later resets of either domain act
alone.

The core reset is released 128 core cycles (1.4 us) after its cause ends,
while the other domains release after two cycles. The control registers of
the cross-multiply cells and of the broadcast tree have no reset, because
they only delay the lead and the read tokens that the broadcast root and the
rows hold idle in reset, and a reset net to 4,000 flip-flops spread over the
array costs routing and placement that the device does not have to spare. The
longest of these delays is the read chain along a row, three stages a cell,
so 112 idle cycles (``FLUSH_CYCLES`` in ``array_pkg``) clear them from any
state, and the long release gives those cycles with the clock running even
after a loss of lock. Every lead restarts a quarter row's slot phase, so an
upset phase or lead bit spoils only the channel it falls in. Each read token
of the read chain carries a check bit, and a cell ignores a token whose check
fails, so an upset that turns an idle stage into a token is dropped, and one
that changes a real token spoils that channel's sums of the row without any
memory-error count.

Two rules hold for every reset. No port accepts a transfer while the logic
behind it is in reset. For the SPI port this covers the whole transfer, since
a transfer whose ``spi_cs_n`` fell in the reset is ignored to its end, as the
interface document states. A FIFO between two domains is emptied on both sides when
either side is reset, and both sides are held until both have left reset, so the
other domain sees an empty FIFO rather than stale pointers. A lane frame store
follows the same rule with one difference: a reset of the lane side alone lets
the core side finish reading a frame it has begun, since the frame is whole in
the block RAM, so the corner turn never gets a frame cut short.

The readout crossings of the two SRAM controllers run in the control clock but
belong to the dump link, because the framer is their only user. Their control
side is reset with the framer, and both sides are held while the link or the
SRAM domain is in reset, so no answer of an abandoned dump reaches the next
one. The same holds for the framer's view of an SRAM reset (``sram_abort``).
The register shadow's write strobe crosses beside the readout. No register
write can meet a soft reset, because the write that requests a reset and the
next write are at least one 40-bit transfer apart (8 us at 5 MHz), and no soft
reset lasts 2 us.

=========== =================================== ==================================================
Reset       Restarts                            Effect
=========== =================================== ==================================================
Left lanes  lanes 0 to 7 with their lock state, Lanes 0 to 7 lose lock and relock, one relock
            and their stores                    each. Their frames are missing meanwhile and
                                                flagged, 128 samples each. The timebase, the dumps
                                                and the other lanes are unchanged.
Right lanes lanes 8 to 15 and their stores      The same for lanes 8 to 15.
Core        corner turn, timebase, sequencer,   The timebase is acquired again. The dump being
            array, plane, drain, and the lane   integrated, and the dump before it if its last
            stores and drain FIFOs              channels had not yet been drained, are abandoned
                                                and never sent. Dump numbers restart at 0 and the
                                                first dump is partial. A readout already running
                                                goes on until its buffer is written again. The
                                                lanes stay locked.
SRAM        both controllers with their flags,  The SRAMs are deselected and ``dq`` is released
            summed counts and scrubbers, the    on ``clk_sram`` edges, once the codeword whose
            drain FIFOs and the readout         command is on the pins has both halves and, for a
            crossings                           write, its data. The dump being read out is
                                                abandoned. Its packet in progress is sent with a
                                                complemented CRC, and its remaining packets and
                                                status packet are not sent. The dump being
                                                integrated loses what it has landed, and every
                                                channel restarts with its next short integration.
                                                After the reset the controller discards words
                                                until the next header, so a short integration
                                                whose drain the reset interrupts is dropped
                                                whole. Neither the summed nor the lost count
                                                includes what the reset removed, unless the
                                                drain's deadline passed before the FIFO was back
                                                and it sent a lost header. The dump is flagged
                                                partial. A reset after a boundary, while the dump
                                                that ended there still lands its last channels or
                                                copies its counts, empties the channels of that
                                                dump that had landed, and the dump is sent once,
                                                flagged partial, when its last channels land. A
                                                channel whose end of that dump the reset removes,
                                                by cutting off its last short integration or by
                                                taking its header out of the FIFO, has ended the
                                                dump, at the latest when its header that opens the
                                                next dump arrives. The next dump in the same
                                                buffer lands only when all its channels have
                                                ended. The SRAM contents and the shadow are kept.
Control     SPI port, error log, status logic   The SPI port ignores transfers and ``spi_miso``
                                                stays high-impedance. The error counts restart at
                                                zero, the interrupt pin falls, and
                                                ``TIMEBASE_LO`` and ``DUMP_NUMBER`` read zero
                                                until the next block.
                                                Settings, lane lock, dumps and the dump being sent
                                                go on unchanged.
Dump link   framer, serializer and the readout  ``dump_data`` is held low and then restarts with
            crossings of both SRAM controllers  K28.5, so a packet in progress is cut off and
                                                discarded by the receiver. The rest of the dump
                                                being sent is abandoned, and a read in flight is
                                                dropped. The next dump to land is sent in full,
                                                also if it lands during the reset, and a dump that
                                                landed before the reset is not sent again.
=========== =================================== ==================================================

``LANE_COUNT`` counts from the configuration. The counters live in the lane
receivers and in the core domain, and no reset restarts them, so that the
error log, which takes the change of each count, never mistakes a restart for
events.
``ERROR`` is part of the register file. Two resets at once each act as they
would alone.

Each reset is tested alone, in mid-traffic, and with an access in the first
cycle after it ends. The access for each domain is:

=========== ==================================================================
Reset       Access in the first cycle after release
=========== ==================================================================
Left lanes  a frame whose start symbol arrives, accepted once the lane relocks
Right lanes the same on the right
Core        a lane store word offered to the corner turn
SRAM        a drain word and a readout request waiting in their FIFOs
Control     ``spi_cs_n`` falling for a write, which must take effect
Dump link   a dump becoming ready, which must be sent in full
=========== ==================================================================

Clock and reset plan
--------------------

The clocks and resets of the sections above, in one place. The PLL sites and
the edge clock lines are those that the packer chose in the current build. The
eight clocks on global lines take the line that the global router gives them,
and the flow fixes none.

============== ==================== ======= ============== ================= ==========================================
Clock          Source               MHz     Phase          Line              Drives
============== ==================== ======= ============== ================= ==========================================
``clk_eclk_l`` lane left PLL        300     reference      bank 6 ECLK0,     IDDRX2F and CLKDIVF of lanes 0 to 7
               (upper left), CLKOP                         ECLKSYNCB
               through ECLKSYNCB
``clk_eclk_r`` lane right PLL       300     reference      bank 2 ECLK0,     IDDRX2F and CLKDIVF of lanes 8 to 15
               (upper right), CLKOP                        ECLKSYNCB
               through ECLKSYNCB
``clk_lane_l`` CLKDIVF of           150     that of its    global            lane domain L: lanes 0 to 7, their frame
               ``clk_eclk_l``               edge clock                       paths and the write side of their stores
``clk_lane_r`` CLKDIVF of           150     that of its    global            lane domain R: the same for lanes 8 to 15
               ``clk_eclk_r``               edge clock
``clk_core``   core PLL (lower      90      reference      global            core domain: corner turn, timebase,
               right), CLKOP                                                 sequencer, array, plane, drain, read side
                                                                             of the lane stores, write side of the
                                                                             drain FIFOs
``clk_sram``   SRAM PLL (lower      120     reference      global            SRAM domain: both controllers, scrubbers,
               left), CLKOP                                                  I/O registers and forwarded SRAM clocks,
                                                                             read side of the drain FIFOs
``clk_cap0``   SRAM PLL, CLKOS      120     0.21 ns after  global            read capture flip-flops of SRAM 0
                                            ``clk_sram``
``clk_cap1``   SRAM PLL, CLKOS2     120     0.21 ns after  global            read capture flip-flops of SRAM 1
                                            ``clk_sram``
``clk_ctrl``   lane left PLL,       50      reference      global            control and link domains: SPI port,
               CLKOS                                                         register file, error log, framer, dump
                                                                             data ODDRX1F, reset stretchers and edge
                                                                             clock start
``clk_fwd``    lane left PLL,       50      90 degrees     global            the ODDRX1F of ``dump_clk`` only
               CLKOS2                       (5 ns) after
                                            ``clk_ctrl``
============== ==================== ======= ============== ================= ==========================================

All four PLLs take the 10 MHz reference with no input divider. The lane PLLs
and the SRAM PLL run their VCOs at 600 MHz and the core PLL at 720 MHz. Phase
is counted in VCO cycles from the output's own zero (``CPHASE`` one less than
the divider), so the capture clocks sit one eighth of a VCO cycle late
(``CAPTURE_PHASE`` 1) and ``clk_fwd`` three VCO cycles late. The LPF gives
every clock its frequency, and CI checks with ``scripts/check_pins.py`` that the
LPF, this table and the PLL settings of the RTL agree.

Every domain reset is a ``reset_sync_tmr`` of three chains, one for each copy
of the triplicated state, with a voted output for the datapath. Each is
asserted asynchronously while its cause lasts and released synchronously. The
SRAM domain is the exception for its soft reset and its wait for the control
domain. Both reach its chains through a synchronizer on ``clk_sram``
(``u_sram_hold``), so its reset is asserted just after a ``clk_sram`` edge and
the SRAM pins change only on those edges. An unlock of the SRAM PLL still
asserts it at once.

=========== ============================= ===================== ================================ ==============================
Reset       Asserted while                Synchronizer          Clears                           Released
=========== ============================= ===================== ================================ ==============================
Platform    lane left PLL unlocked        ``u_rst_platform``,   lock flag synchronizers, soft    2 control cycles after the
                                          ``clk_ctrl``, 2       reset stretchers, edge clock     lane left PLL locks
                                          stages                starts
Lane L      lane left PLL unlocked, or    ``u_rst_lane_l``,     lanes 0 to 7 with their lock     after the edge clock start
            edge clock start of the left  ``clk_lane_l``, 2     state and the write side of      (three steps of 17 control
            side not done                 stages                their stores                     cycles, 1.02 us), then 2 lane
                                                                                                 cycles
Lane R      lane right PLL unlocked, or   ``u_rst_lane_r``,     lanes 8 to 15, the same          the same, once both lane PLLs
            edge clock start of the       ``clk_lane_r``, 2                                      are locked
            right side not done           stages
Gearing L,  edge clock start in its       none, from the        CLKDIVF and IDDRX2F of the side  after 17 control cycles of the
Gearing R   first step                    control domain                                         start, with the edge clock
                                                                                                 stopped
Core        core PLL unlocked, or         ``u_rst_core``,       corner turn, timebase,           128 core cycles (1.42 us)
            ``SOFT_RESET`` bit 0 pending  ``clk_core``, 128     sequencer, array, plane, drain,  after the cause ends
                                          stages                read side of the lane stores,
                                                                write side of the drain FIFOs
SRAM        SRAM PLL unlocked,            ``u_sram_hold`` and   both controllers with their      4 SRAM cycles after the cause
            ``SOFT_RESET`` bit 1 pending  ``u_rst_sram``,       flags, counts and scrubbers,     ends, at configuration not
            (from 2 SRAM cycles after     ``clk_sram``, 2 + 2   read side of the drain FIFOs,    before the control domain's
            the request), or after        stages                SRAM side of the readout         first release
            configuration the control
            domain not yet released
Control     lane left PLL unlocked, or    ``u_rst_ctrl``,       SPI port, error log, status      2 control cycles after the
            ``SOFT_RESET`` bit 4 pending  ``clk_ctrl``, 2       logic, never the register file   cause ends
                                          stages
Dump link   lane left PLL unlocked, or    ``u_rst_link``,       framer, serializer, control      2 control cycles after the
            ``SOFT_RESET`` bit 5 pending  ``clk_ctrl``, 2       side of the readout crossings    cause ends
                                          stages
=========== ============================= ===================== ================================ ==============================

A soft reset bit is held pending for 32 control cycles (0.64 us) after the
write. Bits 2 and 3 restart their side's edge clock start instead, so a lane
side leaves reset about 1.7 us after the write. At configuration the release
order follows the order in which the PLLs lock, which is not fixed. The
platform, control and link resets release 2 control cycles after the lane left
PLL locks, the lane sides about 1.1 us after their PLLs and the core 1.42 us
after its PLL. The SRAM domain is released 4 SRAM cycles after its own PLL
locks or after the control domain's first release, whichever comes later, so
the restore's shadow reads are always counted by a running error log. No other
rule of the design needs one domain out of reset before another, and later
resets of each domain act alone.

External timing
---------------

Every external interface has a budget here. Figures marked (assumed) are not
yet measured or confirmed by a data sheet. Device figures are to be replaced by
those of the nextpnr timing report of the I/O paths, and board and part figures
by the board's.

Reference input
~~~~~~~~~~~~~~~

The 10 MHz reference enters on ball A2 as LVCMOS33 and feeds all four PLLs with
no input divider, so every phase detector runs at 10 MHz and uses the rising
edges only.

============================== =================== ===========================
Figure                         Value               Source
============================== =================== ===========================
PLL input range                8 to 400 MHz        Trellis PLL calculator
                                                   (``ecppll``)
VCO range                      400 to 800 MHz      (assumed) device
Reference frequency            10 MHz +-100 ppm    (assumed) payload
Duty cycle                     40 to 60%           (assumed) payload
Period jitter                  0.5 ns peak to peak (assumed) payload
PLL output jitter              0.1 ns peak to peak (assumed) device
PLL lock time                  under 10 ms         (assumed) device
============================== =================== ===========================

The feedback dividers of 30, 9 and 12 put the VCOs at 600, 720 and 600 MHz, and
100 ppm moves them by less than 0.1 MHz, so the VCOs stay 80 MHz or more
inside their range. Every rate of the design and of the receivers comes from
the same reference, so an error in its frequency changes no margin counted in
cycles, only the dump length in seconds. A duty cycle of 40% still gives high
and low times of 40 ns, far above what the input buffer needs. Jitter and
wander slow enough for the PLLs to follow reach our clocks and the receivers'
alike, and the lane trackers take what is left. Faster jitter is filtered by
the PLLs, and their output jitter (0.1 ns) is the figure that the SRAM, dump
link and lane budgets take. The lock time is part of the 60 ms that the reload
budget allows for configuration and lock. A reference that stops unlocks the
PLLs, and every domain is then held in reset until they lock again.

Lanes
~~~~~

A lane has no fixed sampling instant. Each lane's tracker steps its own DELAYF
until the data sample lies in the middle of the eye, so the skew of the board,
of the harness and of the edge clock across the bank only sets the tap at which
each lane settles. The budget therefore shows that the tracker's range and
speed follow the drift, and that the eye is wide enough for the largest offset
of the sample from its centre.

============================== =================== ===========================
Figure                         Value               Source
============================== =================== ===========================
Bit period                     3.33 ns             300 Mb/s
Sample spacing                 1.67 ns             IDDRX2F, two samples a bit
DELAYF taps                    0 to 127            Trellis database
Tap step                       25 ps               (assumed) device
Recentre                       at tap 116 or 12,   lane control
                               reload to 64
Edge clock skew across a bank  0.2 ns              (assumed) device
Edge clock jitter              0.1 ns peak to peak (assumed) device
Sampler setup and hold         0.3 ns in all       (assumed) device
Phase drift of a lane          1 ns/s              (assumed) receivers and
                                                   harness
Eye at the pad                 2.0 ns (0.6 bit)    (assumed) receivers and
                                                   harness
============================== =================== ===========================

*Range.* A recentre reloads the DELAYF to its centre and swaps the data and edge
samples, so the sample returns to the same place in the bit while the tap
returns to mid-range. The tap therefore never runs out, however far the phase
drifts. The range only has to exceed one sample spacing, which 127 taps do for
any step above 13 ps. At 25 ps it is 3.18 ns, 0.95 of a bit.

*Drift.* Once the tap reaches 116 or 12, the recentre waits for the next gap
between frames, on a healthy lane at most one spectrum (5.12 us) away. The 11
taps (275 ps) left to the end of the range thus cover a drift of 53 ps/us, or
53 ppm. The tracker steps once for eight net votes, at most two votes a lane
clock, and restarts its sum in the three lane clocks after a step. 8b/10b has a
transition at least every five bits, one vote every 2.5 lane clocks, so a step
takes 7 to 23 lane clocks and the tracker follows 163 to 536 ps/us. The margin
to the range end is the tighter limit, and at 53 ps/us it is still 50,000 times
the assumed drift. In simulation the lane receiver ran 50 ppm off frequency
without losing a frame.

*Eye.* The sample leaves the eye's centre by the sum of these offsets.

=================================== ========== ==================================
Cause                               Offset     Derivation
=================================== ========== ==================================
Tracker hunting                     25 ps      one tap either way
Recentre                            0.37 ns    52 taps (1.30 ns) reloaded against a
                                               sample spacing of 66.7 taps (1.67 ns)
Edge clock jitter                   0.05 ns    half of 0.1 ns peak to peak
Drift between steps                 under 1 ps 1 ns/s over 23 lane clocks
=================================== ========== ==================================

The recentre offset lasts until the tracker has taken the 15 taps back, 0.7 to
2.3 us, so a frame may begin before it is gone. The sample may thus lie 0.45 ns
from the centre, and with the sampler's 0.3 ns the eye at the pad must be at
least 2 x 0.45 + 0.3 = 1.2 ns, 0.36 of a bit. The assumed 2.0 ns leaves 0.8 ns.
The tap step matters most here. At 20 ps the reload moves the sample 1.04 ns,
0.63 ns short of a sample spacing, and the eye must be 1.7 ns. At 30 ps it moves
1.56 ns and the eye must be 0.7 ns.

*Skew.* Skew between lanes moves each lane's frames in time. Up to 929 core
cycles (10.3 us) either way from the centre of the lanes is accepted by the
corner turn (see acceptance window). Within a bit, the edge clock's skew across
a bank and the board's skew between lanes are absorbed in each lane's tap. Skew
within a pair is not, and belongs to the eye at the pad. The IDDRX2F needs its
lane clock in phase with the edge clock, which the CLKDIVF gives when the
side's edge clock is started by the sequence of the clock and reset plan.

SRAM
~~~~

Address, control, write data and the data pins' enables leave from output
registers in the I/O cells on ``clk_sram``, one enable register for each data
pad. The SRAM clock is forwarded through an ODDRX1F inverted, so its rising
edge comes half a cycle (4.17 ns) after the outputs change. An I/O cell has a
single clock, and the data pads' cells take ``clk_sram``, so the read capture
flip-flops sit in the logic tiles instead. The placer does not time the path
from the pad, so each capture flip-flop is kept within 3 tiles of its pad by
``scripts/capture_regions.py`` in the SRAM pads run below. In the full image
the repair step of the placement puts each capture on the slot within 4
tiles whose shortest route, from a table of nextpnr's own delays
(``scripts/capture_delays.py``), is lowest within 0.72 to 0.90 ns, or within
0.72 to 1.10 ns where captures, carry chains and triplicated copies leave no
free slot in the first window. The margin up to 1.3 ns is kept for the
router's detours, which the table does not bound.

================================== ============= ==============================
Figure                             Value         Source
================================== ============= ==============================
Output register to pad             I/O cell, no  nextpnr, SRAM 0 routed alone
                                   route
Clock to pad, outputs and clock    3.0 to 4.5 ns (assumed) device
Skew between pads of one port      0.5 ns        (assumed) device
Board trace, each way              0.3 to 0.8 ns (assumed) board
SRAM setup and hold                1.5, 0.5 ns   (assumed) part
SRAM clock to output               1.5 to 3.5 ns (assumed) part
Pad to capture flop                0.7 to 1.3 ns nextpnr, SRAM 0 routed alone:
                                                 0.78 to 1.26 ns
Capture flop setup and hold        0.2 ns each   (assumed) device
Skew of capture and SRAM clocks    0.2 ns        (assumed) device
================================== ============= ==============================

nextpnr does not time the path from an I/O cell's register through the
output buffer, so the clock to pad figure stays assumed. ``make sram-pads``
places and routes SRAM controller 0 alone on its pins of the pin plan and
checks every pin with ``scripts/check_sram_pads.py``: each output and enable
must leave from a register in its pad's I/O cell, the forwarded clock from the
ODDRX1F there, and each data pad must reach its capture flip-flop within the
pad to capture range above. ``make sram-pads-routed`` runs the same check on
the routed image.

For writes the outputs and the forwarded clock leave the same bank through the
same kind of register, so they move together, and only the pad skew (0.5 ns)
and the difference of the board traces (0.5 ns) separate them. The SRAM thus
sees each output at least 4.17 - 1.0 = 3.17 ns on either side of its clock
edge, which leaves 1.67 ns over its setup and 2.67 ns over its hold.

For reads the data of one SRAM clock edge reach the capture flop between 9.97
ns (4.17 + 3.0 + 0.6 + 1.5 + 0.7) and 15.07 ns (4.17 + 4.5 + 1.6 + 3.5 + 1.3)
after the ``clk_sram`` edge that launched the SRAM clock. They stay until the
next edge's earliest change at 18.30 ns, an eye of 3.23 ns with its centre at
16.69 ns, 0.02 ns after a ``clk_sram`` edge. The PLL sets phases in eighths of
a VCO period (0.21 ns), and ``CAPTURE_PHASE`` 1 puts the capture edge at 16.88
ns. That is 1.81 ns after the latest data and 1.42 ns before the earliest
change, so 1.4 ns and 1.0 ns remain once the flop's setup and hold and the
clock skew are taken off. The captured data then cross to ``clk_sram`` with
8.13 ns to go (8.33 - 0.21), bounded at 7.5 ns. Each SRAM has its own capture
clock, so that its phase can follow its board delays.

Dump link
~~~~~~~~~

Data and clock both leave through ODDRX1F in bank 6. The data bits last 10 ns
and ``clk_fwd`` puts each clock edge 5 ns after a data change. The receiver
samples on both edges.

================================== ============= ==============================
Figure                             Value         Source
================================== ============= ==============================
Output skew of the two pads        0.3 ns        (assumed) device
Phase error of ``clk_fwd``         0.2 ns        (assumed) device
Duty cycle error of ``dump_clk``   0.2 ns        (assumed) device
Board skew of the two pairs        0.2 ns        (assumed) board
Receiver setup and hold            1.0 ns each   (assumed) receiver
================================== ============= ==============================

Each clock edge is thus at least 5 - 0.9 = 4.1 ns from the nearest data change,
and the receiver keeps 3.1 ns on either side.

SPI port
~~~~~~~~

The port samples ``spi_sclk``, ``spi_mosi`` and ``spi_cs_n`` with the 50 MHz
control clock through the same two flip-flops each, and acts on an edge of
``spi_sclk`` 40 to 60 ns after it.

================================== ============= ==============================
Figure                             Value         Source
================================== ============= ==============================
``spi_sclk``                       5 MHz at most interface document
Master output delay                20 ns         (assumed) on-board computer
Board skew of the lines            5 ns          (assumed) board
Port output delay, ``spi_miso``    10 ns         (assumed) device
Master input setup                 10 ns         (assumed) on-board computer
================================== ============= ==============================

``spi_mosi`` is taken at the same control clock edge that first sees
``spi_sclk`` high, within 40 ns of the rising edge even when the first sample
of the edge is lost to metastability. The master changes ``spi_mosi`` after
each falling edge, within its output delay, so it is stable from 80 ns before
the rising edge to 100 ns after it. After the board skew 75 ns remain before
the sample and 55 ns after it. ``spi_miso`` changes 40 to
60 ns after a falling edge plus the output delay, 70 ns at most, and the
master's next rising edge comes 100 ns after the falling edge. That leaves 30
ns less the board delay, 15 ns over the master's setup. A half period of
``spi_sclk`` must stay above 60 ns plus these delays, which is what sets the
5 MHz limit.

Pins and banks
--------------

The 554-ball package bonds 259 user I/O, 72 on the top banks (0 with 32 and 1
with 40), 27 on the bottom (4 with 14 and 8 with 13, the configuration bank),
80 on the right (2 with 32 and 3 with 48) and 80 on the left (6 with 48 and 7
with 32). An SRAM port needs 58 pins (36 data, 17 address, clock and four
controls).

The requirements put the SRAMs on the top and bottom banks. An SRAM does not fit
the 27 bottom balls, of which only the 14 of bank 4 are free, so the package
decides. SRAM 0 takes the top banks. SRAM 1 takes all 48 balls of bank 3, the
lower right bank, and 10 of the 14 of bank 4, both at 3.3 V, which places it at
the bottom-right corner. The right harness then uses bank 2 alone.

=============== ========== ============================================== ====
Bank            VCCIO      Use                                            Pins
=============== ========== ============================================== ====
0, 1, top       3.3 V      SRAM 0, SPI, 10 MHz reference on ball A2,      67
                           status
2, right upper  2.5 V      antennas 8 to 15, LVDS inputs on all 8 of its  16
                           A/B pairs
3, right lower  3.3 V      SRAM 1                                         48
4, bottom       3.3 V      SRAM 1                                         10
6, left lower   2.5 V      antennas 0 to 7, and the dump data and dump    20
                           clock on true LVDS outputs, on 10 of its 12
                           A/B pairs
7, left upper   2.5 V      spare                                          0
8, bottom       supervisor configuration only                             0
=============== ========== ============================================== ====

That uses 161 of the 259 balls, against the requirements' estimate of about
180. The pin of every port and its I/O standard are in the pin table of the
interface document, generated from the Trellis database for the package.

Floorplan
---------

The die is 127 tile columns by 96 tile rows. Multipliers sit in tile rows 10,
34 and 58, 52 to a row, and block RAMs in tile rows 22, 46, 70 and 82, 52 to a
row.

.. figure:: floorplan.png
   :alt: Floorplan of the LFE5U-85F with the bound rows, the pads and the PLLs

   The rows of multipliers and block RAMs that the pre-place script
   (``scripts/floorplan.py``) gives the array, the corner turn and the plane,
   the pads of each interface from the LPF, and the PLLs with the clocks they
   make. Row 82 and the logic are left to the placer. The picture is generated
   by ``scripts/floorplan_picture.py`` from the pre-place script's rules, the
   LPF and the Trellis database, so it follows any change of them.

================ =================================================================
Unit             Placement
================ =================================================================
Array            32 cells in each multiplier row, array row 0 in tile row 10, 1 in
                 34 and 2 in 58, each cell's logic beside its multiplier and each
                 quarter's operand node beside its four cells
Corner turn      48 block RAMs in tile row 46 at the centre, so the broadcast tree
                 runs 12 rows to array rows 1 and 2 and 36 to row 0, with a
                 register stage at most every 12 rows
Plane            rows 0 and 1 in tile row 22 (48 block RAMs), row 2 in tile row 70
                 (24), the drain lanes' FIFOs (4) beside the SRAM controllers
Lane receivers   at their banks, left lower and right upper edges
SRAM 0           controller along the top edge
SRAM 1           controller at the bottom-right corner, block RAMs in tile row 82
Framer, link     left edge by bank 6
Control          centre, around the corner turn
================ =================================================================

The block RAM count is 8 for the lane frame stores, 48 for the corner turn (32
banks and 16 for the slot records), 76 for the plane (72 and the drain lanes'
FIFOs), 2 for the sequencer, one for the counts of each SRAM controller and 4
for the error log's lane and held counts, 140 of 208 in the synthesized
netlist. The plane's 72 is four more than the requirements' estimate of 68,
because the unused slots are stored (see plane and drain).

Where figures disagree
----------------------

Where two figures disagreed, this specification holds as follows.

* SRAM 1 placement: the package's 27 bottom balls hold against the requirements'
  SRAMs at top and bottom (see pins and banks).
* Acceptance window: a rule that frees whole halves at the end of a read gives
  1672.6 cycles, too few for 900 cycles of skew each way. The slot rule holds,
  with 1858.6 cycles.
* The plane stores 288 words per channel, as the unit document gives, so it
  takes 72 block RAMs rather than 68.
