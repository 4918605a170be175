# Review of the held count store

The held summed and dropped counts of each SRAM controller moved from
flip-flops, which the framer read through a 32-way selection, into a block RAM
per controller (`u_held`). We worked the change's cases through the RTL of
24b7f63 cycle by cycle, wrote a test for each case that the existing tests did
not cover, and kept the tests that fail on 24b7f63 as listed misses. The store
itself holds in every case we worked. The faults are in what surrounds it: one
count that a refresh can lose, three lists that do not name the store, and,
found while working the framer's count stage, two upsets that stop the readout.

## Cases that hold

A position of the framer lasts five control cycles (C1 to C5 below, C5 sends
the symbol). When the channel changes at the start of C1, the store takes the
new address in C1, but the word it answers in C1 is the old address's, and the
new channel's bit 4 selects the controller. So `summed_count` is wrong in C2 and
the empty flag in C3. Nothing reads either then: requests are off in the start
symbol and in the status body, which are the only places where the channel
changes. The byte of the position is registered in C4 from `summed_count`
(right from C3) and `lost_count` (right from C4). Header bytes 16 to 19 come 16
positions after the change. The first request of a packet is in the first
cycle of the header, six cycles after the change.

The hold-off has to be in force before the framer uses a word. The framer
raises `sending` just after a control edge, and the controller's two-flop
synchronizer passes it on at the second SRAM edge, at most 16.7 ns later. The
write-back is gated by the synchronized level directly, so its last write lands
at that edge. A refresh is registered a cycle ahead, so its last write can land
one SRAM cycle later, at most 25.0 ns after the rise. The first word that the
framer uses is read at the third control edge, 60 ns after the rise, so the
margin is 35 ns. The crossing's routed delay may add up to one SRAM period
under the Level rule, which leaves 26.7 ns. Over 240 rises at drifting phases, half of them with a refresh
in every other SRAM cycle and half with an error in every word,
`held_review_lag` saw the last write 24.47 ns after the rise.

A landing writes its last word in phase 2 of the frame in which the toggle
changes, three SRAM cycles before the change. `held_landing_order` lands a dump
of two short integrations per channel with the scrubber running and finds
every word landed at the change, the last write 33.3 ns before the edge at
which the change is seen, and all 32 words right when read from the control
side behind two flip-flops. With the toggle moved one frame earlier, word 31
still held zero at the change.

| Case | Outcome | Covered by |
|---|---|---|
| Position latency across a channel change, F_SUMMED and F_LOST items, header bytes 16 to 19, first request | holds, worked above | `framer_packets`, `framer_count_flips` |
| Old word under the new controller select | wrong only in C2 and C3, never read | worked above |
| Sweep repair against a framer read of the same word | last write 24.47 ns after `sending` rises, first used read at 60 ns | `held_review_lag` |
| Scrubber refresh during readout | skipped, see the fault below for after it | `held_counts_refresh`, `held_review_refresh_count` |
| Snapshot against the sweep on port A | a write in the read's cycle takes the port, one in the next four cancels it | `held_counts_race` |
| Write-back in the cycle of a pipeline error pulse | write-back waits out every cycle with `compared`, so no merge | `held_counts_held` |
| SRAM reset during readout | sweep stopped, words kept, no write until `sending` falls | `held_counts_reset`, `held_review_reset` |
| Link reset during readout | `sending` falls with the framer's state, no word is used after it | by construction |
| Landing write against `dump_ready_toggle` | last write three SRAM cycles before the change | `held_landing_order` |
| Uncorrectable word | empty channel, lost at most 7,630 + 8,191 = 15,821, no wrap in 16 bits | `held_counts_double`, `framer_count_double` |

The write-back waits out every cycle in which `compared` is set, which is phase 1
of every frame with an operation. The sweep takes 32 cycles a round and the
frame 6, so a word whose write-back met phase 1 meets phases 3 and 5 in the next
two rounds, and is repaired within three rounds. During a landing copy, with
a snapshot write in phase 2 of every frame, every read is either cancelled or
its write-back falls in phase 1, so no word is repaired for the 192 cycles of
the copy. That is harmless, since the copy rewrites every word.

The INIT value of one on the readout synchronizer is not needed for the reset
case: after a reset the sweep needs four cycles to its first write-back, and
the synchronizer needs two. A planted INIT of zero still passes
`held_review_reset`.

