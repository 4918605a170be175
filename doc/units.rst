Unit interfaces
===============

The units of the image meet at the interfaces below. Each unit is written and
tested against them alone, and ``rtl/xcorr_top.sv`` only wires them together.
Sizes and widths come from ``rtl/xcorr_pkg.sv``.

Clocks and resets
-----------------

================ ======= ======================================================
Clock            MHz     Domain
================ ======= ======================================================
``clk_eclk_l/r`` 300     Edge clock of one side, IDDRX2F only
``clk_lane_l/r`` 150     Lane clock of one side, from its CLKDIVF
``clk_core``     90      Corner turn, broadcast, cells, plane, drain, sequencer
``clk_sram``     120     SRAM controllers
``clk_cap0/1``   120     SRAM read capture, one phase per SRAM
``clk_ctrl``     50      SPI, register file, framer, dump link, error log
``clk_fwd``      50      Dump clock, 90 degrees after ``clk_ctrl``
================ ======= ======================================================

Every domain has a reset that is asserted asynchronously and released
synchronously. ``reset_sync_tmr`` holds three synchronizers for a domain and
gives ``rst_n[2:0]``, one per copy of triplicated state, and ``rst_n_voted`` for
datapath logic. Modules take ``input logic [2:0] rst_n`` where they hold
triplicated state and ``input logic rst_n`` otherwise. Ports named ``rst_*_n``
follow the same rule.

``reset_sync_tmr #(.STAGES(2))`` has the ports ``clk``, ``arst_n`` (the
asynchronous request, active low), ``rst_n[2:0]`` and ``rst_n_voted``. Each copy
is a ``reset_sync_chain`` of ``STAGES`` flip-flops, kept as its own hierarchy.
All three copies go low as soon as ``arst_n`` is low, and rise on the
``STAGES``-th rising edge of ``clk`` after ``arst_n`` has risen, so logic
released by them sees its first active edge one cycle later. After configuration
every chain holds zero, so a domain starts in reset. An upset in one chain
resets or releases one copy only. That copy is repaired from the other two at
the next edge after its chain recovers, and ``rst_n_voted`` (the majority of the
three) does not move.

Level signals cross domains in ``sync_bits #(.W, .INIT)`` (two flip-flops,
ports ``clk``, ``rst_n``, ``d``, ``q``) in the datapath, and in
``sync_bits_tmr #(.W, .INIT)`` (ports ``clk``, ``rst_n[2:0]``, ``d[3]``,
``v[3]``) where the source and the destination are triplicated. Both stages of
``sync_bits_tmr`` are ``tmr_reg`` instances (``u_meta``, ``u_sync``), and copy
``i`` of the first stage samples source copy ``i``. A multi-bit value may only
cross in either if it changes at most one bit per source clock (Gray code) or is
stable while it is sampled.

``clocks_resets`` (``rtl/platform``) makes every clock and domain reset from
``ref_clk``. It holds four PLLs, because a PLL output reaches the edge clocks
of one side only. nextpnr-ecp5 0.11.1 refuses to route one PLL output to the
ECLKSYNCB of both bank 6 and bank 2 with dedicated routing, and the route
through an ECLKBRIDGECS fails in its placer, so each side has its own link PLL.

=========== ====== ===== =========================================================
PLL         Bel    VCO   Outputs (divider)
=========== ====== ===== =========================================================
Link, left  UL     600   CLKOP 300 MHz to the left ECLKSYNCB (2), CLKOS
                         ``clk_ctrl`` (12), CLKOS2 ``clk_fwd`` at 90 degrees (12)
Link, right UR     600   CLKOP 300 MHz to the right ECLKSYNCB (2)
Core        LR     720   CLKOP ``clk_core`` (8)
SRAM        LL     600   CLKOP ``clk_sram`` (5), CLKOS ``clk_cap0`` and CLKOS2
                         ``clk_cap1`` (5) at the capture phases
=========== ====== ===== =========================================================

Every PLL runs from the 10 MHz reference with ``CLKI_DIV = 1`` and feeds back
from CLKOP. The bels are those nextpnr chose in the test build and are not
constrained. The phase settings follow the convention of Diamond-generated
settings, in which ``CPHASE = DIV - 1`` is zero phase and each further step of
``CPHASE`` delays the output by one VCO period (``FPHASE`` by an eighth). This
convention is assumed and has to be confirmed on hardware for ``clk_fwd`` and
the capture clocks. The capture phases are the parameters ``CAPTURE_PHASE0``
and ``CAPTURE_PHASE1`` in eighths of a VCO period (208 ps), 0 to 39, and are
20 (180 degrees) until the SRAM timing budget sets them.

Each side starts its edge clock in four steps, clocked by ``clk_ctrl`` and held
in a triplicated state machine (``g_side[s].u_start``). In HOLD the ECLKSYNCB is
stopped and the CLKDIVF and the gearboxes are in reset (``rst_gear_l/r``
high). In RELEASE the dividers leave reset while the edge clock is still
stopped, in START the edge clock runs, and in RUN the lane domain is released.
Each step lasts ``STEP_CYCLES + 1`` control cycles (17, so 340 ns). The
gearboxes and the divider therefore start together on the first edge-clock
pulse, which is why every IDDRX2F of a side takes ``rst_gear_l/r`` as its
``RST`` and not the lane reset. The lane reset cannot serve, because the lane
clock does not run while the edge clock is stopped. A side goes back to HOLD
when its link PLL unlocks or a soft reset of its lanes arrives.

Each domain reset comes from a ``reset_sync_tmr`` whose request is:

=================== ============== ==============================================
Reset               Clock          Asserted while
=================== ============== ==============================================
``rst_lane_l_n``    ``clk_lane_l`` left link PLL unlocked, or the left side not in RUN
``rst_lane_r_n``    ``clk_lane_r`` right link PLL unlocked, or the right side not in RUN
``rst_core_n``      ``clk_core``   core PLL unlocked, or a core soft reset pending
``rst_sram_n``      ``clk_sram``   SRAM PLL unlocked, or an SRAM soft reset pending
``rst_ctrl_n``      ``clk_ctrl``   left link PLL unlocked, or a control soft reset pending
``rst_link_n``      ``clk_ctrl``   left link PLL unlocked, or a dump link soft reset pending
=================== ============== ==============================================

``soft_reset[5:0]`` takes one-cycle pulses in the control domain, with the bits
of ``SOFT_RESET`` (0 core, 1 SRAM, 2 left lanes, 3 right lanes, 4 control
datapath, 5 dump link). A pulse loads a triplicated counter that keeps the
request for ``SOFT_CYCLES`` (32) control cycles. The request asserts the domain
reset at once, and the domain leaves reset on the second edge of its own clock
after the request ends, the core on the 128th. The SRAM domain is the
exception, because its pins must move on ``clk_sram`` edges only. Its request
and the control domain's start pass a triplicated two-flop synchronizer on
``clk_sram`` (``u_sram_hold``) first, so its reset is asserted just after the
second ``clk_sram`` edge that sees the request and released on the fourth
edge after the request ends. ``reset_active`` shows the core
until its own reset, synchronized back into the control domain, has ended.
A soft reset of a side's lanes restarts that side's
edge clock from HOLD, so its lanes are back about 1.7 us after the pulse. The
sequencers, counters and lock synchronizers run on a separate platform reset
of the control domain, released only by the left link PLL's lock, so a
control or dump link soft reset cannot cut them short. The register file is
reset by none of these.

The ports of ``clocks_resets`` are listed below. The top level names its clock
nets exactly as these ports, because the ``FREQUENCY NET`` constraints of the
LPF refer to them by name.

====================== ==== =====================================================
Port                   Dir  Content
====================== ==== =====================================================
``ref_clk``            in   10 MHz reference
``clk_eclk_l/r``       out  300 MHz edge clocks, stopped outside START and RUN
``clk_lane_l/r``       out  150 MHz lane clocks, from the CLKDIVF of each side
``clk_core``           out  90 MHz
``clk_sram``           out  120 MHz
``clk_cap0/1``         out  120 MHz at the capture phases of SRAM 0 and 1
``clk_ctrl``           out  50 MHz
``clk_fwd``            out  50 MHz, 5 ns after ``clk_ctrl``
``rst_gear_l/r``       out  Gearbox reset of each side, active high, for the
                            ``RST`` of every IDDRX2F of the side
``rst_<d>_n[2:0]``     out  Domain reset per copy, for ``<d>`` in ``lane_l``,
                            ``lane_r``, ``core``, ``sram``, ``ctrl``, ``link``
``rst_<d>_voted_n``    out  Majority of the three, for datapath logic
``soft_reset[5:0]``    in   Soft reset pulses, control domain
``pll_locked[2:0]``    out  Control domain: bit 0 both link PLLs, bit 1 core,
                            bit 2 SRAM, as ``STATUS`` bits 2:0
``reset_active[3:0]``  out  Control domain: one plus the lowest ``SOFT_RESET`` bit
                            whose domain is in reset, 0 for none, as ``STATUS``
                            bits 15:12
====================== ==== =====================================================

Triplication construct
----------------------

Triplicated state lives in ``tmr_cell`` instances (``rtl/common/tmr.sv``). A
``tmr_cell #(.W(W), .INIT(I))`` is one copy: it holds a W-bit register ``q``
and a majority voter of the three copies' outputs, ``v = maj(q0, q1, q2)``. The
module carries ``(* keep_hierarchy *)``, so synthesis keeps three separate
registers and voters. ``tmr_reg #(.W(W), .INIT(I))`` instantiates the three
copies ``g_copy[0..2].u_cell`` and exposes ``d[3]`` (next state of each copy) and
``v[3]`` (voted state seen by each copy). Next-state logic is written in a
``for`` generate loop, copy ``i`` computing ``d[i]`` from ``v[i]`` and the
inputs, or from ``v[0]`` in the blocks below that share it. An output used by untriplicated logic is taken from ``tmr_vote`` of the
three ``v``. A netlist check counts three ``tmr_cell`` copies for every
triplicated register.

