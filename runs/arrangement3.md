# Arrangement three: start, baselines and the tool's runs

Arrangement three (`chip_mixed`) places five `fft_part` and four `fec_part`
off any regular grid, in `R0`, `MX`, `MY` and `R180`, with a narrow channel,
a block footprint and a trunk-layer blockage, and the clock sources in the
bottom-left corner. The floorplan, the orientations, the channel widths and
the obstacles are described in the test chip document (section Arrangement
three). The sections below record the placed start as first built, its
stock baselines, the tool's first run as it came out, the runs that
followed with their fixes, and the run at `2f423d4`. The release run is in
runs/release-arrangement3.md.

## Partition views

The partitions were not hardened again. `build/part/fft_part` and
`build/part/fec_part` and their stamps are copies of release 2's build,
made at commit `d7f9350`. `git diff d7f9350 HEAD` is empty for `rtl/fft`,
`rtl/fec`, `rtl/models`, `flow/partition` and `tests/check_abstract.*`. The
abstract and timing stamps matched as copied. The other stages' commands name
the worktree's absolute paths and `NUM_CORES`, so their stamps were written
again with `scripts/stage`'s own hash over this worktree's commands. After
that, `make partition-fft_part partition-fec_part` printed `up to date` for
all 18 stages and ran nothing, and `make -n top-mixed` names no partition
stage.

## Sizes

| Figure | Value |
|---|---|
| Die | 481 x 342 um (core 4.05 to 476.98 by 4.05 to 337.77 um) |
| Partitions | `fft_part` 79.83 x 79.83 um, 19,580 standard cells, 4 SRAMs; `fec_part` 88.44 x 88.44 um, 20,999 standard cells, 6 SRAMs |
| Top cells in the start | 338: 173 input and 142 output port buffers, 17 buffers of the placer's repair, the 4 mux cells, the divider and its buffer (and one tie cell, which signoff counts as a cell) |
| Flat standard cells as placed | 5 x 19,580 + 4 x 20,999 + 338 = 182,234 |
| Chip ports | 321: 6 clock, mode and reset, 175 of the FFT inputs, 72 of the FEC outputs, 68 of `u_fft4`'s off-chip link |
| Narrow channel | 4.872 um (y 116.472 to 121.344 um), three rows between the halos |

Nothing was padded or cut. The flat count is 24% above the 147,000 that
the plan's estimates give for five FFTs and four FECs (`cells` in
`signoff/chip_mixed.toml`), because both partitions are larger than their
estimates, as on arrangement two.

## Start

`make top-mixed NUM_CORES=4` at nice 10 took 491 s. `flow/top/figures.tcl`
on `build/top/chip_mixed/start/start.odb`:

```
die 481.00 x 342.00 um, core 472.93 x 333.72 um
instances: 9 partitions, 338 standard cells (3 driving clock nets), 13520 physical cells
standard cell area 27.3 um2 in 87700.7 um2 of rows, utilization 0.0%
```

The floorplan and placement logs show the table, the obstacles, the ports
and the clock group:

```
Placed u_fec1 (MX) at 131.856 28.037 to 220.291 116.472
Placed u_fft1 (MY) at 136.150 121.344 to 215.976 201.170
Blocked 4.050 133.000 to 28.000 158.000 for placement, 94 rows cut
Blocked 0.000 133.000 to 28.000 158.000 for routing on M1 M2 M3 M4 M5 M6 M7
Blocked 131.826 115.000 to 156.000 123.000 for routing on M6 M7
Ports fft0_in_* (35) on the left edge at 77.302-132.000
Ports clk_func clk_test div_rst_n fec_rst_n fft_rst_n test_mode at left:12-24
Clock group placed in row ROW_72 from x 4.266 to 7.884 um at y 23.490 um
```

The placer's repair put one `BUFx6f` (`place502`) in the narrow channel. The
picture is `runs/start-arrangement3.png` (`flow/top/start_picture.sh`):
partitions grey with their clock ports in red, the footprint orange, the
trunk-layer blockage magenta, the clock group green, and a line from each
FFT's `lnk_valid` pin to its FEC's.

## Checks

`signoff run signoff/chip_mixed.toml --only placement -D final=build/top/chip_mixed/placed -D run=start --out build/signoff/chip_mixed-start-placement -j 3 -v`,
with `build/top/chip_mixed/placed/top.odb` linked to the start, passed in 7 s:

```
PASS  placement    4 of 4 items passed, 7 s
        pass placed: 0 instances are not placed
        pass inside: 0 cells lie outside the die
        pass legal: check_placement: clean
        pass taps: 12.42 um (at most 30), from input176 at (16.2, 48.06) to a tap; 0 cells are too far
```

