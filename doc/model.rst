Reference model
===============

The reference model in ``model/xcorr_model`` gives, byte for byte, every packet
the image sends on the dump link for a scenario: the lane frames the antennas
send, the register writes, resets and reloads, and the number of dumps to run.
It is written from the interface document, the unit document and the
specification, never from the RTL. The top-level testbench reads the same
scenario file, drives the lanes and the SPI port from it, records each packet
it receives and hands the list to ``check.py``.

The model works on blocks and short integrations, not on clock cycles. Where a
result would depend on timing that the documents leave to the design, the
model refuses the scenario with a ``ScenarioError`` instead of guessing, so
every packet it predicts is exact.

Use
---

======================================= =======================================================
Command                                 Result
======================================= =======================================================
``model/xcorr_model/check.py S R``      Compares the received packets in file ``R`` with the
                                        model for scenario ``S``. Exit 0 when every packet
                                        matches, 1 on a differing, missing, extra or
                                        unparsable packet, 2 when the scenario cannot be
                                        modelled.
``model/xcorr_model/expect.py S``       Writes the expected packets, given
``--start-block B``                     the start block of each epoch.
``model/xcorr_model/frames.py S L F N`` Prints the frames of lane ``L`` for spectra ``F`` to
                                        ``F + N - 1``, bytes 0 to 139 in hex, or ``none``.
``make model-test``                     Runs ``tests/model`` (part of ``make ci``).
======================================= =======================================================

A received file holds one packet a line: every byte between K27.7 and K29.7
(header, body, trailer and CRC) in hex, with or without spaces, in arrival
order. The checker prints the fields that differ for the first four differing
packets (``--show`` changes this), a summary, and ``PASS`` or ``FAIL``. With
``--allow-corrected`` it accepts any corrected-word counts in the status packets
and channel trailers and prints their totals, for the fault campaign on
protected state. With ``--allow-link-errors`` a packet that fails its own CRC
is accepted when the copy of the other pass arrives intact, as a receiver of
the link would take it. With ``--packets N`` it compares only the first ``N``
packets, for a run stopped early. ``--reacquired N`` stands for a timebase
reacquisition in block ``B(1) + N`` of the first epoch. The model does not
follow it, but it leaves out of the dumps every short integration that would
end after that block, so that dump 0 is exact when the reacquisition comes
before it has landed. Only the dumps before the reacquisition are then
compared.

Start block
~~~~~~~~~~~

When the timebase starts, after configuration, a core reset or a reload, the
first block the array reads depends on lock times in the hardware. It is the
one value the checker takes from the design. Dump 0 of every start (an epoch)
gives it: its channel packets carry ``16 * S`` as the start spectrum, and the
checker reads it from the first channel packet of dump 0, pass 0, channel 0 of
each epoch. Every other field is computed. The model checks that the value fits
the scenario: it must lie after the first frame and after the reset, and give
one outcome of the timebase vote.

The only other freedom the checker allows is where a reset cuts a readout
(below).

Scenario files
--------------

A scenario is a text file with one statement a line. Numbers are decimal
integers. A line starting with ``#`` is a comment, and blank lines are
skipped, so a testbench can read each line with ``$fgets`` and split it with
``$sscanf``.

=================================== ==========================================================
Statement                           Meaning
=================================== ==========================================================
``seed N``                          Seed of the lane sample generator, 0 to 2^32 - 1 (1 when
                                    absent)
``start N``                         True spectrum number of the first frame every lane sends
``dumps N``                         Number of dumps sent over the whole run, a dump cut
                                    by a reset included
``skew L NS``                       Lane ``L`` delayed by ``NS`` nanoseconds
``drift L PS US``                   Lane ``L`` phase wander, triangular, peak ``PS``
                                    picoseconds, period ``US`` microseconds
``pattern L X Y``                   Lane ``L`` sends sample byte ``X`` for every X sample and
                                    ``Y`` for every Y sample in place of the generator