Every block computes the next state of each copy from that copy's own vote,
so no voter or next-state logic serves two copies, and a transient in that
logic reaches one copy only. Where synthesis could merge the copies' logic
because it decodes the same inputs, the copy's logic sits in a kept module of
its own (the lane control's ``g_copy[i].u_next``). ``make check-tmr`` walks the
fan-in of every copy's ``d`` and reset in the synthesized netlist and fails a
copy that reads another copy's state or vote, a single vote of its own block
or a voted reset, or that shares a cell reading the state with another copy.
Logic that reads only inputs of the block may be shared.

Gray-coded FIFO pointers are triplicated state. ``async_fifo`` in
``rtl/common`` keeps its write and read pointers and both synchronizer chains in
``tmr_reg`` instances and its storage in LUT RAM with the (72,64) code. It is
described below.

(72,64) code
------------

Every RAM word carries a Hsiao (72,64) code. A codeword is ``{check[7:0],
data[63:0]}``. Column ``j`` of the check matrix for data bit ``j`` is, for ``j``
from 0 to 55, the ``j``-th 8-bit value of weight 3 in increasing numerical order,
and for ``j`` from 56 to 63 the ``(j - 56)``-th value of weight 5 in increasing
order. ``check[i]`` is the XOR of the data bits whose column has bit ``i`` set.
The syndrome is the received check bits XOR the recomputed ones. Zero is a good
word. A syndrome equal to a data column flips that data bit, a weight-one
syndrome is an error in the check bit, and every other syndrome is
uncorrectable. ``secded72_enc`` and ``secded72_dec`` in ``rtl/common``
implement it, and the decoder gives ``corrected`` and ``uncorrectable``.

(30,24) code
------------

The slot sums in the cells' shadow stores carry a Hsiao (30,24) code. A
codeword is ``{check[5:0], data[23:0]}``, and the columns follow the rule of the
(72,64) code with six check bits: for ``j`` from 0 to 19 the ``j``-th 6-bit
value of weight 3 in increasing order, and for ``j`` from 20 to 23 the first
four values of weight 5 (``1F``, ``2F``, ``37`` and ``3B``). Syndrome and
outcome are found as for the (72,64) code. Each check bit is the XOR of the
data bits under its mask:

========= =========== ========= ===========
Check bit Data mask   Check bit Data mask
========= =========== ========= ===========
0         ``F12CB7``  3         ``B8E38E``
1         ``F2555B``  4         ``DF03F0``
2         ``749A6D``  5         ``EFFC00``
========= =========== ========= ===========

``secded30_enc`` and ``secded30_dec`` implement it.

(14,9) code
-----------

The corner turn's slot records carry a Hsiao (14,9) code. A codeword is
``{check[4:0], data[8:0]}``, and column ``j`` is the ``j``-th 5-bit value of
weight 3 in increasing order, ``07`` to ``1A``. Syndrome and outcome are found
as for the (72,64) code.

========= =========== ========= ===========
Check bit Data mask   Check bit Data mask
========= =========== ========= ===========
0         ``0B7``     3         ``18E``
1         ``15B``     4         ``1F0``
2         ``06D``
========= =========== ========= ===========

``secded14_enc`` and ``secded14_dec`` implement it. The three codes are written
by ``scripts/gen_secded.py``.

Clock-crossing FIFO
-------------------

``async_fifo #(.DEPTH(D), .FRAMED(F), .DECODE(C))`` carries 64-bit words
between two clocks. ``D`` is 16, 32 or 64 and is the capacity in words. Each
word is encoded on entry and stored as a (72,64) codeword in LUT RAM (``D / 16
x 18`` ``TRELLIS_DPR16X4``, without reset). With ``DECODE = 1`` (the default) it
is decoded on its way out. With ``DECODE = 0`` the reader gets the codeword as
stored and decodes it itself, which lets several FIFOs share one decoder. The pointers,
their Gray copies and both synchronizer chains are ``tmr_reg`` instances, so a
single upset in any of them is voted away and repaired at the next edge.

==================== ==== ======================================================
Signal               Dir  Content
==================== ==== ======================================================
``wr_clk``           in   Write clock
``wr_rst_n[2:0]``    in   Write-domain reset, one per copy
``wr_valid``         in   Word offered
``wr_ready``         out  Word taken at the edge where both are high
``wr_data[63:0]``    in   Word
``wr_first``         in   With ``FRAMED = 1``, writes the word into the open
                          frame's first slot (below)
``wr_commit``        in   With ``FRAMED = 1``, makes the frame visible (below)
``wr_abort``         in   With ``FRAMED = 1``, discards the frame (below)
``rd_clk``           in   Read clock
``rd_rst_n[2:0]``    in   Read-domain reset, one per copy
``rd_valid``         out  Word present
``rd_ready``         in   Word taken at the edge where both are high
``rd_data[63:0]``    out  Corrected word, stable while ``rd_valid`` waits. The
                          data bits as stored with ``DECODE = 0``
``rd_check[7:0]``    out  Check bits as stored with ``DECODE = 0``, zero otherwise
``rd_corrected``     out  One-cycle pulse, one per corrected word, never with
                          ``DECODE = 0``
``rd_uncorrectable`` out  One-cycle pulse, one per uncorrectable word, never with
                          ``DECODE = 0``
==================== ==== ======================================================

Both ports follow the valid and ready rule. ``wr_ready`` does not depend on
``wr_valid``, and ``rd_valid`` does not depend on ``rd_ready``. Each side can
move one word per cycle. ``wr_ready`` is low while the FIFO holds ``D`` words,
counting words not yet committed and the words waiting in the output
registers, and is a register, so it never depends on the reader in the same
cycle. A word is written into the RAM one ``wr_clk`` edge after it is taken,
and the pointer the reader sees moves on that same edge. The word then raises
``rd_valid`` on the sixth ``rd_clk`` edge at the latest (an edge that falls
while the pointer changes, two synchronizer stages, the word-present flag, the
fetch register and the output register), or on the fifth with ``DECODE = 0``,
whose fetch register is the output. In a simulation without delays the first
edge always takes the new pointer, so the word comes an edge earlier.

A word keeps its slot until the reader takes it from ``rd_data``, and the
pointer sent back to the writer moves on that ``rd_clk`` edge. The writer
synchronizes it in two stages and sets ``wr_ready`` from the second. The
first ``wr_clk`` edge after the read can fall while the pointer changes and
keep the old one, so ``wr_ready`` rises on the fourth edge at the latest and
the freed slot takes a word on the fifth (the third and fourth in a simulation
without delays).

``rd_corrected`` is high for exactly one ``rd_clk`` cycle, the cycle after a
word is taken, when that word had a single-bit error, which ``rd_data``
already corrects. ``rd_uncorrectable`` is the same for a word with a double
error, whose ``rd_data`` is as stored and not to be used. Neither pulses for a
clean word, and neither pulses twice for one word, however long it waits on
the output. The FIFO does not scrub, so a word is checked only when it is read.

With ``FRAMED = 0`` the reader sees every word as soon as it crosses, and
``wr_commit`` and ``wr_abort`` are ignored. With ``FRAMED = 1`` the words
written since the last commit form an open frame that the reader cannot see:

* ``wr_commit`` high for one ``wr_clk`` cycle closes the frame. A word taken in
  the same cycle belongs to it.
* ``wr_abort`` high for one cycle discards the open frame, including a word taken
  in the same cycle, and rewinds the write pointer to the last commit. It wins
  over a ``wr_commit`` in the same cycle.
* The pointer the reader sees walks one word per ``wr_clk`` cycle towards the
  last commit, starting the cycle after the commit, so word ``k`` (from 1) of a
  committed frame crosses ``k`` ``wr_clk`` cycles after the commit edge. This
  keeps the crossing pointer a Gray code, changing one bit per step.
* A frame of more than ``D`` words can never be committed. The writer sees
  ``wr_ready`` stay low and must abort it.
* ``wr_valid`` with ``wr_first`` writes ``wr_data`` over the first word of the
  open frame instead of appending it. It needs no ``wr_ready`` and moves no
  pointer, since that word already holds the slot. With a ``wr_commit`` in the
  same cycle the new first word belongs to the frame, and an abort in the same
  cycle discards it with the rest. A writer whose frame's first word is known
  only at its end (a header with a count) writes any word first and
  overwrites it when it commits.

A reset of either side resets both, so the FIFO is emptied of everything,
including an open frame and the words in the output pipeline. Internally each
side has a ``reset_sync_chain`` per copy whose request is
``wr_rst_n[i] & rd_rst_n[i]``. A side therefore drops ``wr_ready`` or
``rd_valid`` as soon as either reset input goes low, also in the middle of its
own clock cycle when the reset comes from the other side, and a transfer in
that cycle may be lost. Each side leaves reset on the second edge of its own
clock after both reset inputs are high, and the first word can be written on
the third ``wr_clk`` edge. A reset of one copy only (one bit of ``wr_rst_n`` or
``rd_rst_n``) does not disturb the traffic.

The triplicated registers are ``u_wr_bin`` (write pointer), ``u_pub_gray``
(pointer seen by the reader, Gray), ``u_rd_seen`` (read pointer after crossing,
binary), ``u_over`` (more than ``D`` words counted against ``u_rd_seen``, which
keeps ``wr_ready`` low should the write pointer ever run past ``D``), ``u_full``
(full flag),
``u_rd_bin`` (fetch pointer), ``u_rd_gray`` (released slots, Gray, behind the
fetch pointer by the words in the output registers), ``u_present``
(word-present flag), the two stages of ``u_rd_sync`` and
``u_wr_sync``, and with ``FRAMED = 1`` also ``g_framed.u_commit`` (last
commit, which also addresses the first slot) and ``g_framed.u_pub_bin``. An
upset in the write stage (``stage_*``) or the output pipeline (``fetched``,
``rd_data`` and their valid bits) is a datapath fault and can lose, repeat or
spoil one word. An upset valid bit also moves the released slots, which are
counted from the valid bits, and can step them by two in one edge, so the writer
may see a wrong read pointer for one cycle and overwrite one more waiting word.

Lane receiver to corner turn
----------------------------

The image takes its lanes in groups of four. ``lane_group #(.GROUP(g))`` holds
lanes ``4g`` to ``4g + 3``, which sit on one side, one frame path
(``lane_frame``) and one frame store (``lane_store``) that the four share. Each
lane receiver (``lane_core``) hands the frame path the bit window of every
symbol it finds, the frame path decodes the lanes' symbols in turn and puts the
words of each frame into the store as they are decoded, and the store shows a
frame to the core only after its header has been written with the commit. The
store hands the corner turn one word a core cycle, lane ``p``'s in the cycles
in which the corner turn takes lane ``p``.

============================ ==== ============================================
Signal of ``lane_group``     Dir  Content
============================ ==== ============================================
``pad[3:0]``                 in   LVDS inputs, bit ``p`` for lane ``4g + p``
``clk_eclk``                 in   Edge clock of the group's side
``clk_lane``                 in   Lane clock of the group's side
``rst_gear``                 in   Gearbox reset of the side, active high
``rst_lane_n[2:0]``          in   Lane domain reset of the side, one per copy
``rst_lane_voted_n``         in   The side's voted lane domain reset, for the
                                  lanes' datapath
``enable[3:0]``              in   Lane enables, lane domain, for the counts
``locked[3:0]``              out  ``locked`` of each lane
``crc_gray[4][15:0]``        out  ``crc_gray`` of each lane
``number_gray[4][7:0]``      out  ``number_gray`` of each lane
``relock_gray[4][7:0]``      out  ``relock_gray`` of each lane
``clk_core``                 in   Core clock
``rst_core_n[2:0]``          in   Core domain reset, one per copy
``word[63:0]``               out  Corrected data of the word handed over
``word_check[7:0]``          out  Its check bits as stored
``word_syndrome[7:0]``       out  Its syndrome
``word_first``               out  The word is a header
``word_valid``               out  A word is handed over
``word_corrected``           out  The word handed over a cycle earlier had a
                                  corrected store error (memory 0)
``word_uncorrectable``       out  The same for an uncorrectable word
============================ ==== ============================================

The lane-side outputs are per lane: ``locked`` is the lane's lock, a lane
domain level, and ``crc_gray``, ``number_gray`` and ``relock_gray`` are its
16-bit CRC reject count, 8-bit antenna-number reject count and 8-bit relock
count, Gray coded in the lane domain. The frame path keeps the first two and
the lane receiver the third. The core-side outputs carry one word of one lane.
The corner turn's turn is 0 in the first cycle after the core reset and counts
up every cycle, and a word handed over in a cycle whose turn is ``p`` is lane
``4g + p``'s. There is no ready signal, because the corner turn takes every
word in the cycle it is handed over. ``word_corrected`` and
``word_uncorrectable`` are one-cycle pulses in the next cycle, whose turn is
``p + 1``, and the data of an uncorrectable word is not to be used. The check
bits flipped where the syndrome has a single bit set, next to the corrected
data, give the corrected codeword, and the corner turn writes that to its bank
without encoding the word again.

A frame is 17 words. The header word holds the spectrum number in bits 47:0,
the antenna number in 51:48, status bit 0 in 52, the number of clamped sample
parts in 60:53 and ``3'b101`` in 63:61. A frame can hold 256 parts of -8, so the
count saturates at 255, and such a frame adds 255 to the antenna's flagged
count. Payload word ``k`` (1 to 16)
holds channels ``4(k-1)`` to ``4(k-1)+3``, byte ``2m`` (bits ``16m+7:16m``) the X
sample and byte ``2m+1`` the Y sample of channel ``4(k-1)+m``, already clamped.

Frame store
~~~~~~~~~~~

``lane_store`` keeps the frames of its four lanes in one memory of 512 words of
72 bits, two DP16KD in 512 x 36 mode, each word a (72,64) codeword. Each lane
owns four slots of 32 words, and word ``k`` of a frame (0 the header, 1 to 16
the payload) of lane ``p`` in slot ``s`` is at address ``{p, s, k}``.

=========================== ==== ==============================================
Signal of ``lane_store``    Dir  Content
=========================== ==== ==============================================
``clk_lane``                in   Lane clock of the group's side
``rst_lane_n[2:0]``         in   Lane domain reset, one per copy
``put_valid[3:0]``          in   Lane ``p`` puts a word, one-cycle pulse
``put_data[4][63:0]``       in   The word, held until the lane's next
                                 ``put_valid``
``put_index[4][4:0]``       in   Its place in the frame, 0 to 16, held the same
``put_commit[3:0]``         in   With ``put_valid`` and index 0, ends the frame
                                 and makes it visible
``clk_core``                in   Core clock
``rst_core_n[2:0]``         in   Core domain reset, one per copy
``word``, ``word_check``,        As the ports of ``lane_group`` of the same
``word_syndrome``,               names
``word_first``,
``word_valid``,
``word_corrected``,
``word_uncorrectable``
=========================== ==== ==============================================

The rules:

* A lane puts at most one word every five lane clocks, one symbol time. The
  frame path puts one word a lane clock at most, and the puts of one lane are
  at least 16 lane clocks apart. The store takes the lanes in turn, one a
  lane clock, and writes a lane's word within four lane clocks of its
  ``put_valid``. It never refuses a word and has no ready signal.
* A lane's frame goes into the slot after its last committed frame, the
  payload first and the header last, with ``put_commit``. A frame that ends
  without a commit (bad CRC, broken frame, disabled lane) is left where it is
  and overwritten by the lane's next frame. No abort is needed.
* Once the header with ``put_commit`` is in the memory, the lane's commit
  count advances. It is a 3-bit Gray count, triplicated in the lane clock, and
  crosses into the core clock through triplicated two-flop synchronizers.
  Slot ``s`` of the next frame is the commit count, as a binary number, modulo
  4.
* The core side holds a 3-bit read count per lane, triplicated, and the place
  of the next word, which is datapath. A lane has frames waiting while its
  synchronized commit count differs from its read count. The waiting frame of
  slot ``read count mod 4`` is read in order, the header first with
  ``word_first``, and the read count advances, and the place returns to 0, in
  the cycle the read of word 16 issues. If four or more frames are waiting
  when a frame is begun, the read count first moves to one below the commit
  count, so that only the newest frame is read. The older ones are dropped
  without a count, since their slots may already be in use. This cannot
  happen in the image, where a frame takes at most 136 core cycles to read and
  a lane commits one every 460.8.
* The lane of each memory access is triplicated control: the two turn counters
  that take the lanes in turn and the lane and slot fields of the write
  address are voted where they address the memory. One upset can then misplace
  a word only within its own lane's frame, never into another lane's. The word
  and its index are selected by a lane number registered from the put turn's
  vote a clock ahead, which is single, because the vote of copies kept apart
  is too slow for the 69 multiplexers. The same lane number decides whether
  the lane in turn stages a word and which lanes keep theirs waiting. An
  upset there writes another lane's word into the slot of the lane in turn,
  or drops or repeats a word, and spoils a frame of each lane involved. The
  lane and slot of the write and of the commit stay on the voted field.
  Copy ``i`` of a lane's commit count
  advances when copy ``i``'s own vote of the lane field names that lane, so no
  copy depends on the single vote that addresses the memory. In the same way
  copy ``i`` of a read count skips or ends a frame on its own votes of the
  read turn and the synchronized commit count and on its own resets.
* The core side reads the lanes in a turn of its own, which steps every cycle
  and leaves the core reset two cycles after the corner turn's, because the
  store's core side leaves it through a two-stage chain. A lane is read in its
  turn when it has a frame to read and its last read issued more than four
  cycles earlier, so a lane's reads are at least eight cycles apart. The
  memory is read three cycles after the issue, the word is decoded two cycles
  later and handed over in the next, six cycles after the issue and so in the
  corner turn's cycle for the lane. The corrected and uncorrectable flags
  follow a cycle later, classified from the word's registered syndrome. The
  slot and place of the last three issues wait in three registers, and the
  lane of each read follows from the turn.
* The header of a committed frame is handed over within 18 core cycles of the
  lane clock edge that wrote it into the memory, and these latencies differ by
  at most 8 core cycles between any two frames. The frame's other words follow
  without further waiting for the lane.
* Each side's copy ``i`` of its state leaves reset through a
  ``reset_sync_chain`` requested by ``rst_lane_n[i] & rst_core_n[i]``, as in
  ``async_fifo``, so a reset of either domain resets the commit counts and
  their synchronizers. On the lane side the copy's registers take their
  reset from a second chain of the same request (``lane_reset_hold``), which
  holds it high and so drives their set/reset pins with no inverter, and the
  single registers from the vote of the first chains. The chains leave reset
  at the same edge, or a lane clock apart when the request ends close to
  one. A reset of the core domain also resets the read
  counts, the places and the reads on their way, and ``word_valid`` is low
  while it lasts. A reset of the lane domain alone does not cut a frame the
  core side has begun to read: its words are in the memory, which no reset
  touches, so the core side reads the rest of it, and only then does the read
  count follow the commit count, which the reset has returned to 0. Frames
  waiting but not begun are lost without a count. After the lane side leaves
  reset, each lane's puts are ignored until its next word with index 1, so a
  frame the lane was in the middle of is never committed. A reset of one copy
  only does not disturb the traffic.
* One upset in a copy of a count or of a synchronizer stage is voted away. An
  upset in a place, a read's slot or place on its way, a word on its way or
  the memory's data path can spoil at most the frame being written or read,
  and the next frame starts again at its slot's word 0. A memory word with
  one wrong bit is corrected on its read and counted, and every slot is
  rewritten by its lane every four frames.

The triplicated registers are, per lane, the commit count, its two
synchronizer stages and the read count, and for the whole store the two turn
counters and the write address's lane and slot fields.

Lane receiver
~~~~~~~~~~~~~

The pad goes through a DELAYF into an IDDRX2F, which gives four samples per
lane clock (Q0 the oldest), two per bit. One parity bit says whether samples 0
and 2 or 1 and 3 are the data samples, and the samples between them are edge
samples. An early-late detector compares every edge sample that lies between
two different bits with them. An edge sample equal to the bit after it means
the data reach the sampler early, so the delay should grow; one equal to the
bit before means the opposite. The votes are summed, and at +8 or -8 the DELAYF
takes one step (MOVE, DIRECTION). The sum restarts at zero after the lane clock
in which the DELAYF receives MOVE or a low LOADN, and no step is asked for in
that lane clock, since the sum still holds the step just taken. The restart is
taken from the flip-flops that drive the DELAYF rather than from the lane
control's vote, which keeps the voters off the tracker's timing path.

The lane control holds the tap as the DELAYF should have it, the parity, the
word alignment and the lock status, all triplicated in the lane clock. The
alignment is the bit count since the last symbol end, which grows by two a
lane clock, so it is kept as its parity and a one-hot phase of five steps.
The settle, comma and error counts take two bits each and the settle count a
flag besides, and a copy holds 32 bits. When
the tap reaches 116 or 12, the lane recentres: in one lane clock it pulls
LOADN low, which reloads the DELAYF to 64, and swaps data and edge samples.
While the lane is locked the recentre waits for a gap, the first two K28.5
after the last data symbol of a frame, or any time after 255 K28.5 in a row.
The frame need not be one the lane took, but an error or another control
symbol outside a frame shuts the gap until the next data. So a lane that
relocks after an outage recentres at the start of a gap and never in its last
symbols, where no K28.5 would follow to realign the words before the frame.
The reload moves the sampling point by 52 taps, 1.3 ns at 25 ps, which is
close to one sample spacing (1.67 ns), and the tracker takes up the rest.
The part of the waveform that the reload skips or repeats can drop or add one
bit. It lands among the idle symbols, and the next K28.5 realigns the words
before the frame, so the recentre needs no exact knowledge of the delay line's
latency. The sample parity follows the reload three lane clocks later, where
the project's models of the primitives show the change, and a lag of one or six
works as well in simulation.

===================================== ======================= ==============================
Figure                                Value                   Source
===================================== ======================= ==============================
Delay taps                            128 (0 to 127)          7-bit ``DEL_VALUE`` in the
                                                              Trellis database
Tap step                              25 ps                   assumed, from the ECP5
                                                              high-speed I/O documentation
Centre tap (``DEL_VALUE``, reload)    64
Recentre at tap                       116 or higher, 12 or
                                      lower
Margin to the end of the range        11 taps (275 ps)        covers one spectrum (5.12 us)
                                                              of drift up to 53 ps/us
Steps                                 one per 8 net votes,
                                      at most one per 7
                                      lane clocks
===================================== ======================= ==============================

The tap step only has to make the range longer than one sample spacing, and
the lane works with any step from 20 to 30 ps in simulation.

The word aligner looks for the comma (``abcdeif`` of K28.1, K28.5 and K28.7)
in the ten-bit windows ending at either bit of each lane clock, so it sees all
ten alignments every five lane clocks. Lock goes as follows:

* Hunting, the first comma sets the alignment and checking starts.
* Checking, three more decoded K28.5 at that alignment with no code or
  disparity error lock the lane. An error returns it to hunting, and a comma at
  another alignment restarts the check there.
* Locked, a comma at another alignment outside a frame realigns at once. Four
  code or disparity errors within a window of 15 symbols lose the lock. The
  errors of the two symbols after a realignment and of the four after a
  recentre are not counted.
* Every lock after the first since the configuration counts one relock. This
  includes the first lock after a reset of the lane domain, so a lane reset
  counts one relock for each lane that locks again, whether it was locked, down
  or silent when the reset came. A triplicated flag of the lane control
  (``u_locked_once``) records the first lock. It takes its value from the
  configuration only, and no reset clears it.

A clean lane locks within a few microseconds, because every gap holds 12 or 13
K28.5.

A frame starts with K27.7 right after a K28.5 while the lane is locked and not
settling. Its 140 bytes must all be data symbols without error. A control
symbol, a code or disparity error, or a loss of lock aborts it. The CRC runs
over all 140 bytes and must leave the residue 0xDEBB20E3. The frame is
accepted when the CRC passes and byte 0 equals the lane number with bits 7:4
zero. The enable plays no part here, because the corner turn judges each
frame by the enables it latched for the frame's block, which a write can
change only from three blocks on. The verdict takes two lane clocks after the
frame stage of the last byte. In the first the CRC is compared with its
residue, and the verdict, the events of the two counts and the put enable of
the lane are decided from it and registered. In the second the words are put
and the counts move, and their Gray codes follow a lane clock later. We split
them because the 32-bit compare, the verdict and the enable of the 64 put
flip-flops did not fit one lane clock with the third of margin, and in the
image the put enables, the word multiplexer and the counts' carry chains must
start from flip-flops. The Gray code registers are read by the error log in
the control clock and are placed near it, far from the path, so only the
code's XOR lies on the wire to them. The put enables take their lane from the
select stage's register rather than from the turn's vote.

* A frame with a bad CRC or aborted on the way counts in ``crc_gray``.
* A frame whose CRC passes but whose antenna number is wrong counts in
  ``number_gray``.
* A disabled lane keeps its lock and tracking and counts nothing.

The counts wrap at their width. They start at zero with the configuration and
no reset restarts them, so the error log takes every change as new events.
The relock count moves a lane clock after the lane control reports the lock,
because its pulse is registered first and enables the count, to keep the vote
off the count's carry chain.

The frame goes into the store while it comes in and stays invisible to the
reader until its verdict. Each payload word is put with its index 1 to 16 from
the verdict stage, so the enable of the put flip-flops comes from flip-flops
only. The header carries the count of clamped parts, which is known only at
the end, so an accepting verdict puts the header last, with index 0 and
``put_commit``. Counted from the lane clock of the byte's frame stage, the
outputs move as follows:

================================================= ===============================
Output                                            Lane clocks after the byte
================================================= ===============================
``put_valid`` of payload word ``k``               3 after byte ``8k + 7``
``put_valid`` with index 0 and ``put_commit``     3 after byte 139
``crc_gray`` or ``number_gray`` of a judged frame 4 after byte 139
``crc_gray`` of an aborted frame                  4 after the symbol or the lane
                                                  clock that aborts it
================================================= ===============================

The last payload word is put at least 16 lane clocks before the header, well
within the store's rule of one word every five lane clocks at most. Any other
end of the frame puts nothing more, including a verdict on a disabled lane,
and the words already put are overwritten by the lane's next frame. The store
never refuses a word, so a frame is never lost for want of room. After a reset
of either domain the store takes the lane's puts again from its next payload
word 1, so a frame the lane was in the middle of is dropped without a count.

Shared frame path
~~~~~~~~~~~~~~~~~

A lane ends a symbol at most every fourth lane clock (every fifth on a steady
line, and four after a realignment), so ``lane_frame`` decodes and parses the
symbols of all four lanes of a group with one 8b/10b decoder, one CRC step, one
clamp and one verdict. It takes the lanes in turn, one a lane clock. The turn is
a 2-bit count, triplicated in the lane clock and never reset, and the lane of
each stage is registered from its vote every clock, so an upset of a stage's
lane spoils at most the symbols of one clock.

The lane receiver gives the frame path the 11-bit window of each symbol with a
strobe and the bit at which the symbol ends. The window waits in a register of
its lane until the lane's turn, and the path then moves the symbol through the
select, the decoder's two stages, the frame stage and the check to the
verdict. What the path keeps of a lane between two of its symbols, the running
disparity, the frame state, the CRC, the header fields, the payload word being
assembled and the two reject counts, sits in rings of four registers that turn
every clock. A lane's context therefore comes round to the end of its ring in
exactly the clock in which the lane's symbol reaches that ring's stage, and no
multiplexer picks it. The rings of the frame state and of the disparity are
reset with the side's voted lane reset, which leaves every lane's context
alike, and the field ring needs no reset because a frame start sets what the
frame reads. The count rings are never reset, which is why the turn is not
either, since a turn restarted while the rings go on would hand each lane
another lane's counts.

The stage of each lane in a lane clock whose turn vote is ``n``:

============ ============ ==================================================
Stage        Lane         Work
============ ============ ==================================================
Select       ``n``        The lane's waiting window is aligned to its symbol
Decode 1     ``n + 3``    Sub-block lookup
Decode 2     ``n + 2``    Code and disparity checks, disparity ring, classes
                          of the lane's frame state
Frame        ``n + 1``    Frame state, CRC, header fields, payload, events
Check        ``n``        Residue compare, gap, verdict, count events and
                          put enables
Verdict      ``n + 3``    Puts, commit and counts, whose Gray codes are
                          registered in the next clock
============ ============ ==================================================

The frame stage of a symbol comes 4 to 7 lane clocks after the lane clock in
which the lane offers its window, against 3 when each lane had its own frame
path, and the symbol events, the frame state and the gap reach the lane
control as many clocks later. The wait is 0 to 3 lane clocks for the lane's
turn and one for the select register. The lane control needs only that each
symbol's events arrive in order and before the lane's next symbol reaches the
frame stage, which holds because a lane's symbols are at least four lane
clocks apart. Each lane's lock and settle flags are taken a clock before its
frame stage, so a loss of lock aborts a frame at the lane's next frame stage,
one to four lane clocks after ``locked`` falls instead of in the same lane
clock. A symbol of the lane in that frame stage is taken as if it had come
with the abort. At most it puts a payload word of the aborted frame, which is
never committed, and the gap count after the abort is one symbol lower, which
can hold a recentre back by one symbol on a line of K28.5 only.

What the frame stage needs from the lane's frame state alone is taken in the
same clock as the lock flag: the classes of the byte index, the next index
and gap count, and whether a K27.7 would start a frame. It comes from the
ring's element before the last, which holds the same lane's state a clock
earlier, so the frame logic combines the decoded symbol with flip-flops only.

The worst cases are these.

* All four lanes offer a window in the same lane clock. Each waits for its own
  turn, the last three lane clocks, and its next window comes four lane clocks
  after its first at the earliest, so none is overwritten before it is taken.
* A lane relocks. Its realignment can end two symbols four lane clocks apart,
  which still leaves each window taken before the next one. The other lanes'
  turns do not move.
* A window arrives while its lane's context is being written. The window waits
  in its own register, and every stage reads and writes a lane's context in
  that lane's own clock of the turn, so the symbol before it has left each
  stage four lane clocks before the new one reaches it. A frame start, which
  clears the CRC and the clamp count, comes at least a symbol after the last
  byte and so after the verdict has read them.

``dec8b10b`` takes ``valid`` and ``code[9:0]`` (bit ``a`` in bit 0) and gives
``valid_out``, ``data``, ``k``, ``code_error``, ``disparity_error`` and their
OR ``error`` two clocks later, with its running disparity ``rd`` (1 for RD+).
After a code the disparity follows the code's weight, and a balanced code that
is valid only at the other disparity leaves that other one. With ``STREAMS``
above 1 it serves that many streams in turn, a clock each, and keeps the
disparity of each in a ring. ``enc8b10b`` gives ``code[9:0]``
combinationally from ``data``, ``k`` and its running disparity ``rd``, which
advances at a clock edge with ``valid``. ``k`` with a byte that is not one of
the twelve control characters encodes the byte as data. ``crc32_d8`` is one
combinational byte step of the CRC (``next`` from ``crc`` and ``data``).

Corner turn to broadcast
------------------------

The corner turn reads block ``b`` channel by channel and spectrum by spectrum,
one vector every 6 core cycles: 64 x 16 vectors in 6144 cycles.

=================== ==== =======================================================
Signal              Dir  Content
=================== ==== =======================================================
``vec_valid``       out  One-cycle strobe, at most one every 6 cycles
``vec_data[255:0]`` out  Signal ``s = 2a + p`` in bits ``8s+7:8s``, real in the
                         high nibble, zero when the frame is missing
``vec_chan[5:0]``   out  Channel
``vec_spec[3:0]``   out  Spectrum within the block
``vec_block[3:0]``  out  Block number modulo 16
=================== ==== =======================================================

The corner turn also gives, in the core domain, the block strobe and number,
the timebase state and flags, and the flagged counts of each block read, as
listed under *Corner turn and timebase*.

Corner turn and timebase
------------------------

``corner_turn`` holds 512 codewords per antenna. A word holds four channels, X
and Y, of one spectrum (the payload word of the frame), at address ``{block mod
2, spectrum, channel group}``. Four write groups of four lanes each take one
word a cycle from their lane store, a lane in turn, and write accepted frames
by spectrum number as corrected codewords. The four antennas of a group share
one bank of 2048 codewords, eight block RAMs in 2048 x 9 mode and 32 in all,
with antenna ``4g + p`` at the addresses from ``512p`` of bank ``g``. A bank
has one write a cycle at most, since its group takes one word a cycle. The
triplicated timebase decides which frames are accepted and when each block is
read, and the read side decodes, zeroes missing frames and gives one vector
every 6 cycles.

============================ ==== =====================================================
Signal                       Dir  Content
============================ ==== =====================================================
``clk``                      in   Core clock
``rst_n[2:0]``               in   Core domain reset, one per copy
``word[4][63:0]``            in   Word of lane store ``g``, as in the lane table above,
                                  of lane ``4g + n`` in the cycles whose turn is ``n``.
                                  The turn counts up every cycle from 0 in the first
                                  cycle after the reset.
``word_check[4][7:0]``,      in   Its check bits as stored and its syndrome
``word_syndrome[4][7:0]``
``word_first[3:0]``          in   First word of a frame
``word_valid[3:0]``          in   Word present, taken in the same cycle
``word_uncorrectable[3:0]``  in   The store's pulse for the word taken a cycle earlier.
                                  Such a word is stored as zeros, and a header with it
                                  drops its frame.
``lane_locked[15:0]``        in   ``locked`` of each lane, synchronized here
``lane_enable[15:0]``        in   ``LANE_ENABLE``, synchronized and latched here
``vec_*``                    out  As in *Corner turn to broadcast*
``blk_start``                out  With ``vec_valid`` of the first vector of a block
``blk_number[43:0]``         out  Block being read, set with ``blk_start``
``timebase_state[1:0]``      out  ``STATUS`` bits 5:4, registered, a cycle behind the
                                  timebase
``timebase_flags[2:0]``      out  Bit 0: one-cycle strobe a cycle after a
                                  reacquisition starts. Bit 1: free-running (dump
                                  flag 3). Bit 2: running on a tie (dump flag 4).
                                  Registered like ``timebase_state``.
``timebase_spectrum[47:0]``  out  16 times the timebase's block, for ``TIMEBASE_LO/HI``.
                                  It changes 8 cycles before ``blk_start``.
``lane_flagged[15:0]``       out  ``LANE_FLAGGED``: lanes with a refused frame in the
                                  last whole block
``frame_rejected[15:0]``     out  One-cycle pulse for each refused frame of a lane
``flag_valid``               out  One-cycle strobe once per block read
``flag_count[16][11:0]``     out  Flagged sample parts of each antenna in the block of
                                  ``blk_number``, from ``flag_valid`` until the read
                                  reaches channel 32 (2979 cycles)
``ecc_corrected[15:0]``      out  With ``vec_valid``, bit ``a``: the word of antenna ``a``
                                  or, in channel 1, its slot record was corrected
                                  (memory 1)
``ecc_uncorrectable[15:0]``  out  The same for an uncorrectable word or record
============================ ==== =====================================================

Acceptance
~~~~~~~~~~

A frame's arrival is four cycles after the store issues the read of its header,
two cycles before the store hands the header to the write group. The timebase
counts fifths of a cycle, 36,864 to a block, and the read of block ``b`` starts
in the first cycle of block ``b`` of that count, whose count is 0 to 4. Let
``x*`` be the arrival less ``460.8 k`` less the start of the read of the
frame's block as the count has it, for spectrum ``k`` of the block. This is the
specification's ``x`` plus 0 to 0.8 cycles. The arrival offset
``o = x* + 7767.6`` cycles is zero at the centre of the window. A frame is
accepted when

* its header carries the tag, its lane's antenna number and no uncorrectable
  error,
* the timebase ran (state 1 or 2) in the cycle after the header was taken and
  still runs, and the lane is enabled for the frame's block (see below),
* ``|o|`` is at most 929.4 cycles (4647 fifths), so ``-8697.0 <= x* <=
  -6838.2``,
* and its slot can be written in the cycle that decides on the frame, 2 cycles
  after its first payload word is taken.

For spectra 0, 5, 10 and 15, whose ``x`` is a whole number of cycles, the
window is exactly ``-8697 <= x <= -6839``. A slot can be written for block
``b + 1`` at any time, for block ``b`` until the read of block ``b`` issues its
vector of channel 0 and that spectrum, and for block ``b + 2`` once the read of
block ``b`` has issued its vector of channel 63 and that spectrum, with ``b``
the block of the timebase. When the store hands over the frame's words back to
back, the slot check never refuses a frame inside the window.

The decision sets the frame's valid bit. Each word reaches the bank a cycle
after its own decision stage, before its first read, because a bank is read one
to four cycles after the read's issue. The write group flips the check bit that
the word's syndrome names, if any, and writes the corrected codeword, so one
upset of the data, check bits or syndrome between the store's decoder and the
bank leaves one wrong bit in the bank word, which its read corrects and counts.
A frame with status bit 0 set is checked in the same way but neither written
nor made valid. A frame cut short by a new header keeps its valid bit and what
it wrote. A refused frame gives ``frame_rejected`` and flags its lane.

The timebase latches the synchronized enables when the read of each block
starts, and a frame of block ``k`` is judged by those latched at the start of
block ``k - 2``. It keeps three sets, for its own block and the two after it,
which move on with the block number at every wrap. While the timebase does not
run they move on every cycle, so all three hold the synchronizer's value when
it starts. A write group picks the set by the block
distance of the header, takes that of the next block for a header of no near
block, and keeps the bit with the frame. A ``LANE_ENABLE`` write completed
during the read of block ``b`` therefore applies to the frames of blocks ``b +
3`` on, in whole blocks, and a disabled lane's frames are neither accepted nor
refused. A frame of any other block, a number reject for example, is judged by
the enables latched for the block after the timebase's, so a write acts on it
from the second block start after the write.

Timebase
~~~~~~~~

After the core reset the timebase counts 16 blocks, 117,965 cycles (1.31 ms).
The lanes enabled and locked (after the synchronizer) at the end of the 16th
block vote. Each voter in lane order serves as a candidate. The timebase is
loaded from the candidate's next header so that its offset is zero. It then
looks at each voter in lane order for its next header that reaches the
timebase at least 8 cycles after the look began, and so was measured after the
load. A voter belongs to the candidate's group when its offset lies in ``[-10,
1848.6)`` cycles, a window width that allows 10 cycles for the jitter of one
lane's arrivals. A candidate whose header does not come within 1024 cycles is
skipped, and so is a voter in the look.

