# Per-copy next state in the drain lanes and the register file

The triplication check (`make check-tmr`) listed the drain lanes and the
register file as known to share. A synthesis of main at 7955ca7 shows both:

```
xcorr_top.u_plane.g_lane[0].u_lane                           drain_lane           1      3    896      0      3      7  FAIL
xcorr_top.u_plane.g_lane[1].u_lane                           drain_lane           1      3    900      0      3      7  FAIL
xcorr_top.u_regs                                             spi_regs             2      6   1268      3      0      1  FAIL
drain_lane xcorr_top.u_plane.g_lane[0].u_lane: 3 copy inputs read a single vote of the block or a voted reset (first: u_state copy 0 next state reads u_vote)
spi_regs xcorr_top.u_regs: 3 copy inputs read another copy's state (first: u_file copy 0 next state reads reset of xcorr_top.u_clocks.u_rst_ctrl.g_copy[1].u_chain copy 1, reset of xcorr_top.u_clocks.u_rst_ctrl.g_copy[2].u_chain copy 2)
```

In the register file every copy dropped its soft reset pulse while any of the
three control reset chains was low, so it sampled all three chains as data.
Each copy now reads only its own chain.

A drain lane's copies read the lane's single vote through two handshake
inputs. The read grant is made from the voted request, and the dump counts'
`loss_taken` included the voted loss report. The plane now also gives each lane
`grant_open`, the grant without the lane's own request, and every copy ands it
with its own decision to read. A synthesis with only these two changes showed
that the lanes still failed, with the remaining path through the dump
sequencer:

```
xcorr_top.u_plane.g_lane[0].u_lane                           drain_lane           1      3    866      0      3      3  FAIL
xcorr_top.u_regs                                             spi_regs             2      6   1266      0      0      0  pass
```

So `loss_taken[l]` now leaves out lane `l`'s own report (the engine is idle,
no clear is due and, for lane 1, lane 0 has no report). The lane clears its
report on it, and the error log's event is still `loss_valid && loss_taken`.
After that both lanes and the register file pass:

```
xcorr_top.u_plane.g_lane[0].u_lane                           drain_lane           1      3    872      0      0      0  pass
xcorr_top.u_plane.g_lane[1].u_lane                           drain_lane           1      3    841      0      0      0  pass
xcorr_top.u_regs                                             spi_regs             2      6   1271      0      0      0  pass
check_tmr: 70 blocks walked in 6 s, 5 share state between copies, modules: framer sram_ctrl sram_readout
```

With the old known list the check fails, as it should:

```
drain_lane is listed as sharing next-state logic but no block of it does
spi_regs is listed as sharing next-state logic but no block of it does
```

| Synthesis | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|
| Main at 7955ca7 | 64,784 | 3,986 | 65,952 |
| This change | 64,741 | 3,983 | 65,952 |

The unit tests (38), lint, `make check-tmr` and `make top-ci` pass. The plane
was not timed out of context after this change, so the depth of the copies'
select (now `grant_open` and the copy's own decision) is not measured.