``reg A V``                         Register write before the timebase starts (in file order)
``write N A V``                     Register write during the read of the block holding
                                    timebase spectrum ``N``
``reload N G``                      Configuration reload during that block, ``G`` 1 with a
                                    good register shadow, 0 with both copies corrupted:
                                    SRAM 0's with its CRC inverted, SRAM 1's with data bits
                                    1 and 0 of both codewords inverted
``event L N KIND [ARG...]``         Lane event on the frame of true spectrum ``N``
=================================== ==========================================================

Resets are writes of ``SOFT_RESET`` (address 5) with ``write``. Lane events are
keyed by true spectrum number, the count a healthy lane sends at that time.
Writes and reloads are keyed by the timebase, so a testbench polls
``TIMEBASE_LO`` until it shows the block and then makes the write, early in that
block. Both numberings agree unless a renumbered group wins the timebase vote.

================ ============== ===============================================
Kind             Arguments      Frame sent
================ ============== ===============================================
``lost``                        None, K28.5 for the whole period
``crc``                         CRC byte 136 with bit 0 inverted
``header``       bit (0 to 63)  Bit ``b % 8`` of frame byte ``b / 8`` inverted after
                                the CRC is computed
``antenna``      number         Antenna field set to the number, CRC good
``invalid``                     Status bit 0 set, CRC good
``clamp``        byte, nibble   Payload byte (0 to 127) with its real (1) or
                                imaginary (0) part set to -8 before the CRC
``down``         until          No frames from ``N`` to ``until - 1``. The line is
                                held low until 64 spectra before ``until`` and
                                then carries K28.5 only. At least 128 spectra.
``renumber``     value          From ``N`` on the lane sends ``value + (n - N)``
                                as the number of true spectrum ``n``
================ ============== ===============================================

Each spectrum period a lane sends K27.7, the 140 frame bytes and K28.5 for the
rest of the period, 141 symbols in 153.6 as the interface gives. A down interval
must end at least 64 spectra (0.33 ms) of clean idles after the line comes back,
which covers the 0.25 ms in which the specification requires a lane to lock.

Lane samples
~~~~~~~~~~~~

The payload of the frame of lane ``a`` at true spectrum ``n`` comes from a
xorshift generator seeded from the scenario seed, the lane and the spectrum, so
any frame can be made on its own. With all arithmetic modulo 2^32::

    fmix32(h):  h ^= h >> 16; h *= 0x85EBCA6B; h ^= h >> 13; h *= 0xC2B2AE35; h ^= h >> 16
    state = fmix32(fmix32(n mod 2^32) ^ (a * 0x9E3779B9) ^ seed), and 1 if that is 0
    for w in 0 to 31:
        state ^= state << 13; state ^= state >> 17; state ^= state << 5
        payload bytes 4w to 4w + 3 = state, least significant byte first

Payload byte ``2c`` is the X sample and ``2c + 1`` the Y sample of channel
``c``. About one part in sixteen is -8, so random frames exercise the clamp
and the flagged counts all the time.

============ ==== ========= ========== ============ ============ ============
Seed         Lane Spectrum  State      Word 0       Word 1       Word 31
============ ==== ========= ========== ============ ============ ============
1            0    0         0x514E28B7 0x1F48D1FB   0xAB81DB40   0x495DE6B0
1            5    1000      0x481343A4 0x2C9DA177   0x8ED2A8EE   0xAB8FAD08
0x12345678   15   1000000   0x4008BC55 0xA7C4C514   0xD3AD0E47   0x1E89C484
0            0    0         0x00000001 0x00042021   0x04080601   0xCB682814
============ ==== ========= ========== ============ ============ ============

So the first payload bytes of seed 1, lane 0, spectrum 0 are 0xFB, 0xD1, 0x48
and 0x1F.

How the packets are formed
--------------------------

Timebase and acceptance
~~~~~~~~~~~~~~~~~~~~~~~