The largest group wins. Between groups of equal size and different members the
one whose lowest lane is lower wins, and the timebase runs on a tie. The winner
is loaded once more from its next header (if that does not come within 1024
cycles the vote starts again), the voters are looked at again for the lowest
and highest offset in the group, and the timebase is slewed by one fifth a
cycle until the middle of the two lies at offset zero. It then runs (state 1)
and never moves again. With 16 lanes a vote takes 75,000 to 135,000
cycles (0.8 to 1.5 ms), and at most about 305,000.

The first block read after a vote, the start block of dump 0, is the first
whose read starts at least 8697 cycles after the first cycle in which the
timebase runs, so every frame of it inside the window arrives while frames are
accepted. That is two or three blocks after the block in which the timebase
starts to run, and frames of earlier blocks are neither accepted nor refused.

If no lane votes, or no candidate's header comes, the timebase starts at block
0 with a read at once and runs free (state 2). Lanes that lock later are
checked against the running timebase like any other.

In the last 20 cycles of each block the timebase checks the lanes in lane
order, one a cycle. A lane is live when it is enabled and locked at its turn,
and it counts as outside when no frame of it came inside the window between
the start of the block and its turn, so a frame in the last 20 cycles of a
block can go uncounted. When more than half of the live lanes were outside for
16 blocks in a row, the timebase votes again at once, at the end of the 16th
block, among the lanes live then (``timebase_flags`` bit 0). A block in which
the timebase started to run too late for the whole check counts as good. A free-running timebase reacquires the same way once
lanes lock. While it votes, no frame is accepted, no block is read and the
valid bits are cleared. The sequencer sees the vote as the timebase leaving
states 1 and 2 and the next block number as a jump.

Read
~~~~

The read of block ``b`` starts in the first cycle of block ``b``. Vector ``n``
(channel ``n / 16``, spectrum ``n mod 16``) is issued 6n cycles later and
leaves on ``vec_valid`` 8 cycles after its issue. Each bank is read at ``{b mod
2, n mod 16, n / 64}`` for its four antennas in four turns, one a cycle, and a
decoder per bank corrects the 16 bits of the vector's channel. A word is
decoded four times a block, and a corrected or uncorrectable word is reported
once, at its read for the first channel of its group, and only when its slot is
valid. Slots without a valid bit read as zero. The valid bits of spectrum ``k``
in the half are cleared a cycle after the issue of vector ``1008 + k``. A set
in that cycle wins, because it can only be for the block two ahead.

``flag_count`` of antenna ``a`` is 128 for each spectrum of the block without a
valid bit, plus the clamped-part count from the header of each one with a valid
bit. It is summed during channel 0 and given with ``flag_valid``, five cycles
after the issue of vector 15, and cleared a cycle after vector 512 is issued.

Slot records
~~~~~~~~~~~~

The valid bit and the clamped count of a slot form a 9-bit record, kept as a
(14,9) codeword in 18 bits of a block RAM row. Each write group has a block RAM
pair of 16 rows for each half of the slots, with the four records of one
spectrum in a row (16 block RAMs in all). An accepted frame writes its own
record. A release writes its row with every valid bit clear and keeps a frame
set in the same cycle. When the decision on a frame of another row of the same
half takes the write port, the release waits, at most four cycles, which is long
before the row is read again. While the timebase does not run, a sweep writes
cleared records to one row of each half a cycle. The timebase stops for at
least 17 cycles (a vote in which no lane is live any more), so all 16 rows are
cleared before a frame can be accepted again.

The write port takes its address, enables and codewords through a register, so
a set reaches its row two cycles after the decision. The row is read a cycle
after each issue, so the order of sets and reads that the slot check gives is
the same as with an unregistered port. The syndrome of each record is
registered a cycle later, one part for each half, since the block RAM's output
comes late in its cycle. The other half reads as zeros, whose syndrome is zero,
so the two parts are added behind the register. The corrected records hold
from the third cycle after the issue until the next read's.

A single-bit error in a record is corrected on every read. A record with a
double error reads as a missing frame, zeros counted as 128 flagged parts. Each
record of the half being read is reported once a block, corrected or
uncorrectable, with the vector of channel 1 and its spectrum on
``ecc_corrected`` and ``ecc_uncorrectable``, where the banks report nothing.
Every row is rewritten by its release once every two blocks while the read
runs (163.84 us), and by the sweep while the timebase stops. After the
timebase starts, the first read of a block is at most three blocks away, so
no row goes unwritten for more than five blocks (409.6 us). That is the
records' scrub interval.

Triplication
~~~~~~~~~~~~

The timebase count and block, the read sequencer, the acquisition state, the
registered state for the sequencer (``u_report``), the latched enables
(``u_enables``) and the synchronizers of ``lane_locked`` and ``lane_enable``
are ``tmr_reg`` state. Each
copy computes its next state from its own vote, with its own block increment
and its own lane synchronizer, and shares no voter or next-state logic with the
others. The acquisition looks at one lane a cycle and keeps each group as a
mask that shifts in its members in lane order, with the lowest member and
whether it differs from the best group, so no step compares all 16 lanes at
once. The acquisition count keeps three flags beside it for its tests (a load
may take a header, a look may take one, the timeout), and the candidate keeps
its voter bit as the lane looked at does, so neither test waits for a compare
or a select in front of the step.

The datapath takes the timebase and whether it runs (``accepting``) from
registers loaded every cycle with the vote of the copies' next states, so the
write groups' compares start at a flip-flop and not behind two voters. The run
flag's next value comes from the few ways into and out of states 1 and 2 (a
centring that ends, a start with no lane, a reacquisition), not from the next
state. An upset in these registers spoils one cycle's compares, like any
datapath register. The lane looked at and the lead are votes of the state, as
their next values come late. The write groups' frame state, the slot records, the
read pipeline, the bank contents and the lane flags are datapath. An upset
there can spoil one frame, one vector or one block's counts or flags. The lane
flags only collect the write groups' refusals, which are datapath themselves,
and are rewritten every block, so triplicating them would protect nothing that
their source does not already expose. A header that
passes through an upset datapath register during a vote can misplace the read
phase, and the reacquisition rule repairs that within 16 blocks if most lanes
end up outside the window.

A single-bit error in a slot record is masked by its code. An upset in the
write register, in a waiting release or in the release strobe can leave the
row of one spectrum valid for the four antennas of one group, or clear another
row of that half, and spoils one block of that spectrum. The read is timed by
the timebase alone, so a wrong valid bit cannot stall or misalign the array.
Triplicated, the valid bits took about 3800 LUT4 and 1536 flip-flops, and as
single flip-flops with a column select about 1,150 LUT4.

Each lane's held slot number carries a parity bit from its header, and the
bank address takes that parity with it, folded with the lane and word number.
A frame whose slot number fails the check at its first payload word, where
the slot is decided, writes nothing and takes no valid bit, and a bank write
whose address fails is dropped. An upset in the slot number, which would send
the frame's words into the slot of another spectrum or block of the same
antenna, so loses only the frame itself. An upset after the first word stops
the frame's later writes but leaves the valid bit set, so those words read as
the ones last written to that slot, the same spectrum two blocks earlier,
without a flag. That spoils one spectrum of one antenna in one short
integration.

