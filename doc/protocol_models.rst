Protocol models
===============

The accumulate protocol carries each short integration from the plane through
the drain and a clock-crossing FIFO into an SRAM controller, which writes or
adds it into the long-term sums, and from there to the framer. Two Murphi models
check it at the smallest size at which requests collide: two channels on one
SRAM, two buffers and two products a channel. ``models/murphi/accumulate.m``
follows the messages, and ``models/murphi/sram_pipeline.m`` follows the
controller's read-modify-write pipeline and the SRAM cycle by cycle. What the
models found is written below as rules, and the specification and the
controller follow them.

``make model`` builds both with rumur, compiles the verifiers with ``-O2
-mcx16`` and runs them with three threads. It fails on any error, on a cover
point that is never reached, when rumur is missing and when a model runs past
five minutes. ``make model-plants`` runs each model again with one planted
protocol bug from ``models/murphi/plants.py`` and fails unless every plant is
caught. The run record of the models is kept in the runs folder.

Model of the messages
---------------------

Channel 0 starts its short integrations on even blocks and channel 1 on odd
ones, which is the staggered window of the real channels with ``s`` of 0 and 1.
A short integration lasts two blocks. The array updates one channel's words per
step and never waits for anything. The sequencer latches M (one or two short
integrations) at each boundary, and both channel windows of a dump use it. The
drain queues a finished short integration, sends its header and its two sums
through a FIFO of two words, and sends a lost header when the first write of
the next short integration came before it read a word.

A long-term sum is modelled as the dump it belongs to and the number of short
integrations it holds, and a word the model knows nothing about is junk. A
write gives ``(d, 1)``, and an add of a short integration of dump ``d`` to
``(d, n)`` gives ``(d, n + 1)``. Anything else (an add to junk, to a word of
another dump, or of a sum that the plane had not finished) gives junk. Dumps
are named by their age relative to the sequencer and buffers by the buffer of
the newest dump, which removes the symmetric copies of every state.

The controller takes headers and sums from the FIFO, and the framer takes the
newest ``dump_ready`` and reads every word of that buffer. The scrubber reads a
word of a ready buffer and writes it back later. A reset of the SRAM domain,
a compare mismatch, a drain loss and a change of M can come at any time.

The model checks that:

* the controller never receives a message its state does not expect (a sum
  outside its short integration, or a header while one is in progress that is
  not its abort),
* every word that the readout returns is the sum of exactly the short
  integrations that the summed count says have landed, or zero when the flag is
  clear,
* the summed and lost short integrations of every channel add up to the length
  of its dump, unless an SRAM reset fell into the dump,
* no write reaches a word that the scrubber holds,
* from every state a whole dump can still be read out (a liveness property),
* and eight cover points are reached, among them a drain abort, a retried sum,
  a spoiled short integration, a stale readout and a latched change of M.

Model of the pipeline
---------------------

The controller issues one operation every four cycles, at the start of a frame.
An operation is a read-modify-write of a drained sum, a readout read or a scrub.
The SRAM takes an address and command in cycle ``N`` and moves the data in cycle
``N + 2``, with no turnaround cycle. Ages below count cycles from the issue:

===== ================================================================
Age   Step
===== ================================================================
0, 1  Read command, even then odd half
2, 3  Read data on ``dq``, captured on ``clk_cap``
4, 5  Halves moved to ``clk_sram``
6     Decode
7     Readout answer, or the add in two copies
8     Encode in two copies and compare
10,11 Write command, even then odd half, unless the compare failed
12,13 Write data driven on ``dq``, and the sum has landed
===== ================================================================

A frame is therefore read, read, write, write on the address pins, and write
data, write data, read data, read data on ``dq``. The controller drives ``dq``
only in the first two cycles of a frame. The model follows every cycle, and it
checks that ``dq`` has one driver, that each read command's data is captured
and that each write command finds its data.

The drain stream is a fixed script of 22 words in three dumps (two short
integrations a channel in dump 0, one of them lost, and one in dumps 1 and 2),
and it arrives with any timing. The framer asks for the four words of dump 0 as
soon as it can and takes the answers with any delay. Two compare mismatches may
fall anywhere.

The model checks ownership (two writers never hold one word), data (every
channel whose flag is set holds the sum of its landed short integrations in both
halves, and every answer equals it), order (answers come in request order),
freedom from deadlock (a liveness property: from every state the script can be
drained and the readout finished) and seven cover points.

Rules
-----

These rules are the protocol. The controller implements them, and R1 to R8 are
also stated in the specification's terms.

**R1 Write or add per short integration.** The controller decides write or add
once per short integration, from the channel and buffer's flag when it takes the
header, and keeps it for all 544 sums. A header with ``first_of_dump`` clears
the flag, the summed and dropped counts and the ended mark of its channel and
buffer, and takes the buffer out of the ready state.

**R2 One short integration at a time.** A header is taken only when no write is
in flight: no read-modify-write or scrub between its issue and its last write
data, and no retry waiting. The write-or-add decision of the next short
integration then sees the flag that the one before set, and no scrub of the
buffer can land after a write of the new dump. It costs at most 14 cycles per
short integration, under 1% of the 2176 cycles its sums take.