The same run with `--only macros,grid` (out folder
`build/signoff/chip_mixed-start-macros`) passed the macros check's placement
and supply items: no partition outside the die or off the grid, no overlap,
and every instance of `fft_part` and `fec_part` reaching the grid, in all
four orientations. Two kinds of item did not pass, and neither is a placement
fault:

| Item | Result | Cause |
|---|---|---|
| `macros: model/fft_part`, `model/fec_part` | error | The partitions' RTL instantiates the fakeram macros, which `signoff/chip_mixed.toml` does not list under `[[macro]]`, as `chip_grid.toml` does not |
| `grid: pins` | fail, 664 supply pins on no net | The placer's port and repair buffers get their supplies from the global connection of the later stages, which a start has not had yet |

On the floorplan database (`2_4_floorplan_pdn.odb`), every M7 strap of every
partition had vias from the top's M8 straps, 49 to 72 for each net of a
partition, `check_power_grid` reported both VDD and VSS connected, and each
partition's `clk` and `lnk_valid` pins lay on their M5 and M4 tracks.

`flow/top/channel_paths.sh build/top/chip_mixed/start/start.odb 2` passed in
16 s. The obstacles lengthen the shortest channel paths from both roots to
four ports, by 71 to 88.5 um, and leave the other five alone (the test chip
document lists the lengths). On release 2's start of `chip_grid`, which has
no obstacles, the same command fails as it must:

```
0 ports' shortest paths are lengthened by the obstacles
channel_paths: FAIL, fewer than 2 ports lengthened from u_clkmux/Y
```

`flow/top/mixed_place.tcl`, sourced on the floorplan database with altered
tables, stopped with `u_fft1 and u_fec1 are 2.568 um apart, less than
TOP_MIN_CHANNEL` when `u_fft1` was moved down to y 119, and with `u_fft1:
orientation R90 is not one of R0, MX, MY and R180`. The committed table
passed the same session.

## Stock baselines

The start was built again from the frozen sources on a new machine at
`8be8770` (`make top-mixed`, 294 s, side by side with the other two tops);
its log gives the same partition placements, obstacles and clock group as
above. `make baseline-mixed baseline2-mixed` then ran both stock baselines
side by side, 1496 s each, and `make judge-baseline-mixed` judged them in
374 s. The two runs gave identical figures in every mode and corner, so the
noise of every count is 0.

| Figure (both runs) | func SS | func FF | test SS | test FF |
|---|---|---|---|---|
| Skew between instances (ps) | 888.87 | 573.19 | 888.87 | 573.19 |
| Skew bar, worst internal skew (ps) | 43.64 | 32.14 | 43.63 | 32.15 |
| Cross-partition setup, failing endpoints and TNS (ps) | 117, -5390.56 | 0, 0 | 117, -5390.57 | 0, 0 |
| Cross-partition hold, failing endpoints and TNS (ps) | 0, 0 | 22, -278.31 | 0, 0 | 22, -278.31 |
| Other hold violations | 0 | 872 | 0 | 872 |
| Other slew violations | 15 | 0 | 15 | 0 |
| Trunk and cross-partition slew and capacitance | 0 | 0 | 0 | 0 |

The stock tree clocks the four FEC instances 1327 to 1381 ps late at SS and
the five FFT instances 493 to 592 ps, so the FFT-to-FEC paths fail setup and,
at FF, hold. Its clk_func tree has paths of different depths, and its level
spreads are 194.49% (clk_func) and 311.84% (clk_div2). The chip has
186,086 standard cells after the stock tree and repair, with 23,491.3 um2 of
standard-cell area, so the added-area bar is 469.8 um2.

## First run of the tool

This is the first run of sinope on a layout it was not developed on. It is
recorded as it came out, before any tool change made because of it.
`make trunk-mixed TRUNK_CORES=4` ran at `8fad600` (tool files as at
`a29ce30`) from 23:21 to 23:42 UTC on the start and views above, beside the
judges of the other arrangements.

| Stage | Time (s) | Result |
|---|---|---|
| Extract and characterize | 41 | 2 clocks, 9 sinks, 13,550 obstacles |
| Plan | 17 | 0 cells, 0 branches, 0 changes, 9 unbalanced paths |
| Replay, stock repair, global route, guide | 296 | nothing of the tool's to replay or guide |
| Route | 820 | 0 violations |
| Trim | 43 | kept the routed chip, since the delta reroutes nothing |
| Report | | stopped: `plan.trimmed has no level record` |