Array to plane
--------------

The array has three rows of 32 cells. Row ``r`` gives the 192 slot sums of a
channel, two per cycle, in the 96 cycles after the channel's last vector:

=================== ==== ======================================================
Signal              Dir  Content
=================== ==== ======================================================
``acc_valid[r]``    out  Word present
``acc_chan[r]``     out  Channel
``acc_block[r]``    out  Block number modulo 16
``acc_word[r]``     out  0 to 95. Slots ``2w`` and ``2w + 1`` of the row
``acc_re0/im0[r]``  out  Sum of slot ``2w``, 12-bit signed
``acc_re1/im1[r]``  out  Sum of slot ``2w + 1``
=================== ==== ======================================================

Slot ``6k + m`` of row ``r`` is slot ``m`` of cell ``32r + k``. The tile table
gives the product of each cell slot, or none for the 32 unused slots, whose sums
are zero.

Array ports
-----------

``xcorr_array`` holds the operand broadcast and the three rows of cells. The
broadcast registers each vector, turns every sample into a row and a column
operand form and holds them until the next vector. A register tree carries the
held forms to the two halves of each row, each half keeping only the forms its
cells read. Below each half, four quarter nodes pick every cycle the two
operands of the slot for their four cells. The vector's control goes through
the same stages, so a row's output always follows its input by the same number
of cycles. Each cell multiplies one slot per cycle, six cycles per vector, and
during the last spectrum of a channel it encodes each final sum and writes it
into its shadow store. The row head reads one word per cycle and decodes it.

=========================================== ==== ================================
Port                                        Dir  Content
=========================================== ==== ================================
``clk_core``                                in   Core clock
``rst_n[2:0]``                              in   Core reset, one per copy of the
                                                 bank and the word counter
``rst_n_voted``                             in   Core reset for the datapath
``vec_valid``, ``vec_data[255:0]``,         in   As in *Corner turn to broadcast*
``vec_chan[5:0]``, ``vec_spec[3:0]``,
``vec_block[3:0]``
``acc_valid[3]``                            out  As in *Array to plane*, one
                                                 element per row
``acc_chan[3]``, ``acc_block[3]``            out  Six and four bits
``acc_word[3]``                             out  Seven bits
``acc_re0[3]``, ``acc_im0[3]``,              out  12-bit signed
``acc_re1[3]``, ``acc_im1[3]``
``corrected[5:0]``                          out  Slot read with a single-bit
                                                 error, corrected
``uncorrectable[5:0]``                      out  Slot read with a double error,
                                                 sent as stored
=========================================== ==== ================================

The parameter ``RISE`` (default 2, at least 2) is the number of register stages
between the broadcast root and the halves of row 0. Rows 1 and 2 lie closer to
the corner turn and take ``RISE - 1`` (see operand broadcast). The words of a
channel leave a row on 96 consecutive cycles in the order of ``acc_word``, all
three rows in step. Word 0 is on the outputs ``17 + RISE`` cycles (19 by
default) after the cycle in which ``vec_valid`` marks the channel's last
vector. Vectors must be at least 6
cycles apart, and every channel must bring its 16 spectra in order from
``vec_spec`` 0, which the corner turn does from its first read after a reset.
While ``rst_n_voted`` is low the array ignores ``vec_valid``, and ``acc_valid``,
``corrected`` and ``uncorrectable`` are low. The cells and the tree nodes have
no reset, so ``rst_n_voted`` must stay low for at least ``FLUSH_CYCLES`` (112)
cycles with the clock running before the outputs follow these rules from any
power-up state. The core reset gives 128.

Bit ``2r + n`` of ``corrected`` and ``uncorrectable`` is the decoder of row
``r`` for its cells of parity ``n``. A bit is high for one cycle per slot read
with an error, so several bits can be high together, and each counts one error
of memory 2 (the plane) in the status packet. The pulse of an odd slot comes in
the cycle its word is on the outputs, and that of an even slot three cycles
earlier, so the pulses of a channel lie between 3 cycles before its word 0 and
its word 95. A slot with a double error goes out as it was stored.

Operand broadcast
~~~~~~~~~~~~~~~~~

The root, ``array_broadcast``, registers the vector and then its 64 forms, the
row and column form of each sample, which stay until the next vector. Each row
takes the forms its cells read through its risers (two for row 0, one for rows
1 and 2) into two half nodes, which hold the forms of their 16 cells. The
floorplan puts row 0 36 tile rows from the corner turn and rows 1 and 2 12
rows from it, so every row has a register stage at most every 12 rows.

A quarter node, ``array_quad``, serves four neighbouring cells. It keeps their
slot phase, restarted by every lead, and in the cycle before each multiply it
registers the slot's column form for each cell and its row form for each
group of cells. A group is a set of cells of the quarter whose used slots read
the same row signals, so one row register serves all four cells in most
quarters (34 row registers for the 96 cells, 17 of them serving four). An
unused slot selects no column, so its product is zero whatever its row
operand. The quarter node also registers the slot's control once for each
pair of cells: the clear of the last accumulator before a first spectrum, the
accumulators' enable, the store write and the slot number.

Taking cycle 0 as the one in which ``vec_valid`` marks a vector, row 0 times it
as follows. Rows 1 and 2 have each step from the half node on one cycle
earlier.

================= ===================================================== ==========
Cycle             Register                                              Loads
================= ===================================================== ==========
1                 Root input register, ``lead``
2 to 7            Root forms, held until the next vector                3 risers
3 and 4           Risers of row 0, held (rows 1 and 2 have the first)   1 or 2
5 to 10           Half forms, held                                      up to 4
                                                                        picks
``6 + m``         Quarter operands of slot ``m``                        1 to 4
                                                                        cells
``7 + m``         Multiplier operand registers (DSP block)
``8 + m``         Product register (DSP block)
``9 + m``         Re and Im fields, then the accumulator or the store
================= ===================================================== ==========

A half form feeds the picks of at most four operand registers in at most three
quarters of its half. A quarter's row register drives the multiplier inputs of
up to four cells of that quarter, and each column register those of one cell.
The floorplan binds every cell's multiplier to its row of sites but not to a
column, so how far apart the cells of a quarter lie is left to the placer.

Shadow store and row head
~~~~~~~~~~~~~~~~~~~~~~~~~

Each cell has a LUT RAM of 16 words of 30 bits (eight DPR16X4), the shadow
store. Slot ``m = 2p + n`` of a channel is encoded with the (30,24) code and
written at entry ``{bank, n, p}`` in the cycle the adder gives its final sum, so
the store needs no extra registers. The bank is a triplicated bit of the row
that toggles with every channel's last spectrum at the row input. Its three
copies are registered once per half row and voted in each cell.

A read names a bank and a pair ``p`` (3 for none) and carries a check bit that
makes its ones even. It passes from cell ``k`` to
cell ``k + 1`` three cycles later. Cell ``k`` gives slot ``2p`` while its own
read names a pair and slot ``2p + 1`` while the read it has passed on does, and
zero otherwise or for an unused slot. In any cycle the two cells being read
are neighbours, one even and one odd, so each row gathers its even and its odd
cells in two OR trees, registered in each half and at the head. A half ORs
its eight even and eight odd cells in two levels of LUTs. An unread cell gives
zero, which is a codeword. The head decodes each tree, then
swaps the two so that one carries the even slots and the other the odd slots,
and holds each even slot three cycles to pair it with its odd partner. Word
``w`` therefore comes from cell ``w / 3``. The reads of cell 0 start ``RISE +
11`` cycles after the channel's last vector (13 by default), so slot 4, read in
the third of them, was written two cycles before in row 0 and three in rows 1
and 2. The reads of a channel end in cell 31 99 cycles later, while the next
channel writes the other bank.

Upsets
~~~~~~

The shadow store carries the (30,24) code, and its traffic is its scrubber, as
for the FIFOs. Every entry is written during a channel's last spectrum and read
once, at most 98 cycles (1.1 us) later, and the next write of the entry comes
two channels later, so no content outlives its channel. A single-bit error in
an entry, or in a gather register or the head register it passes, is corrected
at the head and counted. A double error is counted as uncorrectable, and the
slot goes out as stored and spoils that short integration of the channel. The
encoder, the read address and the pick of a slot are datapath like the
accumulators, and an upset there spoils one word of one channel's block sums
without being counted. An entry of an unused slot is never read, so an error
in it is neither seen nor counted.

A cell reads only for a read whose check holds. One flipped bit in a stage of
the read chain leaves the read odd, and every cell after it ignores it. Without
the check, an idle stage turned into a read made two cells drive one tree, and
the head decoded the OR of two codewords as about fifty corrected and
uncorrectable words. A real read that is upset is dropped the same way, so the
slots of that pair in the cells after it read zero, which spoils that
channel's sums of the row without a count. The check costs one flip-flop a
stage, 291 in the array.

The bank is the one bit whose upset could outlast a channel, because a wrong
bank in one cell would keep writing where the head does not read. It is
therefore triplicated in the row, and an upset in one of its per-half copies is
outvoted in the cells. The start of the head's reads, the swap phase and the
word counter restart with every channel, and the counter is triplicated as
before. Copy ``i`` of the bank and of the counter is reset by ``rst_n[i]``, so
an upset in one reset synchronizer resets one copy only, and the other two
repair it.

The tree nodes and the quarter nodes are datapath too, and each of their
registers serves at most four cells of one row. An upset in a held form or an
operand register spoils products of those cells in one vector. An upset in a
quarter's slot phase or slot control spoils the sums of up to four cells in
the channel being accumulated. A wrong enable, for example, turns one pair's
accumulator rings by one place, and the channel's sums of those cells come
out wrong, but the next channel's first spectrum clears every slot before it
adds, so the error ends with the channel. A wrong write or slot number changes
one entry of the bank last written. That spoils one slot of the channel being
read from it, or of the channel now accumulating, and the next write of the
bank rewrites every entry. Every lead restarts the phase,
and the reads, the swap phase and the word counter take no timing from the
cells, so no such upset stalls a row or shifts its words. Each of them spoils
one channel's block sums in a few cells, and so at most one short
integration.

Cell
~~~~

The cell, ``array_cell #(.CELL(n))``, is tested with its quarter node,
``array_quad #(.BASE(b))`` for cells ``b`` to ``b + 3``, through the ports
below. Its multiplier is ``array_mult``, one MULT18X18D with the operand and
product registers of the DSP block, so a simulation of the cell also needs
``rtl/array/array_mult.sv`` and the model in ``sim/ecp5/MULT18X18D.sv``.
Neither has a reset. From any state their outputs are quiet (``unload`` low,
``read_out`` pair 3, ``sum`` zero) after ten cycles with ``lead`` low and
``read_in`` pair 3.

=================== ==== ========================================================
Quarter node port   Dir  Content
=================== ==== ========================================================
``clk``             in   Core clock
``lead``            in   High for one cycle, one cycle before a vector's forms
``first``, ``last`` in   The vector's ``vec_spec`` is 0 or 15
``form_in``         in   9-bit operand forms of the half (parameter
                         ``IN_MASK``, all 64 by default), held with ``first``
                         and ``last`` for the 6 cycles after ``lead``
``row[4]``          out  Row form of each cell's slot, one register per group
``col[4]``          out  Column form of each cell's slot, zero for an unused
                         slot
``clear[4]``        out  Clear the last accumulator, ahead of a first spectrum
``active[4]``       out  Turn the accumulator ring
``write[4]``        out  Write the adder's sum into the store
``slot[4]``         out  Slot of the adder's sum
=================== ==== ========================================================

=================== ==== ========================================================
Cell port           Dir  Content
=================== ==== ========================================================
``clk``             in   Core clock
``row``, ``col``    in   The cell's operand forms from its quarter node
``clear``           in   The cell's control from its quarter node
``active``          in   As ``clear``
``write``, ``slot`` in   As ``clear``
``bank[2:0]``       in   Three copies of the bank written, voted in the cell
``read_in``         in   Read of the even slots, a ``read_t``
                         ``{bank, pair[1:0]}``, pair 3 for none
``read_out``        out  ``read_in`` three cycles later, the read of the odd
                         slots and the next cell's ``read_in``
``sum``             out  Slot read, a ``sum_code_t`` ``{check, {re, im}}``,
                         a (30,24) codeword with 12-bit ``re`` and ``im``
``unload``          out  High in the cycle the sixth sum is written
=================== ==== ========================================================

Form ``s`` (0 to 31) is the row form of signal ``s`` and form ``32 + s`` its
column form. A form is a 5-bit high field ``h`` over a 4-bit low field ``l`` and
stands for the operand ``h * 2^9 + l``. The row form of a sample is
``{xi - [xr < 0], xr}``, so its operand is ``A = xi * 2^9 + xr``, and the column
form is ``{yr - [yi < 0], yi}``, for ``B = yr * 2^9 + yi``. The product ``A * B``
holds the signed 9-bit fields ``H``, ``M`` and ``L`` at bits 18, 9 and 0, and a
slot adds ``Re = M`` and ``Im = H - L``. ``H - L`` lies within -121 and 120, so
the cell subtracts only the low eight bits of the two fields. A slot sum wraps
modulo 2^12, which only a part of -8 can reach.

Re and Im are added in one carry chain of 26 bits, ``{re, guard, im, spare}``.
The raw field above a negative lower field is one short, and that borrow
enters through the spare bit for Im and through the guard bit for Re. The
guard bit holds the borrow on both inputs, so its carry out is exactly the
borrow whatever Im carries into it, and an Im sum that wraps never reaches Re.

In the six cycles after ``lead`` the quarter node picks slots 0 to 5 in turn,
and the cell multiplies each a cycle later. For the last spectrum slot ``m`` is
written at the end of the cycle ``5 + m`` cycles after ``lead``, and ``unload``
is high 10 cycles after ``lead``. The read of a slot returns its sum in the same
cycle, from the cycle after its write.

Tile table
----------

``scripts/gen_tiles.py`` writes the table for both the model and the RTL
(``rtl/generated/tile_pkg.sv``, package ``tile_pkg`` with
``ROW_SIG``, ``COL_SIG`` and ``PRODUCT`` indexed by cell and slot, -1 where
unused). Fold ``f`` (0 to 7) pairs antenna rows
``f`` and ``15 - f``. Its 36 column positions are the signals ``2j + q`` for
``j`` from ``f`` to 15, then for ``j`` from ``15 - f`` to 15, then two empty
positions. Cell ``12f + k`` takes positions ``3k`` to ``3k + 2``. Slot
``m = 3p + n`` of the cell multiplies row signal ``2i + p`` by the column signal
at position ``3k + n``, where ``i`` is the row antenna of that position, and
carries product ``4 * bl(i, j) + 2p + q``.

Plane to drain to SRAM controller
---------------------------------

Channel ``c`` with ``s = c mod 16`` integrates short integrations whose first
block ``b`` has ``b mod 16 = s``. The plane's update of channel ``c`` in such a
block writes instead of adding. The drain reads the 288 words of the channel
between its last update and that first write, one block later.

Dump ``d`` of channel ``c`` holds the short integrations whose first block lies
in ``[B(d) + s, B(d+1) + s)``, where ``B(d)`` is the block of the dump's
boundary. The sequencer in the core domain latches M at each boundary and gives
the drain ``B(d)``, ``d`` and the flags of the dumps in flight.

The drain sends each finished short integration to SRAM controller ``(c >> 4) &
1`` as 545 words through the controller's clock-crossing FIFO: a header word
``{chan, dump[15:0], buffer, first_of_dump, last_of_dump, lost}`` and 544 sum
words ``{chan, product[9:0], re[15:0], im[15:0]}`` in product order.
``last_of_dump`` marks the channel's last short integration of its dump. The
header is sent even when the sums are lost, and is then sent alone (see plane
and drain). The controller follows the rules of the protocol models document:

* it clears the channel and buffer's flag and counts on ``first_of_dump``,
* it takes a header only when no write is in flight, and decides write or add
  for the whole short integration from the flag at that time,
* it writes the sums while the flag is clear and adds them while it is set,
* it sets the flag and counts one summed short integration once all 544 sums of
  the short integration have landed,
* a short integration ended early by a header with ``lost`` (a cut) or by a sum
  that failed its retry clears the flag and the summed count, and its earlier
  short integrations in the dump are counted as dropped,
* after a reset of the SRAM domain it discards sum words until a header.

A long-term sum is one (72,64) codeword ``{check, im[31:0], re[31:0]}`` in two
SRAM words: bits 35:0 at the even address and 71:36 at the odd one. With ``u``
the channel's index within its SRAM (``c & 15`` for channels below 32, ``16 +
(c & 15)`` for the others), the address of half ``h`` of product ``k`` is
``2 * ((32 * buffer + u) * 544 + k) + h``, and buffer ``d & 1`` holds dump ``d``.
Words from 69,632 up hold the register shadow.

Plane and drain
---------------

``plane`` holds the short sums, updates them from the array and drains the
finished short integrations. Each array row has its own 6144 words in three
groups of 2048 words, and each group is eight DP16KD in 2048 x 9 mode, so the
plane takes 72 block RAMs and needs no output multiplexer across depth. Word
``w`` of a channel (slots ``2w`` and ``2w + 1`` of the row) lives in group ``w
mod 3`` at address ``{chan, w / 3}``, which is the cell within the row. The
row's stream therefore visits the three groups in turn, and a group is never
busy with the update for two cycles running.

A plane word is a (72,64) codeword whose data holds slot ``2w`` as ``re0`` in
bits 15:0 and ``im0`` in 31:16, and slot ``2w + 1`` as ``re1`` in 47:32 and
``im1`` in 63:48, each a 16-bit two's-complement sum. The unused slots are
stored as the zeros the array sends.

Update
~~~~~~

Each row has a read-modify-write pipeline of nine stages: input register, word
to group and cell, read at the end of stage 2, group select, two decode stages,
add, encode, and write at the end of stage 9. A word returns one block later,
so no forwarding is needed. The update of a channel loads instead of adding
when ``acc_block`` equals ``chan mod 16``, and also in the first block of an
epoch (``epoch_load`` with ``acc_block = epoch_block``), where every channel
starts a short integration. A load reads nothing, so it leaves the group's read
port to the drain, and its pipeline decodes a zero word.

Each group's read word is registered twice, once for the update and once for
the drain, and each register is cleared in the cycles after which its own side
did not read. Only the group that was read then holds a word, so the update's
group select and the drain's select over nine groups are plain ORs, and the
clears go into the flip-flops' resets.