The model runs the vote of the specification at each start. A lane's arrival
offset is its skew in core cycles (0.09 a nanosecond) less 460.8 cycles for
every spectrum its numbering is off. Groups, the largest group, the tie rule
with flag bit 4 and the window centred between the group's earliest and latest
lanes follow the specification. A lane whose offset lies more than 929.3 cycles
from the centre, less 20 cycles of centring error and its drift, is outside the
window for the whole epoch. When no enabled lane is locked at acquisition the
timebase free-runs with flag bit 3.

A frame of lane ``a`` read in block ``b`` is used when the lane is enabled, in
the window, sent, its CRC passes, its antenna number is ``a``, its spectrum
number is in the timebase's numbering and its status bit 0 is clear. Otherwise
its samples are zero and it adds 128 to the antenna's flagged count. A used
frame adds its number of -8 parts, which are read as -7, up to 255, because the
lane header word counts them in 8 bits.

Dumps and short integrations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Boundaries, the latching of M, ``PASSES`` and ``TEST`` at each boundary, the
floor of 48 short integrations after a dump sent twice and the staggered windows
follow the interface document and the specification. For each block the model
forms, per channel, all 544 products ``x[i][p] * conj(x[j][q])`` summed over the
block's 16 spectra and checks that each fits the 12-bit cell register. It adds
blocks into the short integrations of each channel, checks the 16-bit plane word
when a short integration closes, and adds closed short integrations into the
32-bit long-term sums of their dump, checking that width too. The cells' slot
order comes from the tile table of ``scripts/gen_tiles.py``, which the model
imports.

Readout
~~~~~~~

Dumps are sent in order, each pass as 64 channel packets and the status packet.
The readout of a dump is taken to start 17 blocks after the boundary that ends it, as
the specification derives, or when the previous readout ends. One pass is taken
to last 343 blocks: 4383 symbols for each channel packet and 443 for the status
packet, one K28.5 between packets, 100 ns a symbol. These times only place the
status packets, from which the lane event counts run, and the resets that meet
a readout. Scenarios keep their events away from them by the guard bands below.

============================================== ==========
Guard band                                     Blocks
============================================== ==========
Around a dump becoming ready                   3
After the estimated end of a readout           16
Around a pass-0 status packet or a count reset 48
============================================== ==========

A lane event count is accepted only if it saturates to the same value whether
or not the frames in the bands are counted. A ``renumber`` that makes every
frame a number reject therefore gives 255 in every interval.

Resets and reloads
~~~~~~~~~~~~~~~~~~

The model follows the reset table of the specification:

* A core reset ends the epoch. Dumps ready before it are sent, later ones are
  abandoned, and the timebase starts again with dump 0. A readout still running
  must end before the new epoch first writes its buffer.
* A reload ends the epoch the same way. The model builds both shadow copies,
  spoils them as the scenario asks, and decodes them to take the copy of SRAM 0
  or SRAM 1 that passes, or the defaults and flag bit 1 in the new dump 0. A
  readout running at the reload may be cut.
* An SRAM reset wipes what the dump being integrated has landed, so only short
  integrations drained after it count, and it may cut a running readout, the
  packet in progress possibly sent with a complemented CRC.
* A dump-link reset may cut a running readout.
* A control reset restarts the lane event and memory counts.
* A lane reset must fall inside a ``down`` interval of every enabled lane on
  its side, whose relock it then shares.

A cut readout is accepted by the checker when the packets received for that
dump are a leading part of the expected ones. After an SRAM reset that part
may end with the packet in progress, whose header is whole, whose later bytes
are the expected ones or zero, because the framer sends zeros once the reset
has cut the readout, and whose CRC is complemented. Dump 0 must not be cut
before its first packet, since that packet gives the start block.

Decisions where the documents are silent
----------------------------------------

The model takes the following decisions. Each is a rule the RTL must follow for
the packets to match, and the specification can take it over as written.