## Faults

A bad word that the framer read during a readout is counted only when the sweep
writes it back after the readout. If a refresh of that word comes first, the
refresh rewrites it, the sweep finds it clean and nothing is counted, although
the framer corrected it, or sent the channel as empty with 8191 more lost for a
two-bit error. `held_review_refresh_count` makes the readout end just after the
sweep passed the word and refreshes it at once. All 16 cases are counted zero
times on 24b7f63. The refresh of the held store has no use left, since the
sweep scrubs every word and a refresh is skipped during the readout, the only
time the words are read. With the refresh writes dropped (`snap_write` only for
landings) the test passes. A refresh of a given word comes about once in a
scrub walk of 9.29 ms, so the window of about 40 SRAM cycles after a readout
makes this rare, and it needs an upset in the store during the readout.

The specification's crossing table has no row for the framer's `sending` level
into each controller's `u_readout_sync`, nor for the store, written on
`clk_sram` and read on `clk_ctrl`. The crossing check's rules have no entry for
either, and two rules still name `summed_held` and `dropped_held`, which are
gone. `held_review_crossings` feeds the check's own mapping the four crossings
as the synthesized netlist of the change names them
(`g_sram[0].u_sram.u_readout_sync.meta_TRELLIS_FF_Q`, `g_sram[0].u_sram.u_held.store`,
and the same for SRAM 1) and gets four unmapped crossings and two stale rules.
In that netlist the two controllers' synchronizers were merged into one, and
`dump_sending` is a LUT4 over three outputs of the framer's state voter, not a
register. The change from S_EOP to S_SOP (6 to 1) turns all three phase bits
at once, so the level may glitch low for the skew between them. A glitch that
is sampled drops the hold-off for one SRAM cycle inside the readout. We found no
case where that meets a word the framer uses, but the crossing should leave a
register.

The fault campaign's table of RAM word classes has no entry for
`held_counts.store`, so its site table takes the store for a datapath register.
The campaign that must find every dump unchanged never flips a bit of it, and
the datapath campaign judges it by the weaker bound.

The specification's table of memories and their scrub intervals has no row for
the store. Its worst interval is the readout, up to 56.2 ms with two passes.

## Two upsets that stop the readout

The empty flag that decides whether the framer requests sums is loaded every
cycle from the single datapath register `summed_count`. One upset that makes
it nonzero for a cycle in an empty channel's header lets one read request out.
Its answer is loaded but never taken, `next_valid` stays set past the packet,
and the next channel takes it as its first sum. `framer_summed_upset` makes
that upset in channel 9 of the first dump. The framer's count of outstanding
requests then wraps below zero, no request is issued again and the readout
stops after 30 of 130 packets, with nothing sent for the two later dumps. The
testbench's controllers may refuse requests for a whole header, which is how
the count wrapped. A controller that takes at least one request in every
header would keep the count above zero, and we expect every later sum to go
out one product late under a good CRC instead, which we did not simulate.
`framer_valid_upset` clears `next_valid` while a sum waits in channel 20, and
the readout stops after 20 packets, waiting for a sum that was already
delivered. Both stay stopped until a link reset.

This path predates the held counts, since 503e60a loads the empty flag the
same way. The datapath campaign's two framer upsets missed it. Clearing
`next_valid` at each start symbol lets `framer_summed_upset` pass all 195
packets in a scratch copy. A full fix also needs the empty flag taken into the
triplicated state once per packet, and a response bookkeeping that drops an
answer nobody waits for and cannot wait forever for one.

## Model of the block RAM

The unit document takes a read on one port beside a write of the same word on
the other as undefined, and the design keeps them apart. The RTL's array model
returns the old or the new word, never an unknown, so no simulation can show a
collision. The tests above instead check that no write lands near a used read.
The ECP5 cell models that `make netlist-smoke` compiles
(`/usr/local/share/yosys/ecp5/cells_sim.v`) declare DP16KD with its parameters
and ports but no body, so every block RAM output of the netlist is undriven.
That fits the netlist smoke run's failure, whose cause the netlist smoke record
leaves open.

## Tests