A short integration starts only if ``RUN`` was set at the ``blk_start`` of its
first block, and one that has started always completes. The plane integrates
every channel regardless and leaves out at the drain the short integrations
that did not start. Such a one is not a loss, but when it is the first of its
dump for the channel its header still goes out alone, with ``first_of_dump``
and ``lost`` set, so that the controller writes the channel's next short
integration instead of adding it to an old dump. When it is the last of its
dump, its header goes out with ``last_of_dump`` and ``lost`` set, which ends the
channel's dump in the controller. Without it a dump whose end ``RUN`` kept from
starting would never land and never be sent.

A corrected word is counted once a block by the update that reads it. An
uncorrectable word found by an update marks the channel, and its short
integration is sent as lost. The add itself re-encodes the wrong sum, so the
mark is what keeps it out of the SRAM.

Drain
~~~~~

The drain has one lane per SRAM, lane 0 for channels with bit 4 clear and lane
1 for the others, and one read path that both lanes share. A lane queues a
finished short integration when the first row writes its last word. It then
sends the header and reads the 544 products in product order, one read per
product, from rows whose last write has been seen. The path issues at most one
read a cycle, taking the lanes in turn, and only to a group that the update
leaves free in that cycle (``busy_next``), so the update never waits. A read
word is decoded, its half selected, and the sum word encoded again into the
lane's FIFO of 16 codewords in block RAM (two DP16KD per lane). Three output
registers, the first being the memory's own read register and the last one
decoded, feed the SRAM controller's crossing FIFO. The middle register holds
the word with its syndrome in two parts, because the memory's output comes late
in its cycle (data bits 4 to 39 with the stored check bits, and the other data
bits, at most 16 bits in any row of the code). The two lanes share one decoder
for the last register, which adds the parts and turns the syndrome into the
bits to flip, and load it on
alternate cycles, so a lane can give a word every second cycle, six times the
rate at which a controller takes sums.

The deadline of a short integration is the first update of the channel's next
one. From the cycle after the plane sees it, the lane issues no more reads for
that channel. A read issued before then lands at least four cycles before the
first write, so it still sees the old word. A short integration is lost in these
cases, and each loss is reported once to the dump counts with the parity of its
dump:

========================================== ====================================
Case                                       Sent to the controller
========================================== ====================================
Not started by its deadline                Header with ``lost`` set, no sums
Cut by its deadline                        Header, the sums read before the
                                           deadline, then a header with ``lost``
Uncorrectable word found by an update      Header with ``lost`` set, no sums
Uncorrectable word found by the drain      Header, the sums before that word,
                                           then a header with ``lost``
Queue full (the controller took nothing    Nothing
for about two blocks)
========================================== ====================================

A header with ``lost`` set is never followed by sums. A header that arrives
before the 544th sum of the short integration in progress ends that one
unfinished. Because part of it may have been added, the controller then clears
the channel's flag and summed count, so the channel's dump holds exactly its
summed short integrations (see the controller above). Cuts happen only when a controller holds ``drain_ready`` low for most of a
block. The channels of one SRAM need at most 1090 sums a block, about 15% of
the core cycles, while the controller takes one sum every three core cycles at
full rate.

The drain counts a word's errors on the read of its first product, so each
word is counted once per drain. The words of the lane stores are checked again
at the output.

The words to the controller are 64 bits, and the bits not listed are zero:

========= ===================================================================
Bits      Header word
========= ===================================================================
63        1
47:42     ``chan``
19        ``last_of_dump``, the channel's last short integration of the dump
18:3      ``dump[15:0]``
2         ``buffer``, which is ``dump[0]``
1         ``first_of_dump``
0         ``lost``
========= ===================================================================

========= ===================================================================
Bits      Sum word
========= ===================================================================
63        0
47:42     ``chan``
41:32     ``product``
31:16     ``re``
15:0      ``im``
========= ===================================================================

The first short integration of each channel after an epoch starts runs from
the start block to the channel's next short-integration start. It belongs to
the dump opened at the start and is the one sent with ``first_of_dump``. Every
later one belongs to the dump ``d`` with ``B(d) <= first - s < B(d+1)``, where
``first`` is its first block, and has ``first_of_dump`` when ``first - s =
B(d)`` in a dump not opened at a start.

A restart (``epoch_begin`` while a dump integrates) ends the dump integrating
with the short integrations that finished before it. Every channel loads in the
first block of the new epoch, so the ones in progress are discarded, and none of
the dump's short integrations was sent with ``last_of_dump``. The drain
therefore closes the dump itself. The plane marks each channel that has sent a
header in the dump integrating (``headed``) and keeps the marks at the restart.
When the sequencer closes the ended dump, at the restart or during its hold
(see the dump sequencer), it strobes ``dump_close`` with ``dump_close_last``
two cycles after the block start, and each lane walks its 32 channels
and queues a header alone for each, with
``last_of_dump`` and ``lost`` set, and with ``first_of_dump`` where the channel
has no mark, so that the channel reads as zeros and not as the buffer's older
dump. These headers are not losses. A restart that does not close the dump at
once but whose dump before has not yet been taken by the framer strobes
``dump_close`` alone, the opening walk. Each lane then queues the same headers
without ``last_of_dump``. For a channel without a mark the header opens the
ended dump and ends the dump before where the restart cut the channel's last
short integration of it or an SRAM reset took the channel's end of it (see
the SRAM controller). For a channel with a mark it is a lost header that
changes nothing. Each comes after the channel's last sums,
since every short integration of the dump was queued before the restart. A lane
queues one only in a cycle without a finish and while two places of its queue
are free, so the walk never makes a finish meet a full queue. On an idle lane
it takes three cycles a header. The next dump is already numbered when the walk
starts, so the headers carry the dump before it. While the sequencer holds the
next dump back (see the dump sequencer), no dump is open, and the short
integrations that finish are left out without a header.

For example, take a restart in block ``B(d) + 5`` of a dump opened at a
boundary. No channel has finished its first short integration of dump ``d``, so
every opening and closing header has ``first_of_dump``. The channels with
``s`` above 5 lose their last short integration of dump ``d - 1`` to the first
block of the new epoch, and the opening walk ends ``d - 1`` for them, so it
lands with the short integrations completed before the restart and flags 0
and 2. The framer takes it, the sequencer closes ``d`` at the next block
start, and ``d`` lands with every flag clear and goes out as zeros with flags
0 and 2 after ``d - 1``. The next dump opens once the readout of ``d - 1`` has
ended.

``plane`` ports, all in the core domain:

============================== ==== ===========================================
Signal                         Dir  Content
============================== ==== ===========================================
``clk``                        in   Core clock
``rst_n[2:0]``                 in   Core reset, one per copy of the lanes
``rst_n_voted``                in   Core reset for the datapath
``acc_*[r]``                   in   Array rows, as in array to plane
``blk_start``                  in   First vector of a block, from the corner
                                    turn
``run``                        in   ``RUN``, from ``settings_sync``
``blk_number[43:0]``           in   Block being read, from the corner turn
``dump_now[15:0]``             in   Dump integrating, low bits
``dump_open_now``              in   A dump is integrating
``dump_open_before``           in   The dump before can still take short
                                    integrations (not after a restart)
``dump_start_now[39:0]``       in   ``B(d) / 16`` of the dump integrating
``dump_start_before[39:0]``    in   ``B(d - 1) / 16``
``dump_end_now[39:0]``,        in   ``B(d + 1) / 16`` and ``B(d) / 16``, the
``dump_end_before[39:0]``           ends of the two dumps, from which the drain
                                    marks each channel's last short
                                    integration of a dump
``dump_from_start_now``        in   The dump integrating opened at a start
``dump_from_start_before``     in   The dump before opened at a start
``epoch_load``                 in   The first block of an epoch may still
                                    arrive
``epoch_block[3:0]``           in   That block, modulo 16
``epoch_begin``                in   One-cycle strobe at the epoch's first
                                    ``blk_start``, and at every one while
                                    the next dump is held back
``dump_close``                 in   One-cycle strobe: walk the channels of the
                                    dump before ``dump_now``, which a restart
                                    ended
``dump_close_last``            in   With ``dump_close``: the walk closes that
                                    dump, rather than opening it
``drain_valid[s]``             out  Word for SRAM controller ``s``
``drain_data[s][63:0]``        out  Word, as above, stable while waiting
``drain_ready[s]``             in   Controller takes the word
``loss_valid[l]``              out  Loss report of lane ``l``, held until taken
``loss_chan[l][5:0]``          out  Channel of the lost short integration
``loss_parity[l]``             out  Parity of its dump
``loss_high[l]``               out  Bit 1 of its dump number
``loss_taken[l]``              in   Dump counts take a valid report
``corrected[5:0]``             out  One pulse per corrected word: rows 0 to
                                    2, drain reads, lane 0 and lane 1 outputs
``uncorrectable[5:0]``         out  The same for uncorrectable words
============================== ==== ===========================================

The lane state (queue, phase, product count, reads in flight, FIFO pointers and
output registers, the row completion of the newest channel, the loss report
and the closing walk) is one ``tmr_reg`` per lane, ``g_lane[l].u_lane.u_state``. The request
registers, the uncorrectable marks, the first-short-integration bits and the
started bits are datapath, and an upset in one can cost one short
integration. The header marks are datapath too, and an upset in one that a
restart finds makes its channel of the ended dump read as zeros or as the
buffer's older dump. Each copy computes its whole next state from its own vote. The
read grant is made from the lane's voted request, so the copies do not read it.
The request's test of the lane state (reading products with room in the FIFO)
is kept as a flag of the state, ``reading``, which every copy sets with its next
state, so the vote gives it without a decode behind the voters. Each copy also
takes its own flag in its rebuilt grant.
The plane also gives each lane the rest of the arbitration (``grant_open``,
high when a valid request of this lane would be granted), and every copy
combines it with its own decision to read. It comes late, so each copy prepares
its next state for both outcomes and ``grant_open`` selects one. The product
count adds the test of its phase as its adder's carry, so that the grant is
only the last select of each of its bits. In the same
way ``loss_taken[l]`` does not depend on lane ``l``'s own report, and every
copy clears its report on it. Whether no read is in flight is kept as a
flag beside the count, and so is whether the last read in flight arrives in
the next cycle, known a cycle ahead from stage 6 of the read path, so the end
of a short integration does not wait for a compare of the count. A finish that finds the
queue full is decided last, because the pop decides it, and its loss report
takes precedence over an uncorrectable word's and a deadline's in the same
cycle. A new short integration
is placed behind the queue as it stands and the queue then shifts for a
header that leaves. The queue behind its head is read only by the copies and
is left out of the vote of the lane's outputs.

The product walk (antenna pair and the cell and column where its row starts)
is datapath as well. It only turns the triplicated product count into a plane
location, and it is set afresh by every header. An upset in it sends the rest
of one short integration from the wrong words, or points at a row or group
that does not exist, which is never read, so the lane waits for the deadline
and the short integration goes out cut. The product count, which ends the
walk after 544 reads, and everything that decides what is sent stay
triplicated.

The plane compares grid numbers (block number over 16) modulo ``2^16``. A
finishing short integration lies within the two dumps in flight, and a dump is
at most 15,322 short integrations long (see the dump sequencer), so every
difference the drain takes is below ``2^15`` and the result is exact. The
three rows run in step, so the started bits and the uncorrectable marks each
have one write port that takes the channel of the first row reporting.

The sequencer's outputs reach the plane from far away, so the plane registers
them where they arrive and uses them a cycle late: the dumps in flight as
datapath, and ``epoch_begin``, which clears every mark, in a ``tmr_reg`` of its
own. They change only at the second edge after ``blk_start`` and when the
length is found, about 55 cycles after it, while a short integration of
channel ``c`` finishes ``215 + 96 c`` cycles after its block's ``blk_start``,
so the last one comes more than 1,000 cycles before the next block. No finish
therefore sees the lag. Each copy of a lane compares a
finish's channel with the newest channel a cycle ahead, from the plane's
previous finish stage, and keeps the result in its state.

Dump sequencer
--------------

``dump_sequencer`` keeps the dump cadence in the core domain. All its state is
one ``tmr_reg`` (``u_state``), and each copy computes its next state from its
own vote.

A block start is decided in the cycle of ``blk_start`` and applied at the next
edge, so the outputs to the plane and the record change at the second edge
after ``blk_start``. The decision (restart, boundary, the timebase flags of the
block) is held in registers of the state. ``blk_number`` still shows the same
block in the cycle after ``blk_start``, because the corner turn loads it only
with a block's first vector and issues a vector at most every sixth cycle.
Whether the block is the last of the dump is also registered, a cycle before
it is used, which holds because the age and the length of a dump change only
at a block start and when the length is found, about 55 cycles after it. ``epoch_begin`` is still taken from
``blk_start`` and the voted state in the cycle of ``blk_start``.

At every ``blk_start`` while the timebase runs (``timebase_state`` 1 or 2) it
compares ``blk_number`` with the block it expects. The first block after a
reset, a block after the timebase stopped running, and a block whose number
is not the last plus one start an epoch. Otherwise, a block whose number is the
next boundary opens the next dump. M, ``PASSES`` and ``TEST`` are taken from
their inputs in the cycle after the ``blk_start`` that opens the dump. They
come from ``settings_sync``, so a value is never torn, and a write in the last
cycles before a boundary may take either boundary.

========================= ===================================================
Opening                   Dump and its end
========================= ===================================================
Start after a reset       Dump 0, boundary ``B(0)`` the last multiple of
                          ``16 M`` blocks at or before the start block, end
                          ``B(0) + 16 M``. Flags 0, and 1 when the registers
                          are at their defaults.
Boundary                  Dump ``d + 1``, end ``B + 16 M`` with the M
                          latched at ``B``, or ``B + 768`` when that M is
                          below 48 and dump ``d`` was sent twice
Start after a timebase    The dump integrating ends there with flags 0 and 2,
loss or a jump            and the drain closes its channels (see plane and
                          drain). The next dump continues the numbering,
                          starts on the grid as after a reset, and ends at
                          the first multiple of ``16 M`` at least 1024 blocks
                          after the start block. Flag 0. Its start block is
                          the block of the restart, or the first block after
                          the hold below.
========================= ===================================================

A restart holds the next dump back while the framer reads out a dump of the
next dump's parity, whose buffer it would write, and, until the dump that ended
is closed, a dump of the ended dump's parity, whose buffer the closing takes.
A restart in blocks ``B + 1`` to ``B + 18`` of a dump opened at boundary ``B``
holds it at least until block ``B + 18`` has passed, because the dump before
may not yet have been taken by the framer. Up to block ``B + 14`` some channels
still integrate their last short integration of the dump before, which the
restart cuts, so the restart also sets flag bits 0 and 2 in the record of the
dump before and writes its record words again.
The age counts block starts since the boundary, so a block-number jump during
the hold changes nothing, and every block start of the hold is a restart that
decides again. A restart in blocks ``B + 19`` to ``B + 31`` holds it at least
one block (see the opening walk below). The framer's level and set
(``record_reading``, ``record_set``) reach the decisions through a
``sync_bits_tmr`` and a vote each. During the hold (``held``) no dump is open,
``dump_now`` already gives the next dump's number, and the dump that ended
keeps its start, length and flags in the fields of the dump integrating. Every
block start of the hold gives ``epoch_begin``, and the first one after the hold
opens the next dump as after a reset, but continuing the numbering and with the
long first dump. A hold lasts at most one readout, 686 blocks (56.2 ms) with two
passes, and eighteen blocks after a restart in blocks ``B + 1`` to ``B + 18``
without one.

The dump that ended is closed at the first block start of the restart or the
hold at which the framer is reading the dump before, or is not reading and the
restart lies outside blocks ``B + 1`` to ``B + 18`` (``B + 31`` for the block
of the restart itself) and no opening walk waits, but never while the framer
reads a dump of the ended dump's parity. A hold that ends closes it at the opening at the latest, and
``closed`` notes the close during the hold. The close strobes
``dump_close`` with ``dump_close_last`` two cycles later, and the record moves
to the dump that ended. It then lands in both SRAM controllers, which keep the
held counts of each buffer, so the readout of the dump before keeps its own,
and the framer reads it after that readout. The framer, which takes the record
when a readout starts, has by then taken the dump before with its own record.
A restart in blocks ``B + 1`` to ``B + 31`` that does not close at once
strobes ``dump_close`` alone, the opening walk of the drain, which gives the
SRAM controllers a channel's end of the dump before that the restart cut or
an SRAM reset took. While the framer reads a dump of the ended dump's parity
the walk waits (``walk_pending``), goes at the first block start after that
readout, and sets the age to 16, so that the hold lasts two more block starts
in which the framer takes the dump before.

The record is a ``tmr_reg`` of its own (``u_record``) that only configuration
resets, holding the dump number with the fields. A core reset leaves it, and
so does the opening of dump 0, so a dump that lands or waits in the framer
across a core reset is sent with its own header. The next boundary or close
moves it on. Its next state is taken from the sequencer's state, which the reset
clears asynchronously, but it changes only at a boundary or a close, one
registered event a block at most, so a reset whose start meets that edge is
the only way to tear it.

Flags 3 and 4 are set in a dump when a block of it was read with the timebase
free-running or on a tie. The sequencer counts the blocks of a dump from its
boundary and knows its length in short integrations. At a boundary the length
is taken in the cycle after the opening. After a start it is found by dividing
the opening block's grid number (the block number over 16) by M (40 cycles),
preparing the first step (one cycle) and stepping in multiples of M (two
cycles a step, at most ten cycles), long before any boundary can come.
Each step's spare and the verdict on it are registers taken a cycle ahead. A
jump of the block number is seen in its low 16 bits, so a jump by a multiple
of 65,536 blocks (5.4 s) would go unnoticed and keep the old grid.

M is kept in 13 bits, because ``DUMP_LENGTH`` accepts at most 7629. A dump
opened at a start can be nearly two grid periods long (up to ``2 M + 64``
short integrations, 15,322 for the longest M), so the length has 14 bits and
the block count within a dump 18. The dump keeps its grid number as opened
with an offset, in blocks, from its boundary to the start block. The
boundary given to the plane and the record outputs is computed once from the
voted state, which saves a 40-bit subtraction in each copy. The record store
keeps the start and the offset, and the framer subtracts them.

Counts
~~~~~~

The flagged counts of each block and the drain losses are summed per dump in
two memories of 54 codewords, written together, which also hold each dump's
record for the framer. The engine reads its own copy in block RAM (two
DP16KD), and the framer reads the other, in LUT RAM. Each dump has a set of 27
words chosen by its parity:

========= =====================================================================
Word      Data
========= =====================================================================
0 to 7    Antennas ``2w`` (bits 31:0) and ``2w + 1`` (63:32), flagged parts
8 to 23   Channels ``4(w - 8) + k`` in bits ``16k + 15:16k``, lost short
          integrations
