# Trunk wires against their environment

The reduced chip's routed trunk missed the SS skew bar before trim (23.69 ps
against 20.44 on `1f141f5`), and arrangement one's ports arrived 17 to 25 ps
later at SS than planned. These runs found the causes on the routed chips
and changed the planner until the reduced chip met the bar before trim with
its ports within 4 ps of the plan. Every run below starts from the same
placed starts (the reduced chip's of this session, arrangement one's of the
release run) and is judged in fresh processes by `judge/judge.sh`.

## Causes

Timing the routed reduced chip of `1f141f5` stage by stage in OpenSTA, with
the derates set to 1, against the stage table along the built plan, and
timing it again with the coupling capacitors between trunk nets taken out of
its SPEF, gave these figures at SS.

| Effect | FEC path | FFT path |
|---|---|---|
| Port arrival measured against planned | +16.3 ps | +1.0 to +5.0 ps |
| Coupling between trunk nets taken out | -7.3 ps | -4.3 to -5.9 ps |
| The divided clock's root pin, routed against placed | +2.9 ps | +0.8 ps |

On arrangement one the same test moved every port back to within 0 to 5 ps
of its plan: the root routes ran beside the level-1 and repeater nets at the
rule's double spacing and took up to 5 fF a net of coupling, which the
timer counts as grounded capacitance and the stage table's lone wire does
not hold (`sinope_clk_div2_root_rep1_net` 4.97 fF of its 15.06 fF).

```
  2.10 fF  sinope_clk_div2_l1_0_b0_rep1_net  sinope_clk_div2_root_rep1_net
  1.91 fF  sinope_clk_div2_l1_0_net  sinope_clk_div2_root_rep1_net
  1.47 fF  sinope_clk_func_l1_0_net  sinope_clk_func_root_rep2_net
```

Once the routes kept clear of each other (run B below), the divided clock's
root route moved onto a row of the top's M6 strap pairs (0.288 um straps
every 5.4 um) and measured 0.110 fF/um, 23% over the table's M6 and M7 mean
of 0.0892 and 16% over a lone M6 wire. Two further causes lay in the
planner. The 166 um unrepeated root route ended at 44 ps planned and 58 ps
routed, which slowed the BUFx4 it drives by 3 ps. And every plan was timed
from each root's bare arrival while the root fit took it with the first root
cell as load, 6.0 ps later on `clk_div2` and 1.6 ps on `clk_func`. The plan's
refits to its own predictions carried that difference as an error, so the
FEC ports were planned about 4.4 ps late against the FFTs (run D: 3.6 ps in
the plan, 11.5 ps late against the plan when routed).

## Fixes

| Change | Commit |
|---|---|
| Root routes repeated to half the slew limit; root detours scored at every step between the best coarse ones | `7f68258` |
| Root routes and final-stage wires keep a gcell clear of other trunk wires and of power straps on the trunk layers (`strap` records) | `7f68258` |
| Detours even only; a detour with no room, or whose guides would give a shortcut, caps the next fit | `7f68258`, `fa2fb4b` |
| Fewest root repeaters within half the limit, then the least area | `fa2fb4b` |
| A root route laid only where its repeaters find a site | `fe5d057` |
| Every plan timed from the loaded root arrival | `2ce2586` |

## Reduced chip

| Run | Tool | Before trim, SS / FF | After trim, SS / FF | Ports against the plan at SS |
|---|---|---|---|---|
| `1f141f5` | release 1.0 | 23.69 / 7.42 ps, SS missed | 6.91 / 5.85 ps | FFT +1 to +5, FEC +16 ps |
| A | half-limit root route, fine detours | 15.13 / 2.22 ps | trunk kept | not taken |
| B | A and trunk wires kept apart | 22.12 ps, SS missed; FF met | met | FFT +1.6 to +2.7, FEC +17 ps |
| C | B and straps kept clear | 15.04 / 1.54 ps | met | FFT +1.2 to +1.5, FEC +9.8 ps |
| D | `fa2fb4b` | 20.76 / 3.88 ps, SS missed | 3.44 / 10.23 ps | FFT -0.8, FEC +11.5 ps |
| E | `2ce2586` | 14.24 / 1.43 ps | 8.14 / 7.93 ps | FFT -3.6, FEC +3.6 to +3.8 ps |

The bars were 20.44 ps at SS and 14.84 ps at FF. Run B was the reduced chip
step of a full `tests/reduced/run.sh`, which rebuilt the small partitions and
the baseline; the others reused them. In run B the coupling between trunk nets
fell to 0.02 fF a pair, but the root route lay on the strap row. Run E's
trunk build took 117 s and trim 233 s; its level spreads are 0.44% and
2.97%, and trim refitted it (58.1% of the bar measured, 41.2% predicted).

## Arrangement one

| Run | Tool | Before trim, SS / FF | After trim, SS / FF | Ports against the plan at SS |
|---|---|---|---|---|
| release | `1f141f5` | 12.94 / 6.83 ps | 12.94 / 6.83 ps (kept) | FFT +17, FEC +25 ps |
| 1 | as run A | 14.90 / 4.61 ps | kept | FFT +12 to +14, FEC +21 to +22 ps |
| 2 | as run C | 13.59 / 3.89 ps | 2.24 / 4.02 ps | FFT +9 to +12, FEC +17 ps |
| 3 | `2ce2586` | 15.75 / 10.68 ps | 15.75 / 10.68 ps (kept) | FFT +6.6 to +8.5, FEC +6.0 to +7.9 ps |

Bars: 44.0 ps at SS and 32.4 ps at FF. Runs 1 and 2 met every other bar
against the release baseline: 270 and 278 other hold violations at FF
against its 720, and 287 and 286 um2 less cell area. Run 2's trim rerouted
the refitted stages in 782 s. On arrangement one the half-limit root routes
took BUFx4 repeaters every 55 um until `fa2fb4b`, about 112 ps more insertion
delay at SS by the review's count. Run 3 ends at 598.0 ps on clk_func and
604.6 ps on clk_div2 at SS (mean insertion from the sources), against 622.6
and 632.2 ps in the release run. It met every bar against the release
baseline: 266 other hold violations at FF against 720, 273 um2 less cell
area, level spreads 2.18% and 1.42%, trunk build 203 s and trim 59 s.

Run 3's plan lists `u_fec2/clk` and `u_fec3/clk` as `final_out_of_range`,
14.4 ps from the target at SS, though its fit predicted a spread of 0.38 ps:
their final stages were not built as fitted, and another option was taken
(R43). The judged skew, 15.75 ps, still meets the bar. The planner of
`fe5d057` built the same problem with no such port but a fitted spread of
6.98 ps.

## Not done or not checked

The divided clock's root still arrives about 1.6 ps late when routed, from
the lower-layer nets round the divider (R33). Detour legs and tree levels do
not keep clear of straps or of other clocks' trees (R38, R41); on
arrangement one a root detour leg ran 42.75 um between a VDD and a VSS strap.
The per-layer split of a route is not used: the stage table's wire is the
mean of M6 and M7, and a mostly horizontal route reads about 7% more. Runs A
to D on arrangement one were not all made; run 3 is the one at the commit the
README names.