The plan built both trees (15 and 9 cells) and fitted both root stages, and
then gave the whole trunk up:

```
sinope plan: fit: root stage of clk_func: BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L, route detour 94 steps (largest error 0.347 ps)
sinope plan: fit: root stage of clk_div2: BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L, route detour 246 steps (largest error 0.503 ps)
sinope plan: unbalanced u_fft0/clk no_site: sinope_clk_div2_root_rep3: no legal site on the root route
sinope plan: warning: clk_func: no room for the root route's detour of 94 steps, 0 fit
sinope plan: warning: sinope_clk_func_root_rep3: no legal site on the root route
```

So the chip was routed with its clock nets as the start left them, a mux
and a divider driving nine partition clock pins over up to 560 um of wire.
The judge (`make judge-trunk-mixed`, kept in
`build/judge/chip_mixed-first-run`) misses every timing bar:

| Bar | First run | Bar or baseline |
|---|---|---|
| Skew func SS / FF (ps) | 552.29 / 638.11 | 43.70 / 32.38 |
| Trunk slew and capacitance violations, SS | 19 and 1 | 0 |
| Cross-partition hold, FF | 3 | 0 |
| Setup TNS, SS (ps) | -9228.81 | -5390.56 |
| Other hold violations, SS / FF | 1997 / 2178 | 0 / 872 |
| Level spread clk_func / clk_div2 | 158.60% / 105.47% | 5% |
| Added area (um2) | 575.7 | 469.8 |

The judge read the structure bar as met at 0 levels, because a chip without
a trunk has no shared level whose paths could differ. Its spread bar fails
the run.

### Cause

Both root routes start at the clock group in the bottom-left corner and run
east along y = 24 um, then 90 um north along x = 220 um, the east edge of
`u_fec1` (131.86 to 220.29 um), to the first branch point at (218, 177) um
beside `u_fft1`. Every shortest path must take that edge, because the first
branch point lies west of it and `u_fec1` blocks the way further west. The
root route needs three repeaters, and the third one's cut, at three quarters
of the 650 steps, falls on that stretch, inside `u_fec1`'s 2 um halo. The
planner looks for a site within 3 gcells (1.7 um) of a cut, so none was
found. Every detour tried on the clean and on the shortest route failed the
same way, the fallback built the route without that check, and placing the
repeater then failed, which gives up every port of the plan. A planner run
on the same problem with a print at each rejected laying showed the third
cut unsited for every detour from 0 to 246 steps.

