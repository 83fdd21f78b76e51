# Release run of arrangement three

`make release-arrangement3` ran once, uninterrupted, on a fresh clone of
`2f423d4` with an empty build folder, from 01:41 to 02:54 UTC on the
15-core machine. The machine was not idle. Three full-size trunk flows ran
beside its partitions for their first 30 minutes, and CI ran beside its
baselines and trunk. Nothing was run by hand in its folder.
`build/release/chip_mixed/times.txt` holds the figures quoted here.

## Stages

| Stage | Time (s) |
|---|---|
| Planner | 28 |
| `fft_part` and `fec_part`, side by side | 1456 |
| Placed start | 241 |
| Both baselines and the trunk, side by side | 1983 (baselines 1540 and 1545) |
| Judge of the baselines | 304 |
| Judges before and after trim, side by side | 139 |
| Signoff of the trunk | 234 |

## Figures

```
trunk_build_seconds 412
trim_seconds 390
bar skew func/ss 8.45 43.92 met
bar skew func/ff 3.45 32.38 met
bar structure clk_func 12 - met
bar structure clk_div2 12 - met
bar spread clk_func 10.88 5 missed
bar spread clk_div2 2.52 5 met
bar setup_tns func/ss 0.00 -5390.56 met
bar other func/ss/slew 18 15 missed noise 0
bar other func/ff/hold 267 872 met noise 0
bar added_area chip -247.145 469.827 met
check placement pass
check routing pass | note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
check equiv pass
# before trim
bar skew func/ss 12.25 43.99 met
bar skew func/ff 8.85 32.46 met
```

Test mode reads the same skews to 0.01 ps. Every trunk and cross-partition
hold, slew and capacitance count is 0 in every mode and corner. Both
baselines gave 888.87 / 573.19 ps with no noise, as on the earlier start.

The run reproduced the figures of the used build folder's run at the same
commit (runs/arrangement3.md) to the hundredth of a ps, and the same
picture byte for byte (runs/trunk-arrangement3.png). Two bars are missed:
clk_func's level spread of 10.88%, from a detour hook that the router cut
(design review R65), and 18 other slew violations at SS against the
baseline's 15, on `u_fft1`'s input buffers, whose nets share a channel with
the trunk. The build took 412 s and trim 390 s, together 802 s, within the
twenty-minute aim.
