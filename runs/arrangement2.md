# Arrangement two: start, baselines and the first trunk run

Arrangement two (`chip_grid`) places release 1.0's partitions, six `fft_part`
and three `fec_part`, in three rows of three. It uses chip_top's clocks,
modes, clock-generation group and board interface, and adds ports for the
links of the three FFTs that have no FEC. Its placed start and two stock
baseline runs were built and judged before the tool was run on it, and the
first run of the tool as it stands follows at the end. The figures below come
from sessions on the partitions' views of `build/part` as exported for
release 1.0.

## Arrangement

| Row | Instance | Partition | Orientation | Origin (um) | Clock port at (um) | Clock port faces |
|---|---|---|---|---|---|---|
| 2 | `u_fft2` | `fft_part` | R0 | 28.080, 252.960 | 67.98, 252.96 | H2 |
| 2 | `u_fec2` | `fec_part` | R0 | 131.904, 252.960 | 176.12, 252.96 | H2 |
| 2 | `u_fft5` | `fft_part` | R0 | 244.320, 252.960 | 284.22, 252.96 | H2 |
| 1 | `u_fft1` | `fft_part` | R0 | 28.080, 140.496 | 67.98, 140.50 | H1 |
| 1 | `u_fec1` | `fec_part` | R0 | 131.904, 140.496 | 176.12, 140.50 | H1 |
| 1 | `u_fft4` | `fft_part` | R0 | 244.320, 140.496 | 284.22, 140.50 | H1 |
| 0 | `u_fft0` | `fft_part` | MX | 28.080, 36.694 | 67.98, 116.52 | H1 |
| 0 | `u_fec0` | `fec_part` | MX | 131.904, 28.085 | 176.12, 116.52 | H1 |
| 0 | `u_fft3` | `fft_part` | MX | 244.320, 36.694 | 284.22, 116.52 | H1 |

Both partitions' LEFs have `clk` in the middle of the bottom edge (x 39.90 of
79.83 um on `fft_part`, 44.22 of 88.44 um on `fec_part`), so `MX` turns it to
the top edge. Channel H1 lies between y 116.52 and 140.50 um and H2 between
228.93 and 252.96 um. Each FEC takes the link of the FFT on its left, and
`u_fft3` to `u_fft5` send theirs to the right die edge.

## Sizes

| Figure | Value |
|---|---|
| Die | 353 x 370 um (core 4 to 349 by 4 to 366 um, rows 344.90 x 361.80 um) |
| Channel | 24 um round every partition and at the core edge |
| Partitions | `fft_part` 79.83 x 79.83 um, 19,580 standard cells, 4 SRAMs; `fec_part` 88.44 x 88.44 um, 20,999 standard cells, 6 SRAMs |
| Top cells in the start | 486: 471 port buffers, 9 buffers of the placer's repair, the 4 mux cells, the divider and its buffer |
| Flat standard cells as placed | 6 x 19,580 + 3 x 20,999 + 486 = 180,963 |
| Chip ports | 474: 6 clock, mode and reset, 210 of the FFT inputs, 54 of the FEC outputs, 204 of the off-chip links |

The flat count is 26% above the 144,000 of the plan, because both partitions
are larger than their estimates (about 15,000 and 18,000 cells). Neither was
padded or cut.

## Start

`make top-grid NUM_CORES=8` took 399 s. `flow/top/figures.tcl` on
`build/top/chip_grid/start/start.odb`:

```
die 353.00 x 370.00 um, core 344.90 x 361.80 um
instances: 9 partitions, 486 standard cells (3 driving clock nets), 11040 physical cells
standard cell area 36.4 um2 in 56749.0 um2 of rows, utilization 0.1%
```

ORFS reports a design area of 62,054 um2, 50% of the core, which counts the
partitions. The clock-generation group is placed as on arrangement one, at the
left end of H1 beside the clock ports:

```
Clock group placed in row ROW_489 from x 4.266 to 7.884 um at y 136.080 um
```

The six cells are FIRM, and `u_clkmux_sel`, `u_clkmux_func`, `u_clkmux_test`,
`u_clkmux` and `u_clkdiv_buf` and the nets `clk_test`, `test_mode`,
`test_mode_n`, `clk_func_n`, `clk_test_n` and `clkdiv_qn` are dont-touch, as
`flow/top/dont_touch.tcl` sets them on chip_top. The clock and control ports
lie on the left edge between y 135.9 and 136.4 um. The port groups went to the
edges listed in doc/test_chip.rst:

