Top-level testbench
===================

The testbench in ``tests/top`` drives ``xcorr_top`` through its ports only and
judges it by what comes out of the dump link, which the reference model checks
byte for byte. It reads the scenario files of the model document, so one file
sets up both the simulation and the expected packets.

A run goes as follows. ``tests/top/run_top.py`` plans the scenario with the model
to find the simulated time it needs and the passes of the last dump, starts the
simulation, and hands the received packets to ``check.py``. The run fails when
the testbench reports a fault, when the simulation times out, when fewer dumps
arrive than the scenario asks for, or when the checker finds a packet that
differs, is missing or is extra.

Models
------

============== ==============================================================
Model          Behaviour
============== ==============================================================
Lane           Frames of the model's generator and events, 8b/10b with
transmitters   running disparity from the standard's tables, 300 Mb/s with the
               scenario's skew and a triangular phase wander. Five spectra take
               768 symbols, so the lanes stay locked to the 10 MHz reference.
SPI master     Mode 0, 40-bit transfers at 5 MHz, 200 ns select setup and
               300 ns between transfers. ``spi_miso`` is pulled up, and a 0
               while ``spi_cs_n`` is high is a fault.
SRAMs          Pipelined ZBT, 128K x 36. The data of a command take the bus
               slot that ends two clock edges later. Reads are put on ``dq``
               only within the eye left by the budget's figures, which are
               assumed (below). Accesses above word 69,635 are faults.
Dump receiver  Samples on both edges of ``dump_clk``, aligns on K28.5, decodes
               8b/10b, drops K28.5 inside packets and writes each packet as a
               hex line. Code and disparity errors, packets cut short, stray
               symbols and realignments are counted.
============== ==============================================================

The 8b/10b tables, the CRC, the sample generator, the (72,64) code and the
frames the transmitters build are compared with the model's own by
``make top-self-pkg`` for every scenario file.

Board figures
~~~~~~~~~~~~~

All figures are those of the specification's SRAM budget and are assumed, but
for the pad to capture flop, where the testbench keeps 0.8 to 1.5 ns against
the budget's routed 0.7 to 1.3 ns. Two more are needed for bus contention, and
they are assumed as well.

========================== ============= ===================================
Figure                     Value         Source
========================== ============= ===================================
Clock to pad               3.0 to 4.5 ns SRAM budget (assumed)
Board trace, each way      0.3 to 0.8 ns SRAM budget (assumed)
SRAM clock to output       1.5 to 3.5 ns SRAM budget (assumed)
Pad to capture flop        0.8 to 1.5 ns SRAM budget (assumed)
Output skew between pads   0.5 ns        SRAM budget (assumed)
SRAM output turn-on        1.0 ns at the testbench (assumed)
                           least
SRAM output turn-off       3.5 ns at the testbench (assumed)
                           most
========================== ============= ===================================

The read eye at the capture flop then runs from 15.27 ns to 18.40 ns after the
``clk_sram`` edge that launches the SRAM clock edge, as the budget derives.

The FPGA's drive of ``dq`` is seen where the SRAM model releases the bus, since
the bus is pulled up, and inside the eye as a word that differs from the one
driven. Its intervals, widened by the output skew, must not meet the SRAM's
from its earliest turn-on to its latest turn-off. With these figures a write
whose data follow a read's bus slot directly overlaps the read by up to 1.4 ns,
because the write data leave half a cycle before the SRAM clock edge. One idle
slot between them clears the bus.

Reloads
~~~~~~~

A configuration reload ends the simulation. The testbench saves both SRAMs and
the registers it commanded, and the run script starts a new simulation from
them after a gap of 20 us, with the lanes carrying on from that time and the
shadow spoiled when the scenario asks for it. The received packets of both runs
go to one file. This keeps a single copy of the design in the simulation.

Checks beyond the packets
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench reads ``ID`` and ``VERSION``, reads back every register it writes,
and checks ``STATUS`` when the timebase starts (PLLs locked, shadow restored or
defaults as the scenario gives, no reset in progress, ``ERROR`` bit 4 with the
defaults). ``LANE_LOCKED`` is checked then, in the middle of every down interval
and after its relock, and at the end, where ``LANE_FLAGGED`` is compared with
the lanes the model finds outside the window or misnumbered. ``status[3]`` must
rise after every status packet and fall 1 ms later, and ``status[2]`` must be
high while packets arrive.