#. **Dump 0.** The first dump after a start is the one whose boundary ``B(0)``
   is the last at or before the start block ``S``. Every channel's window of
   dump 0 begins at ``S``, so the plane's first update of every channel after a
   start writes, and the short integration that holds ``S`` runs from ``S`` to
   the channel's next short-integration start. A channel with ``s > S - B(0)``
   therefore has ``M + 1`` short integrations in dump 0. Dump 0 uses the
   registers as they are when the timebase starts.
#. **Start spectrum.** The channel packets of dump 0 give ``16 * S``. The status
   packet of dump 0 gives ``16 * B(0)``.
#. **Start block.** ``S`` is the first block whose read starts at least 8697
   core cycles after the timebase starts to run, so every frame of ``S`` and
   later inside the window is used. Frames of earlier blocks are neither used
   nor counted as rejects. The lane receivers count CRC and antenna-number
   rejects from the configuration, whether or not the timebase runs. For a
   lane outside the window it is free whether its frames before the start
   block count as number rejects. When no enabled lane is locked at
   acquisition, block 0 starts with the free-running timebase and is read at
   once, and this rule does not apply.
#. **Partial flag.** Bit 0 is set in every packet of dump 0 and in a channel
   packet whose summed count differs from its length field. The status packet
   sets it when any channel does.
#. **Empty channel.** A channel that summed no short integration in a dump
   sends zero sums, never the buffer's old content.
#. **Flagged counts.** They cover the blocks of ``[B(d), B(d+1))`` that the
   array read, so dump 0 counts from ``S``. They do not depend on ``RUN``. An
   invalid frame counts 128, without its clamped parts.
#. **Change of M.** Every dump opened at a boundary lasts the M latched there,
   so a change needs no rule of its own and writing the same value again
   changes nothing.
#. **Range of M.** ``DUMP_LENGTH`` is checked when written, against ``TEST``
   and ``PASSES`` as they are in ``CONTROL`` at that moment.
#. **Time of a write.** A write completed during the read of block ``b`` is
   latched for M, ``PASSES`` and ``TEST`` at the first boundary after ``b``.
   ``RUN`` acts from block ``b + 1``: a short integration that would start in
   block ``b'`` starts only if ``RUN`` was set at the end of block ``b' - 1``,
   and one that has started always completes.
#. **Lane enable.** A ``LANE_ENABLE`` write completed during the read of block
   ``b`` applies to the frames of blocks ``b + 3`` on. The corner turn latches
   the enables when it starts reading each block and judges a frame of block
   ``k`` by those latched at the start of block ``k - 2``, which has always
   started before such a frame can arrive. A frame of any other block, a
   number reject for example, is judged by the enables latched for the block
   after the timebase's, so a write acts on it from the second block start
   after the write. A write completed in the last 7
   core cycles before a block's read starts may act one block later in the
   image, which the model does not follow. A disabled lane's frames are
   missing and flagged, and a disabled lane does not vote or count events.
#. **Link.** ``LINK`` is sampled when a dump's readout starts. A dump whose
   readout starts with ``LINK`` clear is not sent at all. The model refuses a
   scenario that changes ``LINK`` during a readout. There the image replaces
   every symbol with K28.5 from the next one on, inside a packet too, while the
   readout goes on, so the packets of that time are lost.
#. **Passes.** A dump is sent with the ``PASSES`` latched at its own boundary.
#. **RUN clear.** The timebase, the dump cadence, the flagged counts and the
   readout go on. A dump with no short integrations is still sent.
#. **Lane event classes.** A frame that fails its CRC counts only as a CRC
   reject. A frame with a good CRC and a wrong antenna number, a number outside
   the timebase's numbering, or from a lane outside the window counts as a
   number reject. Lost frames and frames of a down lane count nothing. A lane
   counts one relock each time it locks after having lost lock, and none for
   its first lock after configuration.
#. **Count interval.** The interval of the lane event and memory counts ends
   when the framer starts the status packet of pass 0. The status packet of
   pass 1 repeats the same counts.
