# Placement of the per-copy RTL at 96% of the logic cells

The per-copy next state took the packed image from 68,413 to 80,400 logic
cells (96.1% of TRELLIS_COMB, `runs/area_units.md`). We ran `make pnr` of
db760e3 (RTL of 5af57d9) from an empty build folder on seeds 1 and 2 side by
side, with the committed flow and `ROUTE_TIMEOUT=5h`, to see whether the
three-step placement still legalises at this density. Eight other jobs shared
the machine, with a load between 18 and 39 on 15 cores.

The first step places the netlist with every set/reset input stripped
(105,564 cells). The static placer's spreading ran 708 iterations in about 12
minutes and left the usual overlap before legalisation:

```
Info: overlap: COMB=11.3%, FF=3.9%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 105564 cells...
```

Seed 1 entered that strict legalisation at 01:36 and seed 2 a few minutes
later. Neither left it: seed 2 was stopped after about 70 minutes in it and
seed 1 after 91 minutes, with no further line in either log. On 1a985a2 (81.8%
of the logic cells) the same step legalised in under 23 minutes
(`runs/pnr_repair.md`).

| RTL | Logic cells | Flip-flops | Stripped reference placement, seed 1 |
|---|---|---|---|
| 1a985a2 | 68,413 (81.8%) | 64,424 (77.0%) | legalised in under 23 min, then repaired, routed (`runs/pnr_timing_driven.md`) |
| 5af57d9 | 80,400 (96.1%) | 65,952 (78.9%) | strict legalisation not finished after 91 min, stopped |

So the density, not the flow, stops this RTL, as expected from
`runs/pnr_repair.md`. Nothing was routed, and no timing, hold or crossing
figure exists for 5af57d9. The density cuts in the lanes, counts, SRAM
controllers, corner turn and array are the fix that follows.