24        Record: the dump number inverted (31:0), ``record_length``
          (47:32), flag bits 0 to 4 (52:48)
25        Record: the start block (39:0) and the offset in blocks (52:40)
          of the dump, whose difference is the boundary of
          ``record_spectrum``
26        Record: ``record_start_spectrum`` (47:0)
========= =====================================================================

When a dump opens, a clear walk first writes the record of the dump that
ended into words 24 to 26 of that dump's set, and then clears words 0 to 23
of the new dump's set, one word an operation. The close of a dump that a
reacquisition ended, when no dump opens with it, writes the three record
words alone (``clear_only``). The record's words are thus in place within 28
cycles of the opening or the close, long before the dump can land. The number
is kept inverted so that a word of zeros is the record after configuration
(dump 0xFFFFFFFF, every other field zero), which the first opening after
configuration writes.

The engine takes one operation every seven cycles: a clear, a loss, the eight
adds of a block's flagged counts, or, when idle, a scrub that rewrites the next
word corrected. An operation reads its word, registers the syndrome, corrects
the word, adds and writes it encoded, one step a cycle. A record word is
written from the voted record instead, by every clear and by every scrub of
the record's own set while the record is valid and no clear walk is pending.
In stage 5 the word goes into the data register, and its check bits, summed
over each 32-bit half, into two check registers of their own, so one upset of
any of them is one bit of the codeword and the read corrects it. Stage 6
writes the data with the sum of the two halves. The encoder thus sees neither
the engine's registers nor a carry chain, which is why word 25 holds the start
and the offset rather than their difference, and the word is chosen by
address bits 2:1 alone, with no decode of the whole address in its way. A scrub in flight when the record
moves keeps the stored word, because the framer may still read that set, and
the choice is made again in stage 6. A move starts a clear walk, which can
only turn the choice off there, and the word then takes check bits encoded
from its register. Every word of both sets
is scrubbed at least every 380 cycles unless a boundary or a block's adds are
in progress, and the framer's copy is rewritten with it, except for a set that
the framer is reading out (below).

Flagged counts of a block go to the dump that holds the block, and the counts
of a dump cover the blocks of ``[B(d), B(d+1))`` that were read, from the
start block in dump 0. Losses go to the set of their parity. The lost counts
of a dump keep growing until its last channel window has drained, 16 blocks
after its end, which is before the controllers report it landed. A loss
report carries the low two bits of its dump (``loss_parity``, ``loss_high``).
A loss of the dump two before the one integrating is taken without a count,
because the dump integrating already uses the set of its parity.

Record
~~~~~~

From the boundary or the close that ends a dump until the next one, the record
outputs describe it, so after a restart they keep describing the dump before
until the ended dump is closed (above). The fields are voted outputs of
``u_record``, and words 24 to 26 of the dump's own set hold a copy (above).
The framer takes the low two bits of the
number, ``PASSES``, the start flag and ``record_valid`` from the outputs when
it starts the dump's readout, after the controllers have reported it landed,
and holds them until the readout ends. It reads the number, spectra, length
and flags from words 24 to 26 of the set at each header, where they are kept
like the counts. So a core reset or a boundary during the readout does not
reach them.

The counts are read through an asynchronous port of the framer's copy. The
framer gives the word and the set (``record_set``, bit 0 of the dump it
reads out), so address and data are timed in the reader's clock and no
core-domain state reaches the read. While the framer's readout level
(``record_reading``) is high, clears, adds and losses write nothing into the
framer's copy of that set. So the new dump 0 that opens after a core reset
clears and fills only the engine's copy of its set, and writes the cleared
record only into the engine's copy of the other set, and the readout that was
still running goes on reading its own record and counts. The engine's scrubs
rewrite the framer's copy of the set within 380 cycles of the readout's end.

During the readout the set being read is scrubbed too. The framer raises
``record_quiet`` in the parts of a pass where it uses no record word, and in
those parts each scrub of a word of that set is written into the framer's copy
as well, as long as no clear, add or loss has written the engine's copy of the
set since the readout began (``reading_changed`` in the voted state). A word
the framer found in error is therefore clean at its next use. The three inputs
reach the engine through ``sync_bits_tmr`` and a vote each. A scrub that reads
``record_quiet`` high at its write lands at most four core cycles after the
framer lowers it, and the framer's next use of a record word is at least 31
control cycles later, so the asynchronous read never samples a word being
written. In normal operation the engine's copy of the set being read is not
written otherwise, because the lost counts of a dump are complete before it
lands and the set is next cleared at the boundary after the following one.
Only a core reset during the readout parts the copies, and then the set is not
scrubbed until the readout ends.

``dump_sequencer`` ports, in the core domain except the record port:

==================================== ==== ===========================================
Signal                               Dir  Content
==================================== ==== ===========================================
``clk``, ``rst_n[2:0]``              in   Core clock and reset, one per copy
``blk_start``                        in   First vector of a block, from the corner
                                          turn
``blk_number[43:0]``                 in   Block being read
``timebase_state[1:0]``              in   0 acquiring, 1 on lanes, 2 free-running
``timebase_tie``                     in   Timebase follows a tie (flag bit 4)
``flag_valid``                       in   One strobe a block while ``blk_number``
                                          shows the block of the counts
``flag_count[a][11:0]``              in   Flagged sample parts of antenna ``a`` in
                                          that block, stable for 256 cycles after
                                          the strobe
``set_m[15:0]``                      in   M, from ``settings_sync``
``set_passes[1:0]``                  in   ``PASSES``
``set_test``                         in   ``TEST``
``regs_default``                     in   Registers at their defaults (``STATUS``
                                          bit 7)
``dump_now[31:0]``                   out  Dump integrating (``DUMP_NUMBER``)
``dump_open_*``,                     out  To the plane, as in its table
``dump_start_*``,
``dump_from_start_*``
``epoch_load``,                      out  To the plane
``epoch_block[3:0]``,
``epoch_begin``, ``dump_close``
``loss_*[l]``                        in   Loss reports of the plane
``loss_taken[l]``                    out  A valid report is taken
``record_dump[31:0]``                out  Number of the dump that ended
``record_spectrum[47:0]``            out  ``16 B(d)``, the dump's boundary spectrum
``record_length[15:0]``              out  ``(B(d+1) - B(d)) / 16`` short
                                          integrations
``record_flags[7:0]``                out  Flag bits 0 to 4, bits 7:5 zero
``record_passes[1:0]``               out  ``PASSES`` latched for it
``record_test``                      out  ``TEST`` latched for it
``record_from_start``                out  The dump opened at a start, so its
                                          channel windows begin at the start block
``record_start_spectrum[47:0]``      out  16 times that start block
``record_valid``                     out  A dump has ended since the last reset
``record_address[4:0]``              in   Word 0 to 26, reader's clock
``record_set``                       in   Set of that word (bit 0 of the dump read
                                          out), reader's clock
``record_reading``                   in   The framer is reading out the dump of
                                          ``record_set``, control domain
``record_quiet``                     in   The framer uses no record word, control
                                          domain
``record_data[63:0]``                out  That word of that set, corrected
``record_corrected``                 out  The word read has a single-bit error,
                                          reader's clock
``record_uncorrectable``             out  The word read is not usable, reader's
                                          clock
``counts_corrected``                 out  One pulse per word the engine corrected
``counts_uncorrectable``             out  One pulse per uncorrectable word
==================================== ==== ===========================================

SRAM controller ports
---------------------

``sram_ctrl #(.INDEX(k))`` serves SRAM ``k``. The top level connects it with
these ports, and the controller's own description below (when written) adds its
internals.

==================================== ==== ===========================================
Signal                               Dir  Content
==================================== ==== ===========================================
``clk_sram``, ``clk_cap``            in   120 MHz and the SRAM's capture phase
``rst_n[2:0]``, ``rst_n_voted``      in   SRAM domain reset
``clk_core``, ``rst_core_n[2:0]``    in   Drain side of the crossing FIFO
``drain_valid``,                     in   Drain words, core domain (plane's
``drain_data[63:0]``                      ``drain_*[k]``)
``drain_ready``                      out  Word taken
``clk_ctrl``, ``rst_ctrl_n[2:0]``    in   Control clock, and the reset of the
                                          restore levels into the register file
``rst_link_n[2:0]``                  in   Dump link reset, for the readout and
                                          shadow side
``req_valid``                        in   Readout request present, control domain
``req_ready[2:0]``                   out  Request taken, one flag per copy of the
                                          framer's state
``req_data[16:0]``                   in   ``{dump[1:0], u[4:0], product[9:0]}``
``resp_valid``, ``resp_ready``       out, Readout response, control domain
                                     in
``resp_data[63:0]``                  out  ``{im[31:0], re[31:0]}``
``resp_corrected``,                  out  Errors of the word returned
``resp_uncorrectable``
``resp_stale``                       out  The buffer no longer holds the dump asked
                                          for, and the data are zero
``dump_ready_toggle``                out  Toggles once per landed dump, SRAM domain
``held_channel[5:0]``                in   Buffer and channel index ``u`` of a held
                                          count word, control domain
``held_word[33:0]``                  out  Its word a ``clk_ctrl`` cycle later:
                                          check bits 33:26, dropped count 25:13,
                                          summed count 12:0 of the buffer's
                                          landed dump
``readout``                          in   The framer is sending, registered in
                                          the control domain (``record_reading``)
``scrub_off``                        in   ``SCRUB_OFF``, SRAM domain
``run``                              in   ``RUN``, SRAM domain
``shadow_data[95:0]``,               in   Register shadow write, control domain
``shadow_write``
``restore_done[2:0]``,               out  Shadow read after configuration, control
``restore_ok[2:0]``,                      domain, levels. Bit ``i`` of done and ok
``restore_data[95:0]``                    goes to copy ``i`` of the register file
``sram_clk``, ``sram_a[16:0]``,      out  Pins
``sram_ce_n``, ``sram_we_n``,
``sram_oe_n``, ``sram_adv_n``
``sram_dq_o[35:0]``                  out  Data pins, driven while ``sram_dq_release``
                                          is low
``sram_dq_release[35:0]``            out  High to release each data pin, one I/O cell
                                          register per pin for the T input of its pad
``sram_dq_oe``                       out  Bit 0 of the enable, high while driven,
                                          for SRAM models in testbenches
``sram_dq_i[35:0]``                  in   Data pins in
``corrected``,                       out  One pulse per event, SRAM domain
``uncorrectable``,
``compare_mismatch``,
``retry_failed``
``fifo_corrected[1:0]``,             out  Crossing FIFO errors, pulses in the read
``fifo_uncorrectable[1:0]``               side's domain: bit 0 drain FIFO (SRAM
                                          domain), bit 1 response FIFO (control)
==================================== ==== ===========================================

SRAM controller
---------------

``sram_ctrl`` issues one operation every six ``clk_sram`` cycles (a frame) into
a fixed pipeline. An operation reads the two halves of one codeword, decodes
it, adds in two kept copies of the add stage (``u_copy_a``, ``u_copy_b``),
compares the copies, encodes copy A and writes the codeword back in the next
frame. The operations are the read-modify-write of a drained sum, the update of
a channel's counts, a readout read, a scrub and the two register shadow
accesses. The controller follows the rules R1 to R14 of the protocol models
document, and the sections below give what it adds to them.

Frame
~~~~~

The cycles below count from the ``clk_sram`` edge that loads the first read
address into the pin registers. The SRAM clock is the inverted ``clk_sram``, so
the SRAM samples each command half a cycle after the pins change.

===== =============================================================
Cycle Step
===== =============================================================
-4    Decision of the first six rules taken by each copy
-3    Rest of the decision prepared by each copy, table word and
      addresses of the candidates prepared
-2    Decision taken by each copy, word and read of the operation
      chosen
-1    Decision applied to the state, operation issued
0, 1  Read command, even then odd half (none for a write-only
      operation)
4, 5  The halves, captured on ``clk_cap`` at cycles 3 and 4, are
      taken into ``clk_sram``, the even half's share of the
      syndrome in cycle 4
5     Rest of the syndrome, correction
6     Add in both copies, syndrome taken again from the held halves
7     Compare the copies and the two syndromes, encode copy A
8     Compare result taken by each sequencer copy
9, 10 Write command, even then odd half, unless the compare failed
      or nothing is to be written
11,12 Write data on ``dq``
===== =============================================================

The next operation issues at cycle 6, so the address pins carry read, read,
idle, write, write, idle, and the FPGA drives ``dq`` only in the last cycle of
one frame and the first of the next. The idle cycle between the two
directions is needed by the board figures of the SRAM timing budget. The
SRAM's read drive ends up to 5.1 ns after its second edge, and the FPGA's
write data would start 4.17 ns after that edge if the directions followed each
other directly, so a four-cycle frame would drive ``dq`` from both ends for
about 1.4 ns twice per frame. The protocol models use four-cycle frames with
the same order of events, and their rules do not depend on the frame length.

Six-cycle frames give 20 M operations a second, 80 M accesses, which is 67%
of the SRAM's raw rate. Per block (1638 frames) the drain takes about 1100
frames (1088 sums, the count updates and the header waits of R2), the readout
about 51, and the rest is left for scrubs and retries.

Pins
~~~~

The address, ``ce_n``, ``we_n``, ``oe_n``, the write data and the 36 data
enables leave from registers in the pads' I/O cells (``syn_useioff``). They
have no reset and no clock enable, because an I/O cell holding both the data
and the enable register of a pad needs the same enable for both, and an
asynchronous reset would move the pins off the ``clk_sram`` edges. The even half of a command
comes from the frame, and the pins' own record adds the rest: the odd half on
the next edge, and for a write each half's data two edges after its command.
The record is a flip-flop for a pending odd read and two stages of write and
half flags. In a reset no new command starts, but the codeword on the pins
still gets its odd half and, for a write, both halves of data, so the SRAM
never writes an undriven bus. The frame held in phase 0 and the cleared write
decision stop new commands, so the voted reset is not a term of the command.
``oe_n`` is the inverse of the second of two flip-flops (``pin_run``) that
take the voted reset as data, so the route from the voter to the pads has two
cycles and the first flip-flop resolves the reset's asynchronous start.
``oe_n`` thus goes high on the third edge of the reset and low on the third
edge after it, before the first command can start. The data pins are released
two edges after the last write command.

The read capture stays in the logic tiles, because an I/O cell has one clock
and the data pads' cells take ``clk_sram``. The budget of the specification's
external timing section gives the route from pad to capture flip-flop.

The block RAM of the counts (``count_ram``, 128 x 36) takes part in the same
frame. Its reads are addressed in cycles 1 and 2, wait a cycle in a register
of their own (``count_word``), since the block RAM can be placed far from the
decoder, and replace the SRAM data in cycles 4 and 5. Its writes take the
encoded halves in cycles 10 and 11.

Issue order
~~~~~~~~~~~

The sequencer is one ``tmr_reg`` (``u_state``), and each copy computes its own
next state from its own vote, with its own counters, table vote and decision.
No logic that reads the state serves two copies, which
``make check-tmr`` confirms on the synthesized netlist. A decision
takes four cycles. In the third cycle of a frame each copy decides from its own
vote whether one of the first six rules below applies, which one, and whether
it reads the SRAM (``u_fixed``). These rules read only the state, which
settles in the third cycle with two exceptions that the copy sees ahead: a
compare that fails in the second cycle sets the retry only at the end of the
third, and the CRC count of a shadow write can end in the fourth. In the
fourth cycle each copy prepares from its own vote everything else that the
state and the inputs then settle (``u_prepared``): the drain head's decision,
whether a read or a scrub may go, whether each would read the SRAM, and
whether a header starts dump 0 or takes back an old ended mark (see landed
dumps). In the fifth cycle each copy takes its decision from these registers,
the drain head's valid and the readout's request and free response register,
which are the only inputs that can change in between. The copies hold it for
the sixth cycle (``u_decision``), with whether it takes the drain head or the
readout request beside it (``u_take``), and each copy of the state applies
its own. The datapath takes the candidate words in the fourth cycle from the
voted state and the vote of ``u_fixed``, together with its own plan of the
decision, prepared from the voted state as the copies prepare theirs. In the
fifth cycle it selects the operation's word and whether it reads the SRAM
from that plan, for both outcomes of the readout's handshake, so the pins do
not wait for a vote. What the decision writes into its table word is also
taken in the fifth cycle, into registers of each copy, so the sixth only
selects it by the copy's own decision. The fields a decision reads change only
when a decision is applied, apart from the two exceptions above. The access order
and the cycles at the pins are therefore those of a decision taken in the
fifth cycle from the state.
The order is: the retry (R10), the two shadow reads after a reset, the clearing
of the counts after a reset, the end of the short integration in progress, a
shadow write, the copy of a landed dump's counts, a readout read that has
waited four frames, the drain word at the head of the FIFO, any readout read,
and a scrub. A readout read ahead of the drain departs from R11, which puts
every read behind the drain. Without it the readout would stall for the
3264 cycles of each short integration, since the drain fills the FIFO faster
than the controller empties it, and a pass would take far longer than the
28.1 ms of the link. A read never touches the integrating buffer, so the order
does not matter to the protocol.

A drain word and a readout request are considered only when they have been
present since the fourth cycle of the frame, because their table words and
addresses are prepared then. The drain FIFO runs without its own decoder
(``DECODE = 0``), and the controller decodes its word into the head register in
the same cycle as the FIFO's decoder would, with the same reset. The syndrome is
held beside the head, and the flags are taken from its weight as in the SRAM
path when the head is taken.

Write or add
~~~~~~~~~~~~

The flags and the ended marks of the 32 channels and two buffers live in a
table of 16 words of 8 bits, ``{ended[3:0], flag[3:0]}`` at address
``{buffer, u[4:2]}``. The table exists three times in LUT RAM
(``g_table[i].u_table``). Every read takes the three copies and votes, and the
voted word is written back into all three a cycle later, changed if the
decision changes it. Each sequencer copy writes its own table copy from
registers of its own: the voted word (``word_q``), the decision's bit
(``table_place``), what the decision writes (``landed_flag``, ``ended_mark``,
``header_clear``, ``header_mark``) and the write enable, which it takes from its
own vote of the phase. A single register here would carry one upset into all
three copies of a word, for example setting the flag of a cut channel that
shares its word with a landing neighbour, and the voted reads would then keep
it. Each sequencer copy picks the decision's two bits from the
three reads by its own ``u_place`` and votes them in a kept module of its own
(``g_next[i].u_table_pick``), since synthesis would otherwise vote the reads
once for all three copies. The word of the decision is addressed by a register per
copy (``u_place``), so an upset address only touches its own copy. The other
cycles walk the addresses, so an upset copy is repaired within six frames.
In the last cycle of a frame ``u_place`` addresses the same channel's word in
the other buffer, whose ended mark a header that opens a dump needs (see
landed dumps). The first cycle of the next frame writes that word only when the
header sets the mark there, and the repair read of that cycle is then not
written back, because it was taken before the mark.

