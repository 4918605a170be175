# Control, dump link and SRAM resets

`top_reset_control`, `top_reset_link` and `top_reset_sram` had failed on
d902134 (RTL of 9cc2db3) where the reset meets the dump being read out
(`runs/top_scenarios.md`). We traced each failure to its cause in the RTL, the
checker or both, and ran the three scenarios again with the fixes.

## Causes and fixes

**Control reset.** The framer runs on the dump link's reset, but two things it
relies on were on the control reset. The synchronizer that brings the SRAM
reset into the framer (`sram_abort`) was reset by the control reset to its
initial value of one, so a control reset looked to the framer like an SRAM
reset: it finished the packet in progress with zero sums and a complemented
CRC and abandoned the rest of the dump. That is the recorded symptom exactly,
channel 23 of dump 2 with 139 of its 544 sums zero and its CRC complemented,
then dump 3 where the model expects the rest of dump 2. The readout crossings
of both SRAM controllers were also reset by the control reset, which drops a
request or response in flight under the framer. Both now follow the link
reset (7429ecf), so a control reset leaves the dump being sent alone, as the
specification's reset table says.

**Dump link reset.** With the readout crossings on the control reset, a link
reset cleared the framer but not the crossings. A response of the abandoned
dump 1 stayed in the response register and the next request waited behind it.
When dump 2 began, the framer took that response as its first sum, which freed
the register, and the waiting read of dump 1's buffer was issued only then. By
then dump 3 had opened that buffer, so the read was answered stale and the
framer abandoned dump 2 after its first packet, with a complemented CRC, and
sent dump 3 next. That is the recorded symptom: dump 1 cut after 13 packets,
then dump 3 where the model expects dump 2, and one packet failing its CRC.
The crossings now take the link reset. The framer also reset its synchronizers of
the landed-dump toggles, which only configuration resets, so after an odd
number of dumps a link reset read a toggle left high as a newly landed dump
and sent the abandoned dump again at once. The synchronizers now keep their
state, and the level seen holds while the link is in reset, so a dump landing
in the reset or in the first cycle after it is sent whole (6c2c173).

**SRAM reset.** The scenario clears `RUN` over the end of dump 1, as the model
needs no drain through the reset. A short integration that never started sent
its header only when it opened its dump, so no channel ended dump 1, the dump
never landed and was never sent, and the testbench waited past its end for a
third dump and received 59 packets of dump 3. That is the recorded "130
compared, 0 differ, 59 more". The drain lane now also sends the lone lost
header when such a short integration closes its dump, which the controller
already takes as the channel's end (4b2c5ed). The checker, for its part,
accepted the packet an SRAM reset cuts off only as the whole expected packet
with its CRC complemented, while the framer sends zeros from the reset on. It
now takes the header whole, every later byte the expected one or zero, and the
CRC complemented (635a526).

The testbench's control-reset probe was suspected as well. It writes a
`SOFT_RESET` and then a register write in each control cycle from 300 to 1300
ns after it. The unit test `control_reset_writes` does the same through the
real clocks, resets and register port: writes from 480 ns on take effect and
none before, with the 680 ns reset starting about 80 ns after the
`SOFT_RESET` write ends, so the probe's check is sound on this RTL.

## Unit tests

Each fix has a unit test that fails without it:

| Test | Checks | Without the fix |
|---|---|---|
| `sram_readout_resets` | 200 rounds of readout traffic with 67 link and 67 SRAM resets, every response matched to its request, nothing offered in reset, 50 shadow writes each taken once | a crossing blind to the link reset offers transfers in reset |
| `framer_link_reset` | link resets in a dump, while idle, with a dump landing in the reset and in the first cycle after it | the old framer starts a readout with no dump landed |
| `drain_lane_idle_headers` | lone headers of short integrations that never started: first, middle, last, other lane | no header for the last one |
| `control_reset_writes` | a write in every control cycle around the end of a control reset | with the port out of the control reset, writes in the reset take effect |
| model `test_sram_reset_cuts_a_packet_to_zeros` | the cut packet of an SRAM reset, and three damaged ones refused | the old checker refuses the cut packet |

## Scenario runs

The scenarios ran with `tests/top/run_top.py`, the command of `make
top-run-<test>`, on exports of the commits named, built with Verilator 5.046,
three at a time on a machine loaded with other runs, at about 0.7 simulated
milliseconds a minute. `top_reset_control` and `top_reset_link` ran on 6c2c173
(the readout, abort and framer fixes) and `top_reset_sram` on 4b2c5ed (with the
drain fix), its packets checked by the checker of 635a526. The first two were
held for 26 minutes while CI ran.

| Scenario | Commit | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_reset_control` | 6c2c173 | 97.23 ms | 138 min | 195 of 195 match | fail, two testbench faults of its probe |
| `top_reset_link` | 6c2c173 | 97.23 ms | 138 min | 143 compared, dump 1 cut after 13 by the reset, 0 differ | pass |
| `top_reset_sram` | 4b2c5ed | 97.23 ms | 120 min | 144 compared, packet 14 of dump 1 cut off by the reset, 0 differ | pass |

```
top_reset_sram: dump link at 43753.425 us: packet 79 fails its CRC
check: dump 1 of epoch 0: packet 14 of 65 cut off by the sram reset
check: 144 packets compared of 195 expected and 144 received, 0 differ
top_reset_link: dump link: 143 packets (143 good, 0 failing their CRC), 3 dumps, 1 cut short, 8 code and 0 disparity errors
check: dump 1 of epoch 0: cut after 13 of 65 packets by the link reset
top_reset_control: testbench at 81199.930 us: a write starting in the control reset took effect, or none did
top_reset_control: testbench at 81199.930 us: a write 460 ns after the reset write was ignored after an earlier one took effect
check: 195 packets compared of 195 expected and 195 received, 0 differ
```

In `top_reset_control` the dump being sent went on through the reset and
every packet matches, but the testbench reported the same two probe faults as
on d902134. They are the testbench's own: its first probe's `SOFT_RESET` write
followed the scenario's by 300 ns, met the reset that write had started and
was ignored (the unit test now shows two such writes give one reset), so the
first probe found no reset and took effect, and the probe at 460 ns, the last
inside a real reset, read as ignored after it. a9ab3f2 makes the probes wait
for the scenario's reset to end. The scenario has not been run again with that
testbench, so it stays failing until it is.

Before the fixes, dump 1 of `top_reset_sram` never arrived at all. The runs of
the unfixed RTL (5af57d9) were stopped after 20 packets to free the machine
for these, so the causes above rest on the earlier record of d902134 and on
the RTL.
