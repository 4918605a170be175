# Fault harness: first runs

The fault campaigns need many full dumps, and the top-level testbench runs
`top_smoke` (125 ms simulated) in about an hour and a half on this machine. We
built the harness of the testbench document (section Fault harness), which
feeds the lanes behind DELAYF and IDDRX2F, and ran it on `fault_short`, the
shortest dump the registers allow.

## Speed

First 2.0 ms of `top_smoke` (`+timeout_ms=2.0`), one run at a time, with the
machine's load average near 22 on 15 cores:

| Build | Wall | User CPU | ms a minute (wall) |
|---|---|---|---|
| Testbench, `tb_top`, one thread | 83.5 s | 83.5 s | 1.44 |
| Harness, `--threads 1` | 55.4 s | 40.6 s | 2.17 |
| Harness, `--threads 3` | 49.3 s | 135.1 s | 2.43 |

The harness needs half the CPU time of the testbench. Three threads gain a
tenth in wall time for three times the CPU, and a full `fault_short` run on
three threads reached only 150% CPU and crawled, so we stopped it after 24
packets. The runs below used one thread each, three side by side, at about
1.33 ms a minute.

## Runs

`fault_short`, 34.31 ms simulated each, upsets at 4000.5 us, during the
integration of the dump:

| Upset | Packets | Outcome | Wall |
|---|---|---|---|
| None | 65 of 65 bit-exact | PASS | 25.9 min |
| Timebase register copy 1 (`u_corner.u_timebase.u_timebase`), bit 0 | 65 of 65 bit-exact | masked | 25.7 min |
| SRAM 0 word 100, bit 7 | 64 of 65 bit-exact, the status packet counts one corrected SRAM 0 word | masked, corrected words counted | 25.2 min |
| Cell 0 of row 0, accumulator `ring_re[0]`, bit 10 (planted, must show) | 64 of 65 bit-exact, one sum differs | escape, as required | 24.6 min |

```
  check: line 65: dump 0 pass 0 status of epoch 0 differs
  check:   memory 3: expected (0, 0), received (1, 0)
  check --allow-corrected: corrected words per memory: [0, 0, 0, 1, 0, 0, 0, 0], in channel trailers: 0
  check --allow-corrected: PASS
```

The planted upset in the untriplicated accumulator shows as one sum of one
channel packet, off by exactly the flipped bit's weight (1024), and nothing
else moves. That is the bounded damage the datapath campaign looks for, and it
shows that the comparison catches an unprotected flip:

```
  check: line 39: dump 0 pass 0 channel 38 of epoch 0 differs
  check:   1 of 544 sums differ
  check:     product 0 (antennas 0,0 pol XX): expected (20461, 0), received (21485, 0)
OUTCOME escape
```

A reset chain copy (`u_clocks.u_rst_core` copy 2, stage 127, at 1000.5 us)
left the timebase starting at 2.814 ms as in the clean run, on a run cut at
3.2 ms. Asking for a bit outside a site stops the harness at time zero.

## Not run

No campaign has run. The site table holds 687 triplicated sites, 135 RAM
sites and 288 datapath registers, and at 25 minutes a run a campaign over a
useful share of them needs the machine for days, or a shorter scenario.