A header with ``first_of_dump`` clears the channel's flag and ended mark,
takes the buffer out of the ready state and clears the channel's counts. A
header without ``lost`` starts a short integration whose mode is the flag at
that moment (R1). When all 544 sums have been issued and none is in flight or
waiting for a retry, the flag is set and the summed count raised (R3). A short
integration ended by a header before its 544th sum, or with a sum that failed
twice, leaves the flag clear and moves the summed count into the dropped count
(R5), adding one for the failed sum. A sum word whose channel or product is not
the next one expected, and a drain word that the FIFO reports uncorrectable,
spoil the short integration in progress the same way, and sums are then
discarded until the next header. After an SRAM reset sums are discarded until a
header (R13). A write-mode sum does not read the SRAM, so the old contents are
never decoded and no error is counted for them.

Counts and landed dumps
~~~~~~~~~~~~~~~~~~~~~~~

Each channel and buffer has one count codeword in ``count_ram``, with the
summed count in bits 31:0 and the dropped count in bits 63:32. The updates go
through the checked add path as operations of their own: a header with
``first_of_dump`` writes zero, a landed short integration adds one, and a
spoiled one moves the summed count into the dropped one. After a reset the 64
codewords are written to zero before the first drain word is taken.

A channel has ended its dump when its short integration with ``last_of_dump``
has landed, been cut or arrived lost (R8). The controller counts the ended
channels of each buffer (``ended0``, ``ended1``), and the ended mark of the
table keeps a channel from being counted twice. When the count reaches 32, the
buffer becomes ready, its count starts again from zero, and the 32 count
codewords of the buffer are copied into the held counts. Each of these
reads also clears the channel's ended mark, and ``dump_ready_toggle`` toggles
two frames after the last of them. A dump whose channels did not all end, for
example one abandoned by a core reset, never becomes ready. The header with
``first_of_dump`` of the next dump in the buffer then takes each channel's
mark back and lowers the count. When the opening header never reaches the
controller (its short integration dropped by a full drain queue, or the header
taken out of the FIFO by an SRAM reset), the channel's next header in the
buffer takes the mark back instead, unless that header ends the channel as
lost, whose end the old mark then stands for. A channel opens a dump in its
first short integration and ends it at least 23 short integrations later (M
is at least 24), so every old mark is gone before the first end of the next
dump, and that dump lands with all 32 channels. The held counts change again
only when the next dump lands, after the readout deadline of the dump they
describe.

Dump 0 is the exception, because it can be shorter than one short integration,
so some of its channels can end it before others open it, and the marks cannot
tell one dump from the next. Only a core reset or configuration opens a
dump 0, so the controller takes the start from the core reset itself. Each
copy of ``start_due`` (``u_start``, a ``tmr_reg``) is set by the core reset
through a synchronizer of its own (``g_reset[i].u_core_chain``), and an SRAM
reset leaves it alone. The first header taken after the core reset starts
dump 0 and clears the flag. While the flag is set, buffer 0's count is held at
zero and each copy clears the ended marks of every buffer 0 word it writes
back. The write-backs reach every word within six frames, and the first header
comes at least 1.31 ms after a core reset and 64 frames after an SRAM reset, so
buffer 0 holds no mark of an abandoned dump when dump 0 starts, and its count
and marks then hold only the new dump 0's ends. This holds wherever the core
reset fell: in dump 0, after its boundary before the first header of dump 1,
or in a later dump. It holds as well when an SRAM reset falls between the core
reset and the start, or in dump 0 after the start, whose walk then counts only
the new dump 0's marks. A dump 0 that never lands, for example after a
reacquisition in the first blocks of dump 1, keeps its marks counted like any
other dump, and the opening headers of dump 2 take them back.

The core reset also empties the drain FIFO, so the short integration in
progress at the reset gets no more sums. The flag drops it at once, without
ending its channel and without changing its flag or counts, because the reset
abandoned its dump, and the next header with ``first_of_dump`` in that buffer
clears them as for any abandoned dump. No header of the new epoch can then
cut the old short integration and end its channel, which would land the
abandoned dump in one controller, nor take a lost header of the same channel
and buffer as its abort (R4), which would lose that channel's end of dump 0.
A controller that had landed the dump before the reset keeps that landing,
and the other never lands it, so the two controllers' landing counts differ
by one until the framer starts the readout of the new dump 0 (see the
framer).

The core reset sets ``start_due``, empties the drain FIFO (its read side is
held by either side's reset) and clears the head register's valid flag in the
same instant, since all three chains assert asynchronously. A header decided
before that edge is applied afterwards from the head register's data, which
has no reset, with the ``head_start`` prepared before the reset, so it counts
in the old epoch. Every later header was written after the core reset, at
least the acquisition time after it, and the first of them starts dump 0.

An SRAM reset clears the flags and keeps the ended marks. The walk after the
reset reads each table word, writes it back with its flags clear, and a cycle
later adds its marks to ``ended0`` or ``ended1``, so the counts agree with the
marks wherever the reset fell. A dump that was still landing its last channels
at the reset therefore becomes ready when they land, and the channels that had
landed before it read as empty because their flags and counts were cleared. A
buffer whose marks count 32 after the walk becomes ready at once, since its
last end was noted but not yet counted. Configuration clears the table copies.

A few facts of the sequencer must outlive the reset, and they are kept in
``u_kept``, a ``tmr_reg`` that only configuration resets:

==================== =========================================================
Field                Use after the reset
==================== =========================================================
``cut_*``            The short integration in progress if it was its channel's
                     last of the dump, with its buffer and channel. The walk
                     marks it as ended, as a cut would have.
``landing*``         A landed dump whose copy of the counts or toggle had not
                     finished, and its buffer. The walk clears that buffer's
                     marks and the copy starts again from channel 0, with the
                     counts that the reset cleared.
``open``             Per buffer, a dump has been opened by a header with
                     ``first_of_dump`` and has not landed.
``used``             Per buffer, a short integration has written it since
                     configuration. Nothing reads it.
``dump_high``        The dump bit of each buffer, so that reads of a dump that
                     lands after the reset are not answered as stale.
==================== =========================================================

The state they come from is cleared asynchronously by the reset, so a register
that sampled it directly could take a mixture of old and cleared bits at the
edge where the reset begins. Each copy therefore passes the fields through
three plain flip-flop stages and loads ``u_kept`` from the last stage only
while its own reset, sampled by two flip-flops, is seen high and no walk runs.
The last stage holds state from at least two cycles before the reset when the
sampled reset stops the loading, so ``u_kept`` always holds one consistent
state. ``dump_ready_toggle`` flips from the same stages, so the toggle and the
kept landing always agree and a landing is never reported twice or lost. The
stages take the toggle's cause in the third cycle of the frame, which keeps the
flip at the end of the frame, two frames after the last copy.

When the reset removes a channel's end of the dump before it is counted, the
channel's next header tells. A channel sends its end of one dump before its
header that opens the next one, so when a header with ``first_of_dump`` comes
while the other buffer's dump is still open and the channel's mark there is
clear, the reset has taken that end out of the FIFO, as a header alone with
``lost`` or as the header of a short integration whose sums are then
discarded. The header then ends the other buffer's dump for the channel and
sets its mark there in the first cycle of the next frame, counted a cycle
later. Because the mark is set, a dump that still never lands has its count
taken back at the next dump in its buffer like any other. The landing can
come up to one short integration (16 blocks) after the other channels have
landed. The mark is set one cycle after the header is taken, so a second
reset in that cycle loses the channel's end again, and the dump then never
lands. The closing headers after a restart (``last_of_dump`` and ``lost``
set) and headers of dump 0, which follows a start, never end the other
buffer's dump, because by then the dump before them is abandoned, has landed
or has had the restart's opening walk. The opening walk of a restart in
blocks ``B + 1`` to ``B + 31`` (``first_of_dump`` and ``lost`` without
``last_of_dump``) is an opening header, and ends the other buffer's dump for
a channel whose last short integration the restart cut or whose end never
came. A header with
``last_of_dump`` and without ``lost`` is an ordinary short integration, the
only one of its channel's dump, and ends the dump before it like any other
opening header. The header carries the low 16 bits of the dump number, so
dump 65,536 and every 65,536th after it is taken for dump 0 as well, and a
reset in the landing of the dump before it can then lose that dump.

A landing whose copy a reset interrupts is restarted from ``u_kept``, as the
table above says. Its held counts are then all zero, so the dump goes out with
every channel read as zeros and flagged partial.

Held counts
~~~~~~~~~~~

The held counts of each channel are 13 bits each (no channel takes more than
7694 short integrations in a dump). They sit in a block RAM of their own
(``u_held``), one 34-bit word per channel and buffer at address ``{buffer,
u}``, so a dump that lands while the other buffer's dump is read out leaves
that dump's counts alone. The framer addresses the set of the dump it reads
(``held_channel[5]``, bit 0 of the dump in its record). Each word is the
(72,64) codeword of the count word with
the 38 data bits that are always zero left out. Shortening the code this way
keeps its distance, so the word is corrected and checked like any other. Port A
runs on ``clk_sram`` and port B on ``clk_ctrl``, where the framer reads it.

A snapshot (an operation with ``snap``) takes the count word from copy A in
cycle 7 of the frame table above and writes the held word in cycle 8. The copy at landing and the
scrubber's later passes over the ready buffer's count codewords both do this,
so the words are rewritten once per walk until the buffer leaves the ready
state. In every cycle without a write, a sweep reads the next word. It takes
the word's syndrome and then its correction in the two cycles after the read
data are registered, and four cycles after the read it writes back a corrected
word or, for an uncorrectable word, the word of an empty channel with 8191
dropped integrations, which the framer reads the same way before the repair. Each
write-back counts one corrected or uncorrectable event on the controller's own
``corrected`` and ``uncorrectable`` pulses, so the store's errors are part of
memory 3 or 4. A write-back waits out a cycle in which the pipeline reports an
event of its own, so two events never merge into one pulse.

Block RAM gives no defined read data on one port while the other port writes
the same word. So while ``readout`` is set (synchronized in two stages), the
sweep writes nothing and the scrubber's refreshes are skipped. A found error
is then left for the framer's decoder and repaired after the readout. A landing
snapshot always writes, because it comes before the toggle that starts the
readout of its dump. A snapshot write cancels the sweep's reads in flight, so a
write-back never replaces a newer count. While the SRAM domain is in reset the
sweep stops, and the words keep their values for the next readout.

=============================== ==============================================
Store case                      Outcome
=============================== ==============================================
Framer read, no write           Word of the address one ``clk_ctrl`` cycle later
Snapshot and sweep read of one  Snapshot first, the sweep's reads in flight
word                            are cancelled and the word is swept next round
Write-back and snapshot in one  Snapshot writes, the write-back is dropped
cycle
Write-back or refresh while     Skipped, the word is repaired after the readout
the framer reads out
Landing snapshot while the      Written. By the readout deadline this never
framer reads out                meets a readout of the words it replaces
Pipeline event in the cycle of  Write-back skipped and found again a round
a write-back                    (32 cycles) later
=============================== ==============================================

Readout
~~~~~~~

The request and the response each cross in one register with a toggle
handshake (``u_readout``). Both toggles and their answers are ``tmr_reg``
instances. The control side serves only the framer, so it takes the dump
link's reset (``rst_link_n``) rather than the control reset, and both sides are
reset together when the link or the SRAM domain is. A read in flight at a link
reset is answered into the held crossing and dropped. Each copy of a toggle is synchronized on its own, and the
flags that triplicated state reads (request taken, request present, response
register free and shadow write pending) are given per copy, each from its own
copy of the toggles and of the synchronizer. Only the datapath takes their
votes. The controller copies a request into its own register as soon
as it arrives, so the next request crosses while the read waits. A read is
issued only when the response register is free and no other read is in flight.
It is answered stale, with zero data, when its buffer is not ready or is ready
for a dump with another ``dump[1]`` (R7), taken from the last header of the
buffer, and with zeros when the channel's flag
is clear (R6). Neither reads the SRAM. A read whose copies differ is answered
with ``resp_uncorrectable``. A read takes at most five frames to issue, seven
cycles to its answer and a few cycles each way through the handshakes, about
0.4 us, against the 0.8 us in which the framer sends one sum.

Because the response is a register and not a RAM, ``fifo_corrected[1]`` and
``fifo_uncorrectable[1]`` never pulse.

``dump_ready_toggle`` is reset only by configuration (``u_toggle``), since a
change of its level at an SRAM reset would read as a landed dump on the far
side.

Scrubber
~~~~~~~~

The scrubber walks the codewords of both buffers, then the two shadow
codewords once the shadow holds a valid record, then the 64 count codewords.
While ``run`` is set it jumps over a buffer that is not ready, because the
integrating buffer is rewritten by its own traffic. While ``run`` is clear it
takes both buffers, so the partial sums of a stopped dump are scrubbed until
its boundary. Once ``run`` is set again the walk leaves a buffer that is not
ready at its next step, long before the first drain can arrive. It issues only
when the drain FIFO is empty, no short integration is in progress and no write
other than a scrub is in flight, so a scrub never lands after a write of the
same word (R2, R9). A scrub writes back only a corrected word whose copies
agree. With about a third of the frames free the walk of one buffer takes
about 3 ms, and while the correlator is stopped about 1 ms. After power-up a
buffer holds words that are not codewords until short integrations write
them, and a dump that a reacquisition ended can land with only some of its
channels written. The walk therefore counts an error only in a word whose
channel's flag is set (``quiet`` clear), so that every counted word holds sums
of its buffer's dump. It keeps the channel and product of its position
(``scrub_channel``, ``scrub_product``) beside ``scrub_word`` and reads the flag
from ``scrub_flags``, a fourth copy of the table's flags that takes every write
of copy 0, the table's walk included. An upset there can only decide wrongly
whether one error counts, until that walk rewrites the word a few frames
later. ``scrub_off`` stops the walk. The walk position is datapath, because an
upset in it only moves the walk.

Register shadow
~~~~~~~~~~~~~~~

After every SRAM reset the controller reads the two shadow codewords at words
69,632 to 69,635, computes the CRC-32 of the record one bit a cycle, and sets
``restore_ok`` when the CRC matches and neither codeword was uncorrectable, and
``restore_done`` a cycle later. Both levels cross into the control domain in a
``sync_bits_tmr`` (``u_restore``) whose copy ``i`` takes copy ``i`` of the
state and gives bit ``i`` of the outputs. Its flip-flops start at zero from
configuration as well as from the control reset, because the register file
reads the levels from its first control edge, before that reset has ended.
``restore_data`` is
``{parity, 15'h0, LANE_ENABLE, 16'h0, DUMP_LENGTH, CONTROL}`` as read. A
``shadow_write`` pulse toggles a register in the control domain. When the
toggle reaches the SRAM domain after the restore, controller ``k`` waits ``64 k``
cycles, computes the CRC of ``shadow_data`` in 96 cycles and writes the two
codewords at the highest priority after a retry. ``shadow_data`` is read while
this runs, which is safe because the register file holds it for at least one
SPI transfer (8 us). The record reaches the CRC through a 16-bit window that
shifts one bit a cycle and takes the next 16 bits of the record every 16
cycles by a count of its own. The CRC's compare with the record's CRC is
registered as the last bit goes in, so the check cycle reads a register.

The record, the window and the CRC are single datapath registers, so each
sequencer copy keeps its own compare register and its own flag of a word read
with an error, each enabled by that copy's state, and checks from those. A
check that fails without an uncorrectable word reads the shadow and takes the
CRC once more, and the second check decides. An upset in the CRC, the window or
a record bit not yet taken by the CRC thus costs about 1 us of restore and
never fails a good shadow. A shadow that is really bad is read twice only when
its words decode cleanly (a wrong CRC), so an uncorrectable word is counted
once, as before. A record bit upset after the CRC has taken it would still
pass, so bit 95 of ``restore_data`` makes the record's ones even, and the
register file refuses a copy with odd parity and takes the other SRAM's
(``sram_upset_restore_late``, ``spi_regs_restore``).

Upsets
~~~~~~

The sequencer, the decision, the table, the crossing toggles and the reset
chains are triplicated. The index of every operation in flight is held in the
operation record and in each add copy, and the pins take the majority of the
three. The corrected word is registered separately in each copy. The syndrome
and the two held halves are shared, so the syndrome is taken again from the
halves in the cycle after the correction and compared with the one used, and a
difference counts as a compare mismatch. The encoded codeword between the
compare and the pins holds its own check bits, so an upset there is corrected
when the word is next read. The remaining single points are the
pin registers themselves with their record of the odd halves and the write
data, the capture registers during the two cycles they
hold a read, the addends and drain fields of an operation in flight, and the
datapath's copy of the phase (``phase_at``, one flip-flop per cycle of the
frame), which is taken again from the voted state at every edge. An
upset in one of those changes at most one sum of one short integration.
The compare result that the sequencer takes a cycle late (``compare_match``)
is held once per sequencer copy, since a single register would make all
three copies retry an operation that was written after one upset, which adds
one sum twice. The datapath's choice of the retry's word takes their vote.

The drain head's uncorrectable flag is held twice, as two copies of the
syndrome beside the head and as two flags in the cycle after the head is
taken, and spoils the short integration in progress only when both copies are
set. The corrected flag reads the first copy of the syndrome. A word that is really uncorrectable sets both.
A single flag would let one upset spoil that short integration and, by the
rule of write or add, the channel's earlier short integrations of the dump as
well. The head's header bit, channel, product and valid flag are still
single, and an upset in one of them while a short integration adds spoils the
channel's dump so far in the same way.

A retry reissues the compared operation's record (``op_old``) itself, since
the retry is taken in the frame of its compare and ``op_old`` holds until the
end of that frame. The add copies clear their base as it loads for a write,
so the adders take it without a select.

Readout
-------

The framer (control domain) reads each SRAM through its controller's readout
port: a request FIFO of ``{dump[1:0], u, product}`` and a response FIFO of
``{re[31:0], im[31:0], corrected, uncorrectable, stale}``, both crossing to the
control domain inside the controller. A controller signals ``dump_ready`` (a
toggle, synchronized by the framer) when every channel of a dump has ended its
last short integration, and holds for that dump the summed and dropped counts
per channel in a block RAM that the framer reads by buffer and channel, stable
until the next dump in the same buffer lands. A channel whose flag
is clear reads as zeros. A request for a dump that its buffer no longer holds
(``dump[0]`` not ready, or ready for a dump with another bit 1) is answered
stale, and the framer abandons the dump when a sum is answered stale twice. A
dump that lands during a readout is counted by the framer and read out next.