```
Ports fft4_in_* (35) on the right edge at 140.496-220.322
Ports fft4_lnk_* (68) on the right edge at 140.496-220.322
Ports clk_func clk_test div_rst_n fec_rst_n fft_rst_n test_mode on the left edge at 120.520-136.520
```

The placer's repair buffered `fft_rst_n` across the chip (one BUFx4 input
buffer and five more cells) and the input nets of `u_fft3`, `u_fft4` and
`u_fft5`, whose pins face the middle column while their ports lie on the
bottom, right and top edges.

The start was built twice, the second time after the control ports' list in
`flow/top/grid_io.tcl` stopped naming the supply ports. The two databases'
DEF are the same apart from the date line, and the start was then frozen.

## Baseline runs

`make baseline-grid` and `make baseline2-grid` ran side by side with
`NUM_CORES=4` each at nice 10 (`make -o top-grid`, so that the start built on
8 cores is not placed again).

| Stage | run1 | run2 |
|---|---|---|
| 4_1_cts (tree and repair) | 56 s | 54 s |
| 5_1_grt | 75 s | 77 s |
| 5_2_route | 35 min 36 s | 35 min 42 s |
| 5_3_fillcell, 6_1_fill | 61 s | 57 s |
| 6_report (extraction, IR drop) | 6 min 35 s | 6 min 36 s |
| Whole run | 2,749 s | 2,752 s |

The tree builder made one H-tree for the six FFT ports and one for the three
FEC ports, and again put delay buffers ahead of the divider to balance its
clock pin against the partitions' insertion delay
(`CTS-0036 inserted 19 delay buffers`). The repair after the tree stopped
short in the flow's two-corner session, as on arrangement one:

```
[INFO RSZ-0046] Found 66 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -692.975 | -44608.684 | u_fec0/lnk_sof
    final |       0 |    3291 |            0 |    +0.4% | -153.664 | -8877.607 | u_fec0/lnk_data[12]
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
```

Detailed routing ended with 0 violations and 34,421 um of wire. The two runs
gave the same `6_final.odb` and `6_final.v` byte for byte, and SPEFs that
differ only in their date line.

`make judge-baseline-grid` judged both runs in 649 s (each timing scenario
256 to 349 s, four at a time, the audit 11 to 13 s). The judged figures of
run1 and run2 are the same in every record:

| Mode | Corner | Cross-partition skew (ps) | Skew bar (ps) | Cross setup WNS / TNS (ps) | Cross hold WNS (ps) | Hold, slew, cap on trunk and cross paths | Other violations |
|---|---|---|---|---|---|---|---|
| func | ss | 762.76 | 43.82 | 179.44 / 0 | 476.04 | 0 | none |
| func | ff | 486.46 | 32.21 | 738.09 / 0 | 157.28 | 0 | 1010 hold |
| test | ss | 762.76 | 43.83 | 179.44 / 0 | 476.04 | 0 | none |
| test | ff | 486.47 | 32.20 | 738.09 / 0 | 157.28 | 0 | 1010 hold |

The skew bar is missed by a factor of 17 at SS and 15 at FF. Beside the
divided clock's offset, the stock tree leaves 78 ps between the FFT copies
at SS, because the top row's ports are clocked earlier:

    instance func ss u_fft5 fft_part clk_func 1541 424.23 450.09 437.16 25.86
    instance func ss u_fft0 fft_part clk_func 1541 501.86 527.73 514.80 25.87
    instance func ss u_fec0 fec_part clk_div2 1079 1178.12 1221.73 1199.92 43.61
    skew func ss all 762.76 43.82 missed

The structure audit finds the same cells at every shared level, but the last
shared cells of each clock drive ports at very different distances, so the
port level spreads by 186% on clk_func and 204% on clk_div2:

    level clk_func 5 BUFx24_ASAP7_75t_L 2 34.308 36.24 5.63
    level clk_func 6 BUFx16f_ASAP7_75t_SL 2 40.116 41.106 2.47
    level clk_func 7 port 6 56.196 160.878 186.28
    level clk_div2 4 BUFx24_ASAP7_75t_L 2 33.714 37.428 11.02
    level clk_div2 5 port 3 56.688 172.488 204.28