A control reset in a scenario is followed by a write starting in each control
cycle from 300 ns to 1300 ns after the ``SOFT_RESET`` write, each after a reset
of its own. Writes that start in the reset must be ignored, and from the first
cycle after it every write must take effect.

After a control reset ``TIMEBASE_LO``, ``_HI`` and ``DUMP_NUMBER`` must read
zero until the next block, which brings its own number. After a core reset
they must keep the block of the reset until the timebase runs again with dump
0. A monitor on each SRAM port fails any change of an address, control or data
output within 3.17 ns of the SRAM clock edge, and a write whose data edge finds
the FPGA not driving ``dq`` (it reads the controller's ``sram_dq_oe``, since a
driven all-ones word looks like the pulled-up bus). The dump receiver counts
packets that follow the one before without a K28.5, which fails a run with
``+check_idle``. With ``+carry_window_us`` a core reset must leave
``status[2]`` high and every packet whole for that time. With
``+first_packet_ms`` a packet must have arrived by then, and a millisecond
earlier ``LANE_FLAGGED`` must read ``+reacquired_flagged`` and ``DUMP_NUMBER``
must read ``+reacquired_dump`` (or anything but 0 without it), which shows that
the timebase has reacquired.

With ``+check_landing`` the testbench follows the words entering each SRAM
controller's drain FIFO. A header with ``first_of_dump`` opens the channel's
dump in its buffer, and the channel ends it with the last sum of its short
integration with ``last_of_dump``, or with that header alone when it is lost.
A header with ``first_of_dump`` of a dump other than dump 0, other than a
closing header (``last_of_dump`` and ``lost``), also ends the other buffer's
dump for a channel that has not ended it there, as the controller takes it.
Every toggle of a controller's ``dump_ready_toggle`` must find a buffer in
which all 32 of its channels have ended their dump, and each landing is logged
with the time since the last of them. Since the FIFO lies ahead of the
controller, a correct landing always comes later. The check reads signals
inside ``xcorr_top``, so the netlist build leaves it out.

With ``+check_overwrite`` the same words guard each buffer until its dump has
been sent. A header with ``first_of_dump`` of a later dump must find the
channel's dump in that buffer landed, and no header with ``first_of_dump`` may
enter a buffer from its landing until the status packet of the dump's last
pass has arrived.
The status packet follows the framer's last read of the buffer, and a dump
held back for that readout takes at least one block after it to drain its
first short integration. The check knows no reset, so it serves scenarios without one, and
``PASSES`` must stay as the scenario sets it. The run ends 2 ms after the first
fault, once the packets under way have arrived. ``+plant_unread`` keeps every
buffer guarded after its readout, so the first header of the next dump in it
must fail the check. Every run also logs each change of the timebase state
with the last block read before it, which shows in which block a
reacquisition came.

Tests that the model refuses are judged in three ways. Those in
``TESTBENCH_ONLY`` of ``run_top.py`` run a fixed simulated time and pass on the
testbench's checks alone. Those in ``BENCH_ONLY`` also have their received
packets checked for order, CRC, dump number and flags. Those in ``ENDED_SENT``
must receive the first pass of a given dump that a reacquisition ended, its 65
packets whole, in order and with the given flags, wherever it falls in the
run. Those in ``BEFORE_LANDED`` reacquire in block ``B(1) + N`` before dump 0
has landed. Their first 130 packets must be the two passes of dump 0 as the
model gives them with ``--reacquired N``, and the next one channel 0 of dump 1
in pass 0, flagged 0x05, one 16-block period long, with nothing summed and zero
sums. ``MODEL_SCENARIO`` takes
the expected packets of a test from another scenario file, the same without its
reset or the epoch after the reset alone, and compares the first packets. The
model keeps the numbering of the vote, so for a test whose timebase reacquires
``FLAGGED_REACQUIRED`` gives the ``LANE_FLAGGED`` value expected at the end.
A test whose case needs dump 0 of a given length names its start blocks in
``WRITTEN_FOR`` and fails when the design starts elsewhere, since the packets
would still match the model without driving the case.

Running
-------

============================== ==============================================
Target                         Runs
============================== ==============================================
``make top-self``              The testbench's own checks: tables against the
                               model, the lane transmitters into the real lane
                               receivers, and the SRAM, SPI and dump link
                               models against partners, each also with a
                               planted fault that must be caught