**R3 Flag after landing.** The flag is set, and the summed count raised, when
the last of the 544 sums has landed, which is when its odd half's write data is
on ``dq``. A sum that is still waiting for its retry has not landed.

**R4 Abort.** When the drain stops a short integration after its header, it
sends a header with ``lost`` set for the same channel and dump, and no further
sums. That header ends the short integration in progress. The controller also
ends the one in progress on any other header, but the drain never sends one.

**R5 Spoiled short integration.** A short integration that does not land whole,
because the drain cut it (R4) or one of its sums failed its retry (R10), leaves
some products holding it and others not. The controller clears the channel and
buffer's flag and summed count, and counts as dropped the short integrations
that the summed count held, plus the one itself when a sum failed. A cut one is
counted lost by the drain. The next short integration of the channel is
written. So summed, lost and dropped add up to the dump's length, and the data
always equal the summed count.

**R6 Nothing landed, nothing read.** A readout of a channel whose flag for the
buffer is clear returns zeros without reading the SRAM, since the buffer may
hold an older dump or power-up contents.

**R7 Stale answers.** A readout request names ``dump[1:0]``, and ``dump[0]`` is
the buffer. The controller answers it as stale when that buffer is not ready or
is ready for a dump whose bit 1 differs. The decision is taken when the read
issues. A write of the buffer's next dump issues later and writes ten cycles
after that, so a read that was not stale at issue reads the old dump. The framer
abandons the dump on a stale answer and when it sees a newer ``dump_ready``.

**R8 Dump ready.** The drain marks the last short integration of each channel's
dump with ``last_of_dump``. A channel has ended its dump when that short
integration has landed, been cut or arrived lost. When every channel of the
controller has ended the same dump, its buffer becomes ready, ``dump_ready``
toggles and the summed and dropped counts are held for the framer. The buffer
stays ready until the first header of its next dump is taken.

**R9 Scrubber.** The background scrubber walks the newest ready buffer at the
lowest priority. It starts when the buffer becomes ready and stops at the header
that ends the ready state, and R2 lets its last writes land before that header
is taken. Where the specification lets it walk the integrating buffer while
``RUN`` is clear, it must leave that buffer before the controller takes the
next header. A scrub whose compare fails drops its write and is not retried.

**R10 Retry.** A read-modify-write whose two codewords differ has its write
dropped, so the SRAM word is unchanged, and it is issued again at the next frame
start ahead of everything else. There is one retry register. A retry that
mismatches again drops its sum and spoils the short integration (R5).

**R11 Issue order.** At each frame start the controller issues, in this order
of priority: the retry, the drain (a header when R2 allows it, or a sum), a
readout read when the response FIFO has room for it and every read in flight,
and a scrub. A header takes the frame's issue without an SRAM access.

**R12 No forwarding.** The frame schedule puts every write's data two cycles
before the next read data, and R2 and R9 keep two operations on one word apart,
so the pipeline has no bypass and no hazard check.

**R13 SRAM reset.** A reset of the SRAM domain clears the flags, the counts, the
ready states and the short integration in progress, and empties both FIFOs on
both sides. The controller then discards sum words until the next header. The
framer abandons the dump it is reading, because its queued requests are gone,
and R7 would mark any later answer stale anyway. The ended marks of R8 are kept,
so a dump that was still landing its last channels becomes ready when they land
(the unit document gives how). The message model clears them with the rest and
does not cover this.

**R14 Timing the models assume.** Outside a reset the controller takes every
drain word within a block (the access budget leaves it a third spare), so the
drain never holds two short integrations of one channel. A readout ends, and the
next header for its buffer is taken, before the sequencer starts the third dump
after it (the M limits give at least 64 short integrations).

Counterexamples
---------------

The message model was written from the plan's rules and changed after each
counterexample. The pipeline model was written with R1 to R12 from the start,
and its counterexamples come from runs with one rule removed, which
``make model-plants`` repeats.

===== ====================== =============================================== =========
Name  Model                  What happened                                   Rule
===== ====================== =============================================== =========
A1    messages               SRAM reset after the drain sent a header. The   R13
                             FIFO was emptied, the drain went on with the
                             sums, and the controller got a sum outside any
                             short integration.
A2    messages               The drain sent a header and sum 0, then the     R4
                             first write overtook word 1 and the drain
                             stopped. The next header came while the
                             controller waited for sum 1.
A3    messages               Both channels lost their only short             R6
                             integration of dump 0 (M = 1). The dump became
                             ready and the readout returned what buffer 0
                             held from before.
A4    messages               The framer read on across an SRAM reset while   R13, R7
                             dump 2 landed in its buffer.
A5    messages               A slow readout of dump 0 was still running      R7
                             when channel 0's first short integration of
                             dump 2 was written into buffer 0.
A6    messages               A short integration in add mode added word 0,   R5
                             then word 1's add failed its retry. The flag
                             stayed set, and word 0 held one short
                             integration more than the summed count.