| Test | On 24b7f63 | Planted bug or fix, and result |
|---|---|---|
| `held_review_lag` | passes, worst 24.47 ns | write-back not gated by the readout: 2,299 writes after 59 ns, worst 403.92 ns |
| `held_review_reset` | passes | the same planted bug: a write in the readout, word 21 changed |
| `held_landing_order` | passes, 33.3 ns | toggle a frame early: word 31 zero at the change |
| `held_review_refresh_count` | fails, 16 of 16 cases uncounted | refresh writes dropped: passes |
| `held_review_crossings` | fails, 4 unmapped, 2 stale rules | rows, rules and a memory entry added in a scratch copy: passes |
| `held_review_fault_sites` | fails | entry added in a scratch copy: passes |
| `held_review_scrub_table` | fails | row added in a scratch copy: passes |
| `framer_summed_upset` | fails, 30 of 130 packets | `next_valid` cleared at the start symbol: passes, 195 packets |
| `framer_valid_upset` | fails, 20 of 130 packets | no fix tried |

The failing tests are in the unit make file's list of known failures.

## Not run

No top-level scenario, fault campaign, synthesis, place and route or crossing
check on a routed image was run for this review. The crossing names come from
the synthesized netlist of the held count branch, not from a routed one. The
DP16KD data sheet behaviour on a collision was not looked up, and we took the
unit document's statement. A glitch on `dump_sending` was argued from the
netlist and not simulated.

## Repair of the two framer upsets (c368a9c)

The empty flag is the only one of the channel's flags that lets requests out,
and it was reloaded every cycle from `summed_count`. Each state copy now takes
it once a packet, in the last cycle of the start symbol, when the count stage
has settled on the packet's channel. An upset of `summed_count` in that cycle
makes the whole packet read its 544 sums or send zeros, with the requests and
answers of the packet in balance. Outside that cycle it reaches no request. The
lost and partial flags reach only header and status bytes and are still loaded
every cycle.

`next_valid` moved into the triplicated state. Each copy sets it when an answer
is taken and clears it when the sum is taken or dropped, from its own vote, so
an upset of one copy is outvoted in the next cycle. With it voted, no stray
answer can be left behind, so the proposed clear at the start symbol, the drop
of unexpected answers and the time-out on each sum are not needed. A time-out
would also have needed a triplicated counter per sum and a way to end the
packet with a complemented CRC.

The tests had to follow the new sites. `framer_summed_upset` makes its upset in
the cycle where the empty flag is taken and now expects the 544 reads of the
hit channel. `framer_summed_header` keeps the original case, one upset at the
first header byte, and expects no read and all packets exact.
`framer_valid_upset` clears copy 0 of the flag, bit 0 of the state.

| Test | On cb598d5 | On c368a9c |
|---|---|---|
| `framer_summed_header` | fails, 10 of 130 packets, then none of dump 2 | passes, 195 packets exact, no read |
| `framer_summed_upset` | fails, no read let out | passes, 544 reads, 195 packets, only packet 9 may differ |
| `framer_valid_upset` | (old form) fails, 20 of 130 packets | passes, 195 packets, only packet 20 may differ |
| the same with the copies reading one register | | fails, 20 of 130 packets |

```
SIM framer_upset: 1 upsets of summed, 544 requests in channel 9 of the first pass, 0 compare_mismatch pulses
PASS framer_summed_upset: 195 packets, none beyond the one hit differs
PASS framer_summed_header: 195 packets match the model
PASS framer_valid_upset: 195 packets, none beyond the one hit differs
```

`make check-tmr` failed on c368a9c: each copy's next `next_valid` took the
controller's `resp_valid`, whose inline majority read all three copies of the
readout's synchronizer (framer: 3 copy inputs read another copy's state, 4
shared next-state cells). a3ddd7e votes them in a kept voter of the readout,
with the same function, and the check then passed (251 triplicated registers,
753 copies, 8,355 flip-flops, the framer's copies with 1,063 next-state
cells). The whole image packed to 74,507 logic cells and 59,541 flip-flops on
c368a9c against 74,396 and 59,539 on main, within the spread of single
syntheses.

Synthesized alone (`make synth TOP=framer`), the framer went from 3,002 LUT4,
92 CCU2C and 1,123 flip-flops to 3,014, 92 and 1,125. Taking the lost and
partial flags once a packet as well would have cost 17 LUT4 more and changes
nothing that the bound needs. Every other framer and sequencer unit test passes
as before, and `framer_record_upset` still fails as listed. An upset that
reaches the lost or partial flag in the last header cycle can still change the
pass's flag in the status packet as well as the packet it hits, as before.