| Figure | run1 = run2 |
|---|---|
| Shared levels | 6 on clk_func, 4 on clk_div2, same cells on every path |
| Port paths (739), worst setup / hold slack, func | 160.83 / 307.85 ps at SS, 283.85 / 267.55 ps at FF |
| Flat standard-cell area | 23,339.87 um2 (184,291 cells), of which 290.68 um2 at the top |
| Added-area bar (2%) | 466.80 um2 |
| Noise between the runs (`build/judge/baseline/chip_grid/noise.txt`) | 0 in every count |

The 1010 hold violations at FF lie inside the partitions, every one on an
SRAM data input, between 53 and 147 per instance, worst -22.16 ps at
`u_fft0/core.g_stage[0].stage.g_sram.line.g_macro[0].ram/wd_in[17]` (a
separate sta session on run1's views with the judge's script). The SRAM
views have one typical corner, as on arrangement one. The top row's
instances, clocked earliest, have the fewest (53 to 60).

![chip_grid baseline, clock nets and cells](chip_grid_baseline.png)

The picture (`flow/top/picture.sh chip_grid baseline_run1 ...`) shows the
partitions in grey, the top's cells in blue and the clock nets and clock
cells in red. The hold buffers fill the link channels between each FFT and
its FEC, and the stock tree reaches the top row through V1 and V2.

## Baseline sign-off

`judge/signoff.sh chip_grid baseline-run1 build/baseline/chip_grid/run1/final
placement routing equiv` passed all three checks on run1 in 381 s, which
also shows that `signoff/chip_grid.toml` reads the chip:

```
check placement pass
check routing pass | note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
check equiv pass
```

The placement check counts 3,814 top cells (290.68 um2) and 49.9% of the
core, the routing check 34,421.6 um of wire and no router violation. Run2
was not put through signoff, because its views equal run1's.

## First run of the tool

`make trunk-grid TRUNK_CORES=6` ran once on the frozen start, with the tool
of commit `32c2211` (release 1.0's tool with only the report's root-chain
fix). The branch's later commits add the test chip's files and make targets
only. The run stopped at the guide check after 268 s, before detailed
routing, so there is no routed trunk to judge:

```
sinope plan: warning: u_fft3/clk: final stage detours come within a gcell of its pins
sinope plan: plan: 44 cells, 54 branches, 660 changes, 0 unbalanced paths
sinope guide: wrote 1420 guide boxes on 46 trunk nets
sinope guide: the guide check failed; the database is unchanged
sinope error: .../work/plan:97: the guides of sinope_clk_func_port3_link1 give a way of 2 gcells from sinope_clk_func_leaf3/Y to sinope_clk_func_leaf3_mid/A, against 26 planned
```

| Step | Time (s) |
|---|---|
| Extract and characterize | 88 |
| Plan | 76 |
| Replay | 2 |
| Stock repair after the trunk (483 hold buffers) | 39 |
| Global route | 47 |
| Guide | failed within seconds |

### Cause

The final stage of `u_fft3` needs more wire than any other clk_func port:
15.27 and 11.50 um in its two links against 2.27 and 16.02 um for `u_fft0`,
whose port sits in the same place on its partition. Its three cells stand in
one row directly above the port, at y 118.80 um, the first row above the
partition's halo. The repeater branch that feeds it arrives along the same
gcell row (M6 at y 118.845 um from x 241.40 to 284.15 um). No stage could be
built with its detours a gcell clear of the pins, so the planner built it
without that margin and warned. The first link then loops down to y 116.565
um, the gcell row on the partition's edge, and back up beside its own start,
and the second link reuses the gcells of the first. The union of the guide
boxes therefore joins `leaf3/Y` to `leaf3_mid/A` in 2 gcells, and the
detailed router would cut the 26-gcell detour, so guide refused every guide
and left the database as it was (design review R15). The user guide warns of
this case, and the known issue on detours cut by the router covers it. The
tool was not changed.

### What the plan built

| Clock | Level | Kind | Cell | Branches | Planned length (um) |
|---|---|---|---|---|---|
| clk_func | 0 | root | BUFx12f, BUFx16f, then a BUFx4 repeater | 1 | 95.45 + 95.40 |
| clk_func | 1 | tree | BUFx4 | 6 | 26.52 to 26.53 |
| clk_func | 2 | repeater | BUFx4 | 6 | 97.58 to 97.66 |
| clk_func | 3 | repeater | BUFx4 | 6 | 97.68 to 97.69 |
| clk_div2 | 0 | root | BUFx8, BUFx16f, then a BUFx4 repeater | 1 | 112.53 + 112.24 |
| clk_div2 | 1 | tree | BUFx12f | 3 | 113.30 |

