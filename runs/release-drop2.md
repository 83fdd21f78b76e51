# Release run of arrangement two with its netlist drop

`make release-drop2` ran once, uninterrupted, on a fresh clone at `713a9e0`
with an empty build folder, from 17:31 to 21:06 UTC on the 15-core
machine. `713a9e0` has the tool, flow and planner of `088262f`; its judge
counts hold endpoints as sta does (runs/judge-hold-count.md) and holds level
spreads to 5% unrounded. The machine was not idle: arrangement one's release
run finished its drop beside this run's partition hardening, and a CI run
and light planner runs ran beside its baselines and trunk, at a load of up to
47. Nothing was run by hand in its folder.
`build/release/chip_grid-drop/times.txt` holds the figures quoted here.

## Stages

| Stage | Time (s) |
|---|---|
| Planner | 44 |
| `fft_part`, `fec_part` and the rehardened `fec_part`, side by side | 4466 |
| Placed start | 402 |
| Four baselines and the trunk, side by side | 3737 (trunk) |
| Judge of the baselines | 687 |
| Judges before and after trim, and the drop's trunk, side by side | 2284 (drop trunk) |
| Signoff of the trunk | 220 |
| Judge of the dropped chip's baselines | 557 |
| Judge of the dropped chip's trunk | 236 |
| Signoff of the dropped chip | 229 |

## Figures

```
trunk_build_seconds 361
trim_seconds 917
# judge of chip_grid
bar skew func/ss 10.25 44.04 met
bar skew func/ff 4.67 32.46 met
bar structure clk_func 3 - met
bar structure clk_div2 3 - met
bar spread clk_func 3.15 5 met
bar spread clk_div2 0.06 5 met
bar other func/ff/hold 232 1010 met noise 0
bar added_area chip -208.406 466.797 met
check placement pass
check routing pass | note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
check equiv pass
# judge of the trunk before trim
bar skew func/ss 27.23 43.98 met
bar skew func/ff 16.63 32.46 met
trunk_build_seconds 179
trim_seconds 921
# judge of chip_grid-drop
bar skew func/ss 7.67 46.89 met
bar skew func/ff 2.93 36.37 met
bar structure clk_func 7 - met
bar structure clk_div2 5 - met
bar spread clk_func 3.15 5 met
bar spread clk_div2 0.06 5 met
bar other func/ff/hold 178 747 met noise 0
bar added_area chip -211.818 467.074 met
check placement pass
check routing pass | note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
check equiv pass
```

Both baselines gave 762.76 / 486.46 ps on the start and 790.23 / 470.06 ps on the dropped chip, with no noise.
The judge of the routed trunk before trim passes at 27.23 / 16.63 ps against
43.98 / 32.46, with 207 other hold violations at FF, and every figure before
the drop equals that of the earlier run in three invocations
(runs/release-arrangement2.md) to the hundredth of a ps. Trim's refit
predicted 3.1% of the skew bar against 51.4% measured, and the rerouted
trunk meets every bar at 10.25 / 4.67 ps. The trunk build took 361 s and
trim 917 s, of which 804 s went to applying the delta and the detailed
reroute of 25 trunk nets.