Two more faults showed on the way. Trim's figures read `skew 0.00% of the
bar` for a chip on which no port was balanced, and the report stopped on a
plan without a trunk, where it should list the unbalanced paths.

### Fixes

- The root route is also searched on the gcells that have a free site, and
  it is laid there when the clean and shortest routes leave a cut without a
  site. Its excess over the shortest path raises the clock's least detour and
  starts a capped detour's halving (specification, Root and final stages).
  On this problem the sited routes are 18 and 22 steps over the shortest
  path, and the plan builds 52 cells with no unbalanced path and a predicted
  spread of 0.98 ps. The unit tests `root.sited_route_over_partition`,
  `root.sited_route_corner_sources` and `root.sited_route_none` were written
  from the rule by someone other than its coder. The corner case failed on
  the first version of the change, whose halving started below the sited
  route's excess. It passes on the second.
- Trim's figures show no skew when no port is balanced, and the report
  writes the port timing and the unbalanced paths of a plan without a trunk.
  On the first run's chip it now lists 428.63 ps of skew at SS against the
  44.06 ps bar and the 9 paths with their reasons.

## Runs after the first

Each run below is `make trunk-mixed TRUNK_CORES=4` on the same start, with
the fixes of the runs before it.

| Run | Tool | Stopped at or result | Cause | Fix for the next run |
|---|---|---|---|---|
| 2 | `ca6337b` | guide check: two branches of `sinope_clk_func_l2_0_net` touch after they separate, and a branch of `sinope_clk_div2_l1_0_b3_rep1_net` has legs side by side | clk_func's pseudo-sink followed its sibling's branch for 85 um, so the two first repeaters stood 1.35 um apart. A clk_div2 repeater cut fell at the start of a detour loop, with its output pin's gcell beside the loop's other leg | the pseudo-sink takes a way that leaves the tree at its driver, and the cut shift refuses a cut whose pin gcell lies beside another leg of its branch (`f7fb6f8`) |
| 3 | `f7fb6f8` | stock global route: GRT-0232 in the incremental route after the stock repair, at `u_fft1`'s clock pin in the narrow channel | the final wire there carried the trunk rule, which the first pass had to drop (GRT-0273); the incremental pass does not drop it | the trunk rule is held back during the stock global route and given back before guide (`85257d1`) |
| 4 | `85257d1` | guide check: the clk_div2 branch's legs side by side again | no common shift of that level's cut gave all four branches a site, so the cut stayed where planned and the new check was never applied | the shift falls back to the nearest one that keeps every pin off its branch's legs (`2858577`) |
| 5 | `95fad54` | routed, trimmed and judged; skew met, clk_func level spread 10.88% and 18 other slew violations at SS against 15 | see below | see below |

Run 5, built in 314 s (plan 214 s) and trimmed in 613 s, is the first whole
run. The judge's figures, before and after trim:

| Bar | Before trim | After trim | Bar |
|---|---|---|---|
| Skew func SS / FF (ps) | 12.25 / 8.85 | 8.45 / 3.45 | 43.92 / 32.38 |
| Structure clk_func / clk_div2 | met | met | |
| Level spread clk_func / clk_div2 | 10.88% / 2.52% | 10.88% / 2.52% | 5% |
| Trunk and cross-partition hold, slew, capacitance | 0 | 0 | 0 |
| Other hold at FF | | 267 | 872 |
| Other slew at SS | 18 | 18 | 15 |
| Added area (um2) | | -247.1 | 469.8 |

The spread is clk_func's level of the first pieces below its two level-2
drivers, planned at 85.2 um. The router cut three of them, to 80.0, 78.0 and
76.6 um. The audit splits that level by driver: the spread within one driver
reaches 10.88%, and the two drivers' mean lengths lie 2.72 um (3.54%) apart.
The 76.6 um piece was planned with a detour hook whose last leg ends at the
repeater's input pin, and the cut of that repeater had been taken in the
third pass of the common shift, which did not check the pin against the
hook's other leg one gcell away. The router joined the pin to that leg. Trim
guided the three pieces again on the same geometry, and the router cut them
the same way. The fold check now holds in all three passes (`12cc947`).

The other slew violations are on the chip's input buffers of `u_fft0`'s
inputs (`inputNN/A`), which the baseline has too: 15 there and 18 here, with
slews from 320 to 389 ps against the 320 ps limit and a different set of
nets. The trunk does not touch those nets. Their routes differ between the
two runs, and the baseline's two runs, which are identical, give a noise of 0.

## Run at `2f423d4`

After run 5 the fold check was held in all three passes of the cut shift
(`12cc947`). The plan then failed guide: `sinope_clk_func_l2_1_net`'s guides
gave a way of 105 gcells against 171, and its legs lay side by side, because
the moved cut's branch was routed another way for a site. The change was
taken back (`1d5effd`), and the review's charge for gcells without a site
(R63) and trim's filler and thread changes went in. Its plan is
byte-identical to run 5's. `make trunk-mixed TRUNK_CORES=4`, beside the
trunks of arrangements one and two and a release run's partitions, built in
280 s, routed in 901 s and trimmed in 448 s, and the judge gave run 5's
figures again, to the hundredth of a ps:

```
bar skew func/ss 8.45 43.92 met
bar skew func/ff 3.45 32.38 met
bar structure clk_func 12 - met
bar structure clk_div2 12 - met
bar spread clk_func 10.88 5 missed
bar spread clk_div2 2.52 5 met
drivers clk_func 13 2 10.88 2.715 3.54
bar setup_tns func/ss 0.00 -5390.56 met
bar other func/ss/slew 18 15 missed noise 0
bar other func/ff/hold 267 872 met noise 0
bar added_area chip -247.145 469.827 met
```

The `drivers` line is the audit's split of the one shared level fed by two
drivers: within one driver the branches spread 10.88%, and the two drivers'
mean lengths lie 2.715 um (3.54%) apart. The 18 other slew violations are on
the input buffers of `u_fft1`'s data ports, `fft1_in_data[*]`, whose nets run
from the top edge at x = 214 um to buffers at y = 204 to 215 um. Their
extracted capacitance moved by up to 19 fF against the baseline's
(`fft1_in_data[5]` 16.1 against 35.2 fF, `fft1_in_data[8]` 28.6 against
18.5 fF), so a different set of nets crosses the limit.
`runs/trunk-arrangement3.png` shows the trunk on the placement.

## Not run

Signoff was not run on arrangement three's trunk in the used build folder;
the release target runs its placement, routing and equivalence checks. The
SRAM models missing from the `[[macro]]` entries of `signoff/chip_mixed.toml`
and the start's unconnected supply pins were not mended.