Framer
~~~~~~

The framer's state is one ``tmr_reg`` (``u_state``). Its place in a packet is
the phase and a byte index. In the status body it is the field, the item
(antenna, channel or memory, kept in the channel counter) and the byte of the
item, so every status byte is a plain bit selection of the voted state and no
position is divided. Copy ``i`` issues a read request on copy ``i`` of the
controller's ``req_ready``.

Requests run ahead of the bytes in product order, from the first header byte
of a channel packet. At most two sums are requested and not yet taken
(``PREFETCH``), the one held for the next byte and one read in flight, and
answers are taken from the header on. The controller reads one sum at a time
into its response register, so a deeper prefetch would only queue requests
in the crossing. A sum takes eight positions (0.8 us) on the link, and the
read of a sum starts when the sum before it leaves the response register,
which is 1.6 us before the first byte that needs it. A read takes at most
about 0.4 us.

A stale answer is not believed at once, because the flag passes single
registers in the controller (the readout's ``resp_stale`` and the stale bit
of the operation record). When both byte paths hold the next sum as stale,
the framer drops it, sets its request count back to that sum and asks for it
again. Any answer already in flight behind it is dropped as well and asked
for again in order. The answer to the second request is kept, and if it is
stale too the dump is abandoned when that sum is taken (below). A buffer that
has been written again answers stale both times, so the dump ends at the
same sum as it would without the retry, while an upset of either register
costs one read and no data. Each state copy keeps the count of answers to
drop and a retry flag, computed from its own vote and the byte paths'
registered flags, and the datapath drops a sum on their vote.

A stale sum is found as it moves into the byte paths, when the sum before it
is taken, which is 0.8 us before its own first byte. No request is issued
while a sum is dropped, so in steady state the retry is the next read and
arrives within the controller's 0.4 us. The sum would be late only if a read,
from the request or the free response register to the answer, took more than
37 control cycles (0.74 us), and each further five cycles would then cost one
idle symbol. At the start of a packet the first answer arrives in the header.
A stale one there has the second sum's read behind it, which is dropped too,
and the header's 100 cycles cover the three reads.

When a readout starts, each copy takes the low two bits of the dump number,
``PASSES``, the start flag and the record's valid flag from the sequencer into
its state. The requests' buffer and dump bits, the set of the record store
that is read, the set bit of its held-count reads and the choice of a second
pass read that held part. The headers read the dump number, spectra, length
and flags from words 24 to 26 of that set, which the sequencer keeps from
changing during the readout like the counts. A readout that runs past the next
boundary would see the next dump's record, so that never reaches a readout
already running. After a core reset a readout goes on until its buffer is
written again and the controllers answer stale, and the sequencer's record,
which the core reset leaves, still describes the last dump that ended before
it. A dump whose record was not valid at the start goes out with dump
0xFFFFFFFF and every other field zero. Its set may still hold an older dump's
record, so the count stage then loads zeros in the header instead of the
store's words. The boundary of a dump opened at a boundary is word 25's start
less its offset, and a channel packet puts the channel's low four bits above
the boundary's eight zero bits, so the header needs no add.

A packet ends with K29.7 in phase ``S_EOP``. Within a readout the next phase is
``S_GAP``, one position that sends K28.5, and then ``S_SOP`` of the next
packet. The gap also comes between the status packet of pass 0 and channel 0
of pass 1. Requests wait out the gap as they wait out the start symbol. A pass
of channels that need no waits lasts 280,954 positions from its first K27.7 to
the status packet's K29.7.

Header and status bytes hold no sum, so they are selected once from the voted
state, and each of the two byte-path copies (``framer_byte``) registers that
byte for itself. Copy B keeps the byte of a header, or of the status packet's
flagged and summed fields, that it registered in the third cycle of the
position, while copy A takes it in the fourth (below). The sums, their error flags and the trailer's counts of
corrected and uncorrectable words are held in each copy, and the copies are
compared at every byte, so an upset in any register of a copy complements the
packet's CRC.

The counts of the current channel or item reach the header and status bytes
through a count stage. A position lasts five cycles, from the cycle after a
symbol is sent to the cycle that sends the next one, and its byte is registered
in the fourth. The framer drives ``{dump[0], channel[5], channel[3:0]}``, the
dump bit from its record, to both SRAM
controllers' held counts in every cycle, and channel bit 4 picks the
controller's word. In the first cycle the stores take the address, and the
stage registers the record word at ``record_address`` and the memory event
word. The record word is the channel's lost counts outside the header and in
the start symbol, and in the header word 24, or word 25 or 26 at bytes 8 to
13. In the second cycle the framer decodes the held count word and registers
the summed and dropped counts, and in the third the lost count, the record's
count plus the dropped one, and the partial flag, the summed count against
the record's length.
The framer's decoder counts nothing, since the controller's sweep counts and
repairs the same word, and an uncorrectable word reads as an empty
channel with 8191 dropped integrations. A lane's event word comes instead from the error log's
held RAM, which the framer addresses from its state in the first cycle of the
position and whose registered word the status byte takes in the fourth. Each
state copy takes the empty and lost flags from these registers once a packet,
in the last cycle of the start symbol, and holds them to the next one. The
empty flag decides whether the packet's sums are read, and the lost count is
gone once the header addresses the record's words. The partial flag of the
next state follows the registers three or four cycles later and is right at
header bytes 7 and 19, where it is used, since bytes 0 to 7 and 14 to 19 read
word 24. So no path reaches a byte or the next state through both the count
decoder and the byte logic, and the held counts and the sequencer's record
store end at a register of the framer.

The synchronizers of the two ``dump_ready_toggle`` inputs and the two counts
of landed dumps, one per controller, are a ``tmr_reg`` of their own
(``u_ready``) with no domain reset, like the toggles they follow. A readout
start takes one dump from each count. While the link is in reset the last level
seen holds, no landing is counted, and a copy drops the dumps that both
controllers have landed. So a dump that landed before the reset is not read as
landed again, one that lands during the reset is counted at its release, and a
dump that one controller landed before the reset and the other during or after
it is sent in full. The two counts drift apart only when a core reset falls
between the two controllers' landings of a dump, which the controller that
had not landed then never lands (see the SRAM controller's landed dumps). The
readout of the first dump after a start (``record_from_start``) therefore
takes every landing counted before it, and the counts are paired again from
then on. Until then SRAM 0, which lands first in every dump that ends
normally because channel 63 drains last, is one landing ahead, and the
readout of the new dump 0 still waits for SRAM 1's landing of it.

The framer registers the record word and its decoder flags with the count
stage in every cycle, and counts the flags for each packet that takes the
word (``record_use_corrected``, ``record_use_uncorrectable`` to the error log
as memory 2): in the start symbol of a channel packet, where its lost flag is
taken from its channel's word, at the last header byte that reads word 24
(byte 19) and word 25 or 26 (byte 13), and at the first item of each word in
the status packet's flagged and lost fields. A pass takes 218 words. The
framer is quiet (``record_quiet``, registered) in every channel packet's body
and in the status packet's memory and lane fields, and the sequencer rewrites
the set being read from its own copy there. Each use of a word is followed by
such a part before the word's next use. The shortest is the 480 control cycles of the memory and
lane fields between the status packet's lost field and channel 0 of pass 1,
which leave room for 88 scrubs even with a boundary's clears and a block's adds
in them, against the 54 that visit every word of both sets. So a record word in error is
counted once, at its first use. A corrected word is sent right, and an
uncorrectable one is wrong only in the packets before its rewrite. An upset of
the framer's copy outside a readout, or early in a quiet part, is overwritten
from the engine's copy before it is used and is not counted. While a core reset
during the readout keeps the sequencer from rewriting the set, or drain losses
keep the engine from scrubbing for a whole quiet part, a word in error counts
at every use, up to five times a pass for a count word and 65 times for a
record word.

Each copy of the state computes its next state from its own vote: its own
take and wait for the next sum, its own requests, and whether to abandon the
dump. A copy abandons the dump on its own bit of ``sram_abort``, which the top
level synchronizes from the voted SRAM reset once per copy
(``sync_bits_tmr``), or on a taken sum that both byte paths hold as stale, each
path keeping the flag with the sum. Such a sum has been answered stale twice.
So one upset cannot abandon a dump. A mismatch of the byte
paths is registered and sets the copies' poison flag at the first cycle of the
following byte, which is before any CRC byte of the packet. The count stage is
datapath. It is reloaded every cycle, and reaches a byte directly or, through
the partial flag, two cycles later, so an upset there reaches at most one of
the two cycles in which the copies take a header byte or a flagged or summed
status byte. The copies then differ and the packet's CRC is complemented. The
lost, memory and lane fields are ready only in the fourth cycle, and memory
events may be counted in between, so both copies take those bytes in the
fourth cycle, and an upset there spoils that byte in both alike under a good
CRC. An upset in the cycle in which the empty flag is taken sets it wrong for
that packet alone. An empty channel is then read from the SRAM like any other, or a
channel with sums is sent as zeros. Either way the packet's requests and
answers balance, so the next packet starts with nothing held or in flight.
Outside that cycle the stage reaches no request. An upset that reaches the
lost flag in the start symbol or the partial flag in the last cycle of the
header can also change that flag of the pass in the status packet.

The valid flag of the sum held for the next byte (``next_valid``) is part of
the state. Each copy sets it when an answer is taken from the controller and
clears it when the sum is taken or dropped, and the datapath follows the vote.
A single register there would lose or add a sum on one upset, and the readout
would then wait for good for a sum already delivered, or send every later sum
of the readout one place late.

=========================== ====================================================
Cycle of a position         Framer
=========================== ====================================================
1                           new position in the state, held counts and lane
                            word addressed, count stage loads
2                           record and memory words valid, held count word
                            decoded, summed and dropped counts load
3                           summed and dropped counts valid, lost count and
                            partial flag load, byte path B registers the
                            header byte or the flagged or summed status byte
4                           lost count and partial flag valid, the error
                            log's lane word valid, byte path A registers the
                            header or status byte, and path B the lost,
                            memory or lane byte
5 (tick)                    partial flag in the state, symbol sent, CRC and
                            byte-path compare, and in the start symbol the
                            empty and lost flags taken into the state
=========================== ====================================================

Error log
---------

Each error source counts its events in its own domain in an ``event_counter``
of 17 bits, and the lane receivers count their events in their own widths.
Every count starts at zero with the configuration and no reset restarts it, so
a count only falls through an upset. The error log reads every count in Gray
code through a two-flop synchronizer. At each ``clear`` (the framer's
``interval_clear``, at the start of the status packet of pass 0) it holds the
change since the previous clear for the status packets of both passes:

================================ ===========================================
Count                            Taken
================================ ===========================================
Corrected and uncorrectable      Sum of the memory's sources at the clear,
words per memory                 minus the sum at the previous clear.
                                 Saturates at 65535.
Lane events                      CRC rejects, number rejects of both kinds
                                 and relocks since the previous recording
                                 walk, taken by the recording walk that
                                 starts within 16 cycles of the clear.
                                 Saturates at 65535, 255 and 255.
================================ ===========================================

The lane counts live in two small block RAMs under the (72,64) code. The count
RAM holds each lane's base (its counts at the last visit) and its interval
total, and a walk visits the lanes one a cycle, lane 0 to 15 and round again
for as long as the log runs. A visit reads the lane's word, decodes it, adds
the step of each field since the base (modulo its width) to the total, which
saturates at 65535, 255 and 255, and writes base and total back four cycles
after the read. The read word is registered once before its decode, so the
read, the decode and the add each have a cycle. The next read of that lane
comes twelve cycles after the write, so the port never reads a word in flight. The walk after a clear that
starts at lane 0 is a recording walk: it writes each lane's total, with the
step of that visit, to the held RAM and starts the total again at zero. A
clear that meets a recording walk makes the next walk record too. The framer
reads the held RAM by lane number, in lane order, while it sends the lane
field of the status packet, and its decoded word is ready in a register three
cycles after the address. In every other cycle a sweep reads the held words in
turn.

The walk converts only the lane it visits from Gray code and adds its two
number counts into one field. The register port does the same for the lane it
reads, so the log hands it the synchronized Gray counts of every lane
(``lane_count_gray``) and ``LANE_COUNT`` comes from the same flip-flops as the
walk's counts.

The per-lane difference between the synchronized count and the base in the
count RAM is the pending count of that lane, and the walk is its arbitration:
every source may step in the same cycle, and each is drained by its own
read-modify-write at its own turn. No event is lost as long as a field moves
by less than its range between two visits. A lane's counters step at most once
a lane-clock cycle, so in the 16 control cycles (320 ns) between two visits a
field moves by at most 48 at 150 MHz, and the number field, the sum of two
counters, by at most 96, against 256 for the narrowest field. The lane's real
rate is one reject at most per frame (5.12 us), about one per 16 visits.

The memory counts stay in flip-flops. They are taken all at once at the clear,
which a RAM port cannot do, and at eight words they cost little: a base and a
sticky saturation flag per memory and count, and the held counts. A memory's
change grows by at most five events a control cycle (two sources at 120 MHz),
so it sets bit 16 after more than 13,000 cycles, long before 17 bits can wrap,
and that bit sets the sticky flag that saturates the held count. The Gray
counts and their synchronizers also stay in flip-flops, because they cross
into the control domain, and so do the walk's lane number and flags, the
visit pipeline and the sweep.

Each event counter is the arbitration of its own sources: events of several
inputs in one cycle wait in an 8-bit backlog that the count drains at one a
cycle of its clock. Under the specification's fault model a flipped bit gives
one event each time its word is read before it is rewritten, and no memory
reads a word more than a few times in that interval (the memory table of the
specification), so the backlog of 255 covers 255 upsets that meet in one
burst. A hard fault that makes every read of a memory report an error can
exceed one event a cycle (the corner turn reads 16 words every 6 cycles), and
then the backlog fills in about 150 cycles and events are lost, but the
memory's held count saturates within a millisecond, far inside any dump.

A word of the count RAM found corrected is used corrected and written back by
its visit. One found uncorrectable restarts its lane from the present count
and saturates the lane's interval total, so the interval reports 65535, 255
and 255 for that lane. A held word that the sweep finds corrected is written
back three cycles after its read, and one found uncorrectable is written back
saturated. A recording write cancels the sweep's reads in flight, so a
write-back never replaces a newer count. The framer's reads are corrected
too but not counted, since it reads each word many times. Each corrected or
uncorrectable word of the two RAMs counts once in the log's own 17-bit counts,
which are added to the sources of memory 6, whose corrected field the framer's
byte-path compare leaves at zero.

While the log is in reset the memory bases follow the counts, and the first
walk after the release takes the lane bases, so counting restarts at the
release. A reset ends the walk at once, except that a clear taken before it
still gets its whole recording walk, which then runs on in the reset. Without
that, a control reset up to about 30 cycles after the clear left some lanes
holding the interval already sent. A reset met during that walk makes the next
walk one of bases, as after any other reset. The held counts have no reset and
are kept through a control reset, so the status packet of pass 1 still repeats
that of pass 0. An upset of the walk's lane number makes one visit out of turn,
which still takes the right step, and at worst leaves one lane unrecorded for
one interval, its events then counted in the next.

A count that falls through an upset is read as a burst: a lane field as its
range less the fall, and a memory's change drops by the fall, where a fall
larger than the change so far saturates the interval.

======================================== ==== ==============================================
Signal                                   Dir  Content
======================================== ==== ==============================================
``corrected_gray[e][16:0]``,             in   Gray counts of source ``e``, reported as memory
``uncorrectable_gray[e][16:0]``               ``source_memory(e)``
``lane_crc_gray[a][15:0]``,              in   Gray counts of lane ``a``
``lane_number_gray[a][7:0]``,
``lane_reject_gray[a][7:0]``,
``lane_relock_gray[a][7:0]``
``loss_gray[7:0]``                       in   Gray count of drain losses
``clear``                                in   End of an interval
``mem_corrected[m][15:0]``,              out  Held counts of memory ``m``
``mem_uncorrectable[m][15:0]``
``lane_read``                            in   The framer reads the held RAM in this cycle
``lane_address[3:0]``                    in   Lane of that read
``lane_word[31:0]``                      out  Held CRC rejects (31:16), number rejects
                                              (15:8) and relocks (7:0) of the lane read
                                              three cycles earlier
``lane_count_gray[a][39:0]``             out  Synchronized Gray counts of lane ``a`` for
                                              ``LANE_COUNT[a]``: relocks (39:32), reject
                                              (31:24), number (23:16) and CRC (15:0)
``event_uncorrectable``                  out  Pulse when the low 8 bits of a memory's
                                              uncorrectable total change (``ERROR`` bit 3)
``event_loss``                           out  Pulse when the loss count changes (bit 2)
======================================== ==== ==============================================

Register file
-------------

The register file lives in the control domain in ``tmr_reg`` instances. Other
domains take its settings through two-flop synchronizers, since every setting is
quasi-static and latched at a block or dump boundary where it is used.

The SPI port (``u_port``) and the file (``u_file``) are triplicated with a
next-state logic per copy. Copy ``i`` shifts, decodes writes and restores from
its own votes of both registers and drops a soft reset pulse on its own control
reset chain, so no voter or next-state logic is shared. The
settings and ``spi_miso`` are taken from the outputs' voters. Copy ``i`` also
takes bit ``i`` of each controller's ``restore_done`` and ``restore_ok``, so an
upset of a restore level reaches one copy of the file only.

The chip select samples (``u_select``) are kept out of the control reset, and
the port's ``ignoring`` bit is set by that reset. The bit clears only when a
copy sees ``spi_cs_n`` high in its second sample, so a transfer whose chip
select was low at the release is ignored to its end, with no shift, no write,
no length error and ``spi_miso`` released.

The read word is datapath. One register selects it from the voted state in the
cycle before the port sees the eighth rising SCLK edge, with the address bit
that the port shifts in at that edge (``mosi[0]`` a cycle ahead of
``mosi[1]``), and takes the upper half of the timebase in the same cycle. At the
edge every copy loads its shift register from it. So a read returns the state
of one control cycle earlier than the edge's own cycle, which is still after
the SCLK edge itself, and an upset in the register spoils one read. Three
copies of the read selection would cost about 1,200 logic cells more.