#. **SRAM reset and drains.** An SRAM reset wipes every short integration the
   controllers hold for the dump being integrated, and neither the summed nor
   the lost count keeps them. The model refuses a reset while short
   integrations drain. A reset after a boundary, while the dump that ended
   there still lands its last channels, empties the channels of that dump that
   had landed, and the dump is sent when its last channels land, flagged
   partial.
#. **Start time.** The timebase starts within 256 blocks of the end of
   configuration or of the reset or reload before it. The model uses this only
   to choose between numberings when a renumbered group could also explain the
   start block.
#. **Shadow reads.** Both controllers read their two shadow codewords after a
   reload and after every SRAM reset, and every word found corrected or
   uncorrectable counts for its SRAM (memory 3 or 4) like any other read. The
   words read after a reload count in the status packets of dump 0 of the new
   epoch, unless a control reset comes before its pass 0, so a reload with both
   copies corrupted gives (0, 2) for memory 4 there. A copy stays as it was
   until the next accepted write of ``CONTROL``, ``DUMP_LENGTH`` or
   ``LANE_ENABLE`` rewrites both. This needs the error log to run before the
   restore's counts reach it, which holds in the testbench, where every PLL
   locks at the same time.

Scenarios the model refuses
---------------------------

The model raises ``ScenarioError`` for these, because the outcome depends on
timing inside the design or on behaviour it does not cover:

* a write or reset keyed before the timebase of its epoch starts;
* a reset or reload within the guard bands of a dump becoming ready, a
  readout or a status packet, where that matters to the packets;
* an SRAM reset while a short integration drains (the test plan's reset over a
  drain needs a rule for which drains the reset meets);
* an SRAM reset in the block of an accepted write of ``CONTROL``,
  ``DUMP_LENGTH`` or ``LANE_ENABLE``, which may meet the write of the shadow,
  and shadow words read by an SRAM reset within the guard band of a status
  packet or a control reset;
* a lane that changes its numbering, or goes down or up, around acquisition, or
  that lies within the margin of a group edge or of the window edge;
* a lane enabled while the timebase free-runs, a free-running timebase after a
  reset, and every reacquisition (flag bit 2);
* a followed group whose lanes use different numberings;
* a lane reset outside a down interval of its lanes, which would make the
  number of missing frames depend on the relock time;
* a readout that runs into the first write of its buffer after a core reset;
* an epoch that ends before it sends a dump, or whose dump 0 is not sent;
* ``PASSES`` of 0 or 3, and register bits above the documented fields.

What the model does not cover
-----------------------------

Memory errors and their counts other than the shadow reads (zero in the model,
except through ``--allow-corrected``), drain losses and flag bit 5, the
add-path retries, the timebase reacquisition, lane skew that changes during a
run, the registers as read over SPI, the status pins, and the per-channel
valid-sample counts that a later change adds.

Helpers for unit tests
----------------------

============================ ===================================================
Module                       Contents
============================ ===================================================
``xcorr_model.crc``          CRC-32 of IEEE 802.3, reflected, as the frames use
``xcorr_model.code8b10b``    8b/10b tables written from the standard, encoder
                             and decoder with running disparity. A code is an
                             integer with bit ``a`` in bit 0, so K28.5 is 0x17C
                             at negative disparity.
``xcorr_model.secded``       The (72,64) code of the unit document
``xcorr_model.packed``       Sample parts, the clamp, the packed operands and
                             the split of the 36-bit product into its fields
``xcorr_model.tiles``        Product numbering and the tile table
``xcorr_model.lane``         Sample generator and the bytes of any lane frame
``xcorr_model.packets``      Packet building and parsing
``xcorr_model.shadow``       The register shadow's codewords and the restore
============================ ===================================================

Open points
-----------

* The test plan's SRAM reset over a drain and the reacquisition after a
  free-running start need rules beyond this model.