clk_func has one branch point, `sinope_clk_func_l1_0` at (175.66, 137.97) in
H1, which drives all six FFT ports through two repeater levels. Every branch
is 221.9 um long, the length to the top row through V1 and V2, so the four
branches to ports in H1, 110 to 130 um away, each carry 90 to 110 um of
detour, folded mostly into V1 and V2 below H1. clk_div2 branches at (128.57,
183.60) in V1, beside the middle row. The fit predicted a spread of 0.26 ps
with targets of 520.5 ps at SS and 306.2 ps at FF (func), root stages within
0.05 and 0.29 ps, and no unbalanced path.

The first run's picture of the planned trunk was replaced by the second
run's routed one, below.

### Not run

Because the trunk flow stopped at guide, these did not run, and each counts
as failed:

| Step | Result |
|---|---|
| Detailed routing, trim and extraction of the trunk | not reached |
| `make judge-routed-grid` | `stage judge-trunk-routed-chip_grid: missing input build/trunk/chip_grid/routed` |
| `make judge-trunk-grid` | `stage judge-trunk-chip_grid: missing input build/trunk/chip_grid/final` |
| `make signoff-trunk-grid` | `signoff: error: missing build/trunk/chip_grid/final/top.odb` |
| The tool's report and its level spreads | not written, the report reads the routed database |
| Trim time and `final/runtime.txt` | not written |

No judged figure exists for the trunk before or after trim, so none of the
bars is shown met or missed on arrangement two. The trunk build up to the
failure took 252 s in its recorded steps.

## Second run, with the tool changed for it

The tool was then changed for the causes found on the reduced chip and on
this run (runs/wire-environment.md): a final-stage wire whose guides allow a
shortcut is now left to trim with a warning, since trim times it as routed,
and a root route is laid only where it has no shortcut and its repeaters
find a site. `make trunk-grid TRUNK_CORES=5`, `judge-routed-grid` and
`judge-trunk-grid` ran on the same frozen start and baselines with the tool
of commit `2ce2586`, beside other runs on the machine.

| Bar | Baseline (run1 = run2) | Before trim | After trim | Bar value |
|---|---|---|---|---|
| Skew, SS, func and test | 762.76 ps | 20.76 ps | 4.89 ps | 43.90 ps, met |
| Skew, FF, func and test | 486.46 ps | 13.30 ps | 3.00 ps | 32.37 ps, met |
| Same cells and levels to the last shared level | met | met (3 and 3) | met (3 and 3) | |
| Level spread, clk_func level 4 (six branches of one driver) | | 6.76% | 6.37% | 5%, missed |
| Level spread, clk_div2 | | 0.06% | 0.06% | 5%, met |
| Hold, slew, cap on trunk and cross paths | 0 | 0 | 0 | met |
| Setup TNS on cross paths | 0 | | 0 | met |
| Other violations | 1010 hold at FF | | 228 hold at FF | met, noise 0 |
| Added cell area | | | -213.2 um2 against the baseline | 466.8 um2, met |
| Trunk build, trim | | 384 s | 886 s | 1200 s for the build, met |

```
level clk_func 4 BUFx4_ASAP7_75t_L 6 26.066 27.726 6.37
level clk_div2 4 BUFx16f_ASAP7_75t_L 3 113.54 113.612 0.06
bar spread clk_func 6.37 5 missed
```

Before trim the ports arrived within -3.4 to +0.6 ps of the plan on the
FFTs and +4.3 to +10.3 ps on the FECs at SS; after trim the report reads
every port within 1.6 to 3.8 ps of the refitted plan, and the insertion
delay from the sources is 506 ps on both clocks at SS and 303 ps at FF, with
root chains of two cells (BUFx12f, BUFx16f) on each clock.

The missed spread is the case of design review R14. `sinope_clk_func_l1_0`
drives all six FFT branches with a 26.5 um level, and the router's own pin
jogs put them between 25.96 and 27.71 um. Trim guided the three branches
more than 2% off again, and the router gave 26.07 to 27.73 um. The level is
below the 27.4 um minimum that the specification derives for one driver's
branches, because that minimum is counted in gcells between centres and the
stubs at the pins are shorter. The router also cut the detours of the
repeater pieces below it (88.8, 86.4 and 91.5 um against 97.6 um, R15);
the judge counts those pieces with the final stage. The tool's report lists
both levels over 5%.

The second run's picture was replaced by that of the release run at
`d7f9350` (runs/release-arrangement2.md).

