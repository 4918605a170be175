# SRAM controller: decision a cycle ahead and a next state per copy

The SRAM controller missed its own 120 MHz clock out of context (111.68 MHz
against the 160 MHz asked, `runs/ooc_units.md`). Its worst path ran from the
readout's triplicated handshake through the whole priority decision into
`issue_reads`, 12 logic levels, because the decision of phase 4 read the voted
state, the readout's votes and the compares of the drain head in one cycle.
The sequencer also computed one next state from copy 0's vote for all three
copies, against the rule that each copy works from its own vote.

Each run is `make ooc UNIT=sram_ctrl` with seed 1 and the clock list of
`mk/flow.mk` (`clk_sram` and `clk_cap` 160 MHz asked, `clk_core` 120,
`clk_ctrl` 66.67), on a loaded machine.

## What changed

Each copy of the sequencer now prepares the frame's decision in phase 3 from
its own vote into `u_prepared`: the decision of the first six rules, the drain
head's decision with the compares of channel and product, whether a read or
a scrub may go, and whether each reads the SRAM. A shadow write that becomes
due as the CRC count ends in phase 3 is seen one count ahead. In phase 4 each
copy takes its decision from these registers, the head's valid and the
readout's handshake, with both outcomes of the handshake ready before it
arrives. The operation's word and `issue_reads` are chosen in phase 4 from the
vote of the prepared registers, so the pins no longer wait for the decision's
vote. Each copy steps its own counters, votes the table on its own, keeps its
own place and toggle and sees its own compare event.

Further paths that came up in turn: the drain FIFO's decoder (the FIFO now
runs with `DECODE = 0` and the controller decodes into its head register in
the same cycle, the flags from the syndrome's weight), the encoder's input
select (now chosen in phase 0), the shadow CRC's 96-way bit select (now a
shift register), and the datapath's selects by phase (now a one-hot copy of
the phase taken from the vote).

## Results

| RTL | `clk_sram` MHz | `clk_core` | `clk_ctrl` | Worst path of `clk_sram` | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| main (4382619) | 111.68 | 233.70 | 217.34 | readout handshake to `issue_reads`, 12 levels, 8.95 ns | 3,375 | 2,772 |
| next state per copy, decision prepared (758e18e) | 113.38 | 197.08 | 214.59 | drain FIFO decoder, 10 levels, 8.82 ns | 4,049 | 2,814 |
| drain word decoded in the controller (5c39c64) | 115.14 | 220.26 | 218.72 | state to the encoder input, 9 levels, 8.69 ns | 4,038 | 2,820 |
| word chosen in phase 4, compare, toggle and table vote per copy (96568ba) | 115.25 | 212.27 | 225.48 | readout handshake to the word, 9 levels, 8.68 ns | 4,068 | 2,838 |
| both handshake outcomes prepared (20b0736) | 117.70 | 204.75 | 214.22 | state to the CRC bit select, 9 levels, 8.50 ns | 4,198 | 2,838 |
| CRC shift register, one-hot phase (cbd745f) | 114.38 | 201.94 | 262.54 | prepared vote to the word, 10 levels, 8.74 ns | 4,240 | 2,940 |
| candidate words taken in phase 3 (2fde7d4, final) | 126.26 | 196.00 | 213.72 | a state copy through its vote into the prepared registers, 9 levels, 7.92 ns | 4,253 | 2,989 |

Seed 2 agrees:

| RTL, seed 2 | `clk_sram` MHz | `clk_core` | `clk_ctrl` | Worst path of `clk_sram` |
|---|---|---|---|---|
| main (4382619) | 110.99 | 172.03 | 235.13 | add copy's sum through the compare into the state, 10 levels, 9.01 ns |
| cbd745f | 112.01 | 208.20 | 200.88 | prepared vote to the word, 10 levels, 8.93 ns |
| 2fde7d4 | 130.58 | 185.32 | 225.12 | a state copy through its vote to the fixed decision's word, 10 levels, 7.66 ns |

The shift register alone gave 113.53 MHz with the state to the count RAM's
write data as worst path (6 levels, 8.81 ns, mostly routing), which the
one-hot phase removed. The rows from 96568ba to cbd745f differ by less than
the spread between placements of one unit. The last step is a clear gain: the
words of the fixed decision, the head's decision and the scrub are taken in
phase 3 from the voted state, so phase 4 only selects among registers, and
`clk_sram` reaches 126.26 MHz, above its own 120 MHz but still 21% short of
the 160 MHz asked. The worst path is now the preparation itself: a state copy
through the voter of another copy, the compares of channel and product and
the priority of the six fixed rules into `u_prepared`. The other clocks keep
wide margins.

From main to the final RTL the controller grows by 878 logic cells (26%) and
217 flip-flops (8%) out of context. Most of it is the first step (674 cells),
which gave each copy its own next state, counters and decision, and the rest
is the registers of the later steps. A cone walk of this branch, which was not kept because `make check-tmr` applies
the same rule to the whole image, followed the fan-in of every copy's
`d` in the netlist up to registers, RAMs and kept modules:

| Netlist | Cells per copy | Shared cells reading the state | Shared cells reading only inputs |
|---|---|---|---|
| main | 434 | 302 | 115 |
| 2fde7d4 | 436 to 445 | 0 | 114 |

The shared cells that read only inputs decode the drain head, the readout's
handshake and the compare of the add copies, which synthesis merges because
every copy takes the same inputs. With a planted connection of copy 0's logic
into copy 1 the check fails.

## Checks

`scripts/sram_equiv.sh main DIR` simulates the controller of main and the
current one side by side (`tests/unit/tb_sram_equiv.sv`) and compares every
output each cycle: drain short integrations with wrong products and cut ones,
readout requests with random response takes, shadow writes, upsets of drain
FIFO words, SRAM resets with the shadow restored, and control resets. The three
runs of the script pass on cbd745f and on 2fde7d4, with three and two landed
dumps, 115 corrected and 34 uncorrectable drain words and four good restores. With the
shadow write's look-ahead removed (a planted bug) all three runs fail, first at
cycles 327,745, 75,464 and 90,669. No retry occurs in these runs, because the
functional SRAM model never corrupts a word.

`make lint` is clean. `make unit` passes 30 of 32 with the two listed FIFO
failures. `make top-ci` passed on 758e18e, cbd745f and 2fde7d4 (`ci: 1 passed, 0
failed`, the first two packets of `top_smoke` match the model). The unit tests
do not include the SRAM controller, so their result does not depend on it.
`make top-run-top_smoke` was started on 758e18e and had not finished by the
end of the session, at about two packets a minute. The first 187 of its 260
packets were checked with the model's checker (`check.py --packets 187`) and
all match. With one byte flipped the same check fails. The complete run on the
final RTL was not made.

## Not run

* Seeds other than 1 and 2, seed 2 only on main, cbd745f and 2fde7d4, and
  the controller inside the whole image.
* Retries, since no compare mismatch was made in the side-by-side runs.
