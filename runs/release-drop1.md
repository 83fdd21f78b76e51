# Release run of arrangement one with its netlist drop

`make release-drop1` ran once, uninterrupted, on a fresh clone of `088262f`
with an empty build folder, from 15:05 to 18:51 UTC on the 15-core machine.
The machine was not idle. Light planner and unit runs, a CI run and, from
17:31, arrangement two's release run (its partition hardening) ran beside
it, so the stage times below are longer than on an idle machine. Nothing
was run by hand in its folder. `build/release/chip_top-drop/times.txt`
holds the figures quoted here.

## Stages

| Stage | Time (s) |
|---|---|
| Planner | 49 |
| `fft_part`, `fec_part` and the rehardened `fec_part`, side by side | 5231 |
| Placed start | 389 |
| Four baselines and the trunk, side by side | 2893 (trunk 2787) |
| Judge of the baselines | 512 |
| Judges before and after trim, and the drop's trunk, side by side | 3025 |
| Signoff of the trunk | 283 |
| Judge of the dropped chip's baselines | 622 |
| Judge of the dropped chip's trunk | 313 |
| Signoff of the dropped chip | 202 |

## Figures

```
trunk_build_seconds 657
trim_seconds 67
bar skew func/ss 19.13 44.00 met
bar skew func/ff 12.27 32.39 met
bar structure clk_func 8 - met
bar structure clk_div2 6 - met
bar spread clk_func 1.29 5 met
bar spread clk_div2 1.88 5 met
bar other func/ff/hold 265 720 met noise 0
bar added_area chip -280.519 420.288 met
check placement pass
check routing pass | note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
check equiv pass
# after the drop
trunk_build_seconds 230
trim_seconds 1461
bar skew func/ss 10.83 46.90 met
bar skew func/ff 4.23 36.37 met
bar spread clk_func 1.96 5 met
bar spread clk_div2 1.88 5 met
bar other func/ff/hold 171 490 met noise 0
bar added_area chip -265.006 420.526 met
check placement pass
check routing pass
check equiv pass
```

Test mode reads the same skews to 0.01 ps. Both baselines gave 617.95 / 378.50
ps on the start and 666.14 / 386.00 ps on the dropped chip, with no noise.
Every bar is met, before trim, after trim and after the drop.

The run reproduced the figures of the earlier run on release 1.0's start,
folder and baselines (runs/drop-arrangement1.md) to the hundredth of a ps,
so those figures did not depend on the used folder. The skew before trim is
still 19.13 ps, half again the 12.94 ps of release 1.0; the cause is found
in runs/arrangement1-before-trim.md and fixed after this run.

The trunk build took 657 s here against 262 s on an idle machine, and the
drop's trim 1461 s, most of it the detailed reroute.