A7    messages               With M = 1 dump 2 became ready in buffer 0      R7
                             before the framer, still reading dump 0, took
                             the newer ``dump_ready``. A ready check without
                             the dump bit passed its reads.
A8    messages               The scrubber read a word of ready dump 0, the   R2, R9
                             header of dump 2 took the buffer, the first
                             write landed and the scrub wrote the old value
                             back over it.
A9    messages, R5 half      After a retry failed twice the flag was cleared R5
      removed                but the summed count kept the earlier short
                             integration, so the readout answered zeros for
                             a channel that claimed one.
B1    pipeline, R2 removed   The next header reached the issue stage while   R2
                             the last sums of the short integration before
                             were between issue and write, so its
                             write-or-add decision would read a flag not yet
                             set.
B2    pipeline, R3 removed   The flag was set when the last sum issued,      R3
                             while sum 0 was failing its retry. The short
                             integration was spoiled but the flag stayed
                             set over a word that never got it.
B3    pipeline, R9 removed   A scrub of the integrating buffer issued one    R9
                             frame after the read-modify-write of the same
                             word, and both held it as writers.
B4    pipeline, R11 credit   Readout reads issued without room in the        R11
      removed                response FIFO overflowed it.
B5    pipeline, R5 removed   A retry failed twice and the short integration  R5
                             kept its flag, so the word lacked it.
B6    pipeline, writes at    A write command one cycle early left the odd    R12
      age 9                  half's read data without its command.
===== ====================== =============================================== =========

A4 was found before R7 existed. With R7 the ready states cleared by the reset
make every later answer stale, so A4 needs no rule of its own in the model. R13
keeps the framer from waiting for answers that the reset removed, which the
model does not follow because its reads are atomic.

Planting the scrubber into the integrating buffer is caught by both models (in
the message model as a write to a word the scrubber holds, in the pipeline model
as two writers of one word). Setting the flag before all sums landed is harmless
in the message model, where a sum lands in one step, and is caught by the
pipeline model as B2.

What the models leave out
-------------------------

The message model first ran past five minutes (over 80 million states), and it
was cut down as follows. Each disturbance happens at most once a run: one drain
loss, one SRAM reset, one change of M and two compare mismatches. Dumps are
counted by age, and a word of a dump that is no longer in flight counts as
junk. The framer reads a whole buffer in one step, and the scrubber touches
only product 0. The assumptions of R14 bound how far the drain, the controller
and the framer fall behind the array.

Neither model has the code bits, so every read is taken as decodable, a
corrected word is not distinguished, and a torn codeword left by a reset in
the middle of a write is not modelled. R13 makes it harmless, because after the
reset every flag is clear and the word is written before it is read. A core
reset, the register shadow, ``SCRUB_OFF`` and the scrub of the integrating
buffer while ``RUN`` is clear are not modelled. The pipeline model has one
script and no SRAM reset, and the clock-domain crossings are taken as FIFOs
that keep order.

Testbench tests
---------------

Each counterexample becomes a test of the controller's testbench or of the
top-level testbench:

======================================== ===== ==================================
Test                                     From  Expected
======================================== ===== ==================================
``sram_reset_mid_short_integration``     A1    Sums after the reset are
                                               discarded until a header, and
                                               the next short integration is
                                               written.
``drain_cut_after_sums``                 A2    The abort header ends the short
                                               integration, nothing is
                                               counted summed.
``readout_of_channel_without_sums``      A3    Zeros for a channel with a
                                               clear flag, whatever the SRAM
                                               holds.
``readout_across_sram_reset``            A4    The framer abandons the dump,
                                               and no answer of the old dump
                                               follows the reset.
``readout_overtaken_by_next_dump``       A5    Reads after the first header of
                                               dump d + 2 are answered stale.
``spoiled_add_clears_flag``              A6    After a failed retry in add
                                               mode the next short integration
                                               is written and the counts add
                                               up.
``readout_after_link_pause``             A7    A request for dump d into a
                                               buffer ready for d + 2 is
                                               answered stale.
``scrub_ahead_of_first_header``          A8    The first write of a dump lands
                                               after the last scrub write of
                                               the old one.
``spoiled_short_integration_count``      A9    After a spoiled short integration
                                               the summed count is zero until
                                               the next one lands.
``back_to_back_short_integrations``      B1    The second of two adjacent short
                                               integrations of one channel is
                                               added to the first.
``retry_fails_twice_before_last_sum``    B2    The flag stays clear after the
                                               spoiled short integration.
``scrub_beside_read_modify_write``       B3    No scrub issues into the
                                               integrating buffer while a
                                               header can come.
``readout_backpressure``                 B4    A stalled response FIFO holds
                                               back the reads, and no answer is
                                               lost.
``retry_fails_twice``                    B5    The short integration is
                                               dropped and counted, and the
                                               next one is written.
``zbt_frame_schedule``                   B6    Every command's data is on
                                               ``dq`` two cycles later with one
                                               driver.
======================================== ===== ==================================