``make top-ci``                ``top-self`` and the first two packets of
                               ``top_smoke``
``make top-full``              Every top-level test of the test plan
``make top-coverage``          Every test on a build with line coverage, and
                               the RTL line coverage
``make top-run-<test>``        One test
============================== ==============================================

``run_top.py --plant payload --recheck`` flips a payload byte in the packets of
an earlier run and checks them again, and ``--plant register`` makes the
testbench expect a wrong ``VERSION``. Both must fail.

Fault harness
-------------

The fault campaigns need many runs, and the testbench above simulates at about
a millisecond a minute, mostly in the sixteen transmitters that place every
bit edge of the lanes in time. The harness in ``tests/fault`` (``tb_fault``)
wraps the same testbench and replaces only the lane capture. With
``XCORR_FAULT_HARNESS`` defined, ``lane_group`` takes a ``lane_sampler`` in
place of each DELAYF and IDDRX2F. The sampler works out the four samples of
every lane clock from the bit times the transmitter would have used, skew and
drift included, and moves its sampling instants with the lane core's tap
steps. The lane cores, stores and everything after them are the real RTL, and
the port transmitters are muted. The SPI, SRAM and dump link models, the
register checks, ``run_top.py`` and ``check.py`` are used unchanged, so a
harness run passes or fails exactly as a testbench run does.

An upset is one bit inverted at a given simulated time, by a write into the
flip-flop or memory word from the harness. A flip-flop then holds the wrong
value until it is next clocked in, as after a real upset. ``sites.py`` reads
the elaborated design (Verilator's JSON tree of ``xcorr_top``) and writes the
site table and the harness's flip task, so every site is named by its
hierarchical path and the campaign can report the sites hit out of all of
them. ``run_fault.py`` runs one scenario with one upset and calls the outcome
masked when the checker passes, masked with corrected words counted when it
passes only with ``--allow-corrected``, and an escape otherwise.

The site table of the present design:

========= ============================================ ===== =========
Class     Kind                                         Sites Bits
========= ============================================ ===== =========
tmr       triplicated register copy (``tmr_cell``)       606     7,515
tmr       reset synchronizer chain copy                   81       540
ram       lane FIFO, SEC-DED (72,64)                       4   147,456
ram       corner-turn bank, SEC-DED (72,64)                4   589,824
ram       corner-turn slot table                           8     4,608
ram       cell sum store                                  96    46,080
ram       short-integration plane, SEC-DED (72,64)         9 1,327,104
ram       clock-crossing FIFO, SEC-DED (72,64)             2     2,304
ram       channel table, one of three copies               6       768
ram       SRAM controller count RAM                        2     9,216
ram       external SRAM 0 and 1, words 0 to 69,635         2 5,013,792
datapath  cell product register                           96     2,592
datapath  cell accumulators, real and imaginary          192    13,824
========= ============================================ ===== =========

============================== ==============================================
Target                         Runs
============================== ==============================================
``make fault-build``           The harness without upsets
``make fault-run-<test>``      One scenario in the harness, judged as by
                               ``top-run-<test>``
``make fault-sites``           The site table and its counts
``make fault-demo``            One upset each in a timebase register copy and
                               an SRAM word, which must be masked, and in a
                               cell accumulator, which must show
============================== ==============================================

``fault_short`` is the shortest dump the registers allow (``TEST``, one pass,
M of 24), 34.3 ms simulated. The harness is not part of CI.

Limits of the harness
~~~~~~~~~~~~~~~~~~~~~

* DELAYF and IDDRX2F are not simulated. The sampler is ideal: no jitter, no
  metastable sample, a sample taken exactly on an edge sees the new bit, and
  the drift of a lane is taken at the sample time. Lane capture itself is
  therefore verified only by the top-level testbench.
* The edge clocks, PLL models and dump link run as in the testbench, so the
  harness is about twice as fast, not more. Threads help little because the
  timed testbench processes and clock models run on one thread, and on a
  loaded machine a threaded build loses against a single thread. A campaign
  is better served by single-threaded runs side by side.
* Upsets go only where the site table points: the copies of triplicated
  registers and reset chains, the RAM arrays, the SRAM models and three
  datapath registers. Single-event transients in logic, upsets inside the I/O
  primitives, PLLs and multiplier models, and configuration upsets are not
  modelled.
* Site numbers follow the design and change with it, so fixed runs name their
  sites by path.
