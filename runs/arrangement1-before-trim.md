# Arrangement one before trim: why the skew grew with the wire environment

## Question

On arrangement one's frozen start and baselines, release 1.0 (`1f141f5`)
gave a judged skew of 12.94 / 6.83 ps (SS / FF) before trim. The planner of
`088262f`, whose plan on this chip equals that of `d7f9350` record for
record, gave 19.13 / 12.27 ps before and after trim, and trim kept the
trunk. A fresh clone of `088262f` reproduced those figures in
`make release-drop1`. The changes for the wire environment were meant to
bring the ports nearer their plan.

## Plan against routed arrivals

Each port's planned arrival (the plan's `predict` records) was set against
its routed arrival (trim's `measure` records) and its judged latency, func
mode at SS. Test mode differs by a constant.

| Port | 1.0 planned | 1.0 routed | 1.0 error | current planned | current routed | current error |
|---|---|---|---|---|---|---|
| u_fft0 to u_fft3 | 445.6 to 445.9 | 462.4 to 462.9 | +16.8 to +17.2 | 427.3 to 429.8 | 433.9 to 437.0 | +5.0 to +7.3 |
| u_fec0 | 450.36 | 475.37 | +25.01 | 433.18 | 440.18 | +7.00 |
| u_fec1 | 450.33 | 475.30 | +24.97 | 433.15 | 439.36 | +6.21 |
| u_fec2 | 450.47 | 477.37 | +26.90 | 448.31 | 455.54 | +7.23 |
| u_fec3 | 450.44 | 475.27 | +24.83 | 448.29 | 454.56 | +6.27 |

The routed error spread fell from 10.1 ps to 2.3 ps at SS (5.3 to 1.2 ps at
FF), so the wire-environment changes did what they were meant to. The
planned spread of instance latency rose from 1.24 ps to 17.43 ps at SS
(1.26 to 9.69 at FF): the plan itself put u_fec2 and u_fec3 15 ps late.

## Cause

The leaves of u_fec2 and u_fec3 sit 3 to 4 gcells from their ports' access
gcells. The final fit chose bare detoured wires of 71 to 83 steps for them,
and every such detour is a U whose return leg passes the leaf's own cells,
so the pin clearance refused them all. The build then took the next option
inside the slew window, BUFx12f and a 45-step wire, 604.5 ps against a
target of 589.6 ps, and listed both ports `final_out_of_range`. The plan's
refit to its own predictions and trim's refit fell into the same fallback,
and trim's refit, predicting 35.3% of the bar against 40.9% measured,
gained too little to be applied.

Each planner from `1f141f5` to `088262f` was run alone on the current
problem:

| Planner | Planned spread SS / FF (ps) | Out of range |
|---|---|---|
| `1f141f5` | 1.24 / 1.26 | 0 |
| `7f68258` | 1.74 / 1.72 | 0 |
| `fa2fb4b`, `fe5d057` | 4.23 / 3.43 | 0 |
| `2ce2586` to `2bf931a` | 14.65 / 8.09 | 2 |
| `c836e58` to `088262f` | 17.43 / 9.69 | 2 |
| `088262f` with `2ce2586` undone | 5.98 / 4.50 | 0 |

`2ce2586`, which times every plan from the loaded root, moved the targets so
that the fallback landed 14.5 ps late where it had landed 3.8 ps early.
That change is right in itself. The fault is the planner's: a final stage
built with another option than fitted was never fitted again (design review
R43). Release 1.0 had the same fault, and its plan's refit happened to pick
an option that builds.

## Fix

R43 is fixed in the planner: a port built more than 0.5 ps further from the
target than fitted is warned, its failed options are kept unbuildable, and
the root and final stages are fitted and built again, at most twice, keeping
the build whose worst port lies nearest the target. Two further faults
showed on this chip with the new root probes and were fixed on the way: the
second probe load was taken at a sink pin's capacitance, 537 fF, and the
planner read a dependence between the two roots from the roots' own records
rather than from their probes.

Extract and plan with the fixed planner on the same start (planner only,
in a scratch folder, extract 62 s and plan about 270 s on a loaded machine):

```
sinope-plan: fit: build 1 moved 3 ports off their fitted stages, worst port 22.406 ps from the target
sinope-plan: fit: build 2 moved 1 ports off their fitted stages, worst port 4.308 ps from the target
sinope-plan: fit: build 3 moved 0 ports off their fitted stages, worst port 0.176 ps from the target
sinope-plan: fit: build 3 of 3 kept
sinope-plan: plan: 44 cells, 53 branches, 614 changes, 0 unbalanced paths
```

| Mode and corner | Planned latency spread at `088262f` (ps) | With the fix (ps) |
|---|---|---|
| func SS | 17.43 | 0.23 |
| func FF | 9.69 | 0.20 |
| test SS | | 0.23 |
| test FF | | 0.20 |

This plan was not routed or judged. With the routed error spread of about
2.3 ps at SS seen above, the judged skew before trim should fall to a few
ps, but that stays to be shown by a full trunk run on the frozen start.