`judge/signoff.sh chip_grid trunk build/trunk/chip_grid/final placement
routing equiv` passed all three checks on the trimmed trunk in 241 s:

```
check placement pass
check routing pass | note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
check equiv pass
```

## Failures on the way

| Failure | Cause | Fix |
|---|---|---|
| The control ports' constraint named `VDD` and `VSS` | `grid_io.tcl` took every port that was not a lane port, supplies included | take only signal ports; the placer had ignored the supplies, and the start's DEF did not change |
| Flow's hold repair left 66 link endpoints at -154 ps (`RSZ-0064`) | both corners in one session, as on arrangement one | none needed: the judge, one corner a session, finds no cross-partition hold violation |
| Trunk flow stopped at guide | the final stage of `u_fft3` was built without its detour margin, see above | none, the tool is left as it is |

## Third run: one net's first repeaters kept apart

The second run's missed spread came from the router, not from the plan. The
six branches of `sinope_clk_func_l1_0_net` were planned at 26.52 to 26.53 um,
and three of them head west along H1 and three east. `b0` and `b4` shared the
same gcell row for their whole first piece, so their first repeaters stood on
rows 0.54 um apart at the same x. The routed net of the second run shows the
router reaching `b4`'s pin on M2 and going on from there to `b0`'s:

```
PATH M2  POINT 149913 137619  POINT 150036 137619   (from b4's pin, west)
PATH M3  POINT 149913 137619  POINT 149913 138159   (up to b0's row)
PATH M2  POINT 149625 138159  POINT 149769 138159   (into b0's pin)
```

`b0` measured 27.73 um, 1.2 um over the plan, and the other five 26.07 to
26.65 um. The fix keeps each first repeater's pin 4 gcells from the first
pieces of its net's other branches (doc/specification.rst, repeaters). It was
reviewed with concrete cases before its code was written; the review's faults
are R44 to R47 in doc/design_review.rst. Three runs on the frozen start of
`build/part` followed, and the last run came from a clean checkout.

| Commit | Where | Result |
|---|---|---|
| `1cee1b5` | grid build, same start as the second run | Stopped at guide: `branch of sinope_clk_div2_root_route to sinope_clk_div2_root_rep1/A has legs side by side at gcells 118,241 and 119,241`, and the same on two final-stage wires |
| `1fdecba` | grid build | Guide passed, build 374 s. Before trim `b1` measured 30.59 um against 25.98 (18.9%); run stopped during trim once the cause was known |
| `d7f9350` | fresh clone, `make release-drop2` | Level spread 3.2% in the tool's report and within the bar in the judge's (runs/release-arrangement2.md) |

At `1cee1b5` the plan moved `b4` and `b5` as intended, which changed the
trunk's other wires. One root repeater of clk_div2 found no site at its cut,
was placed three gcells off it, and its stub ran back beside the route's own
detour, which guide refuses. Two final stages built without their margin had
legs side by side too. `2bf931a` lays a root route only where no fold comes
beside a repeater's stub and leaves a final wire's side-by-side legs to trim
with a warning, as a final-stage shortcut already was.

At `1fdecba` the moved first piece of `b5` ran parallel to `b1`'s for 25 um,
four rows below, to an end four gcells from `b1`'s. The router built the
least wire that joins the pins: it ran to `b5`'s load and jumped from there to
`b1`'s, so `b1` measured 30.59 um:

```
sinope trim: refit: sinope_clk_func_l1_0_net to sinope_clk_func_l1_0_b1_rep1 routed 30.590 um against 25.982 um in a level spread over 18.9%, guided again
```

`d7f9350` forks the crowded branch off its sibling's run 4 to 8 gcells before
the cut and steps straight across by as many gcells. Both loads then hang off
one shared run by legs of equal length, which is the router's own least tree:

```
segment sinope_clk_func_l1_0_net M6 152.475 138.225 175.845 138.225
segment sinope_clk_func_l1_0_net M7 152.475 135.945 152.475 138.225
segment sinope_clk_func_l1_0_net M6 175.845 138.225 199.215 138.225
segment sinope_clk_func_l1_0_net M7 199.215 135.945 199.215 138.225
```

The unit cases of `unit.clearance` were written from the specification by
someone who did not write the code. They found two faults in `2bf931a`, a
way in that ran past a sibling's end and first pieces 0.2 um over their
cell's reach with the stub to the pin. Both were fixed in `c836e58`, before
the runs at `1fdecba` and `d7f9350`.
