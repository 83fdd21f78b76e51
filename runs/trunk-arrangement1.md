# Trunk flow on arrangement one

Arrangement one (`chip_top`) holds four FFT and four FEC partitions
(`fft_part`, `fec_part`) in two rows, the lower row mirrored, on a 464 by 257
um die, with 24 um channels. Every clock port faces the middle channel, where
the trunk runs. clk_func drives the four FFTs from the clock mux, clk_div2 the
four FECs from the divider's buffer.

One run of `flow/trunk/run.sh chip_top` (3 cores) was made on the placed start
of 17:22 and the partition views exported at 17:05 (`fft_part`) and 17:09
(`fec_part`). The first attempt stopped in trim, because the refit could not
build a new final stage for `u_fft0/clk` and, as it then stood, stopped
rather than drop the stage. The refit now keeps such a stage as routed, and
the run was resumed from trim (`TRUNK_FROM=trim`) with that planner. The
plan, replay and guide used the planner and Tcl layer as they stood at 17:24,
before the stage table's load fix and the wider root detours of the reduced
chip's run 8 (see the reduced chip's record). The views were judged with
`judge/judge.sh chip_top build/trunk/chip_top/final build/judge/trunk/chip_top`.

![Placement and trunk](trunk-arrangement1.png)

The picture shows the partitions in grey, the top's cells in blue and the
routed trunk nets in red. It was drawn with `flow/trunk/picture.tcl` and
`flow/trunk/picture.py` from the trimmed database.

## Results

No stock baseline of arrangement one exists yet. Its clock tree stage
stopped with ODB-0373 (an iterm connected to the dont-touch net
`clk_func_n`), and the start was being rebuilt (rewritten at 18:03 with the
same partition placement) when this record was written. The figures that
need the baseline (setup TNS, other violations, added area) are therefore
unjudged.

| Figure | Trunk, judged | Bar |
|---|---|---|
| Skew func/test ss | 25.05 ps | 25.87 ps, met |
| Skew func/test ff | 4.48 ps | 26.44 ps, met |
| Cross-partition setup WNS / TNS ss | +748.21 / 0 ps (372 paths) | TNS no worse than the baseline's, unjudged |
| Cross-partition setup WNS ff | +1117.08 ps | |
| Cross-partition hold WNS ss / ff | +116.43 / +39.64 ps | no violation, met |
| Slew and cap on trunk and cross nets | 0 | 0, met |
| Other setup / hold / slew / cap / fanout, ss | 0 / 0 / 0 / 0 / 0 | baseline, unjudged |
| Other setup / hold / slew / cap / fanout, ff | 0 / 152 / 0 / 0 / 0 | baseline, unjudged |
| Standard-cell area | 20615.36 um2 (top's own 125.45 um2) | added area within 2%, unjudged |
| Structure (judge's audit) | met, 19 shared levels on each clock | |
| Level spread (judge's audit) | 0.00% | |
| Trunk build | 221 s | 1200 s, met |
| Trim | 898 s, after a first attempt that stopped at the refit | recorded |

The test mode reads the same as the functional mode. The judge's audit
still counts everything below the root chain as final stage, so it reports
19 single-branch levels and no spread. Under the specification's definition,
the last cell that drives more than one branch is each clock's `l1_0`
(BUFx8, fanout 4), and its branches, with one repeater each, are held to 5%.
sinope's report reads them as follows.

| Clock | Level | Branches | Shortest | Longest | Spread |
|---|---|---|---|---|---|---|---|
| clk_func | 1 (l1_0 to repeaters) | 4 | 45.878 um | 47.320 um | 3.1% |
| clk_func | 2 (repeaters to leaves) | 4 | 70.502 um | 71.876 um | 1.9% |
| clk_div2 | 1 (l1_0 to repeaters) | 4 | 44.142 um | 46.678 um | 5.7%, missed |
| clk_div2 | 2 (repeaters to leaves) | 4 | 71.624 um | 72.848 um | 1.7% |

The short branch of clk_div2 was planned at 46.584 um and routed at 44.142
um. Trim guided it again and rerouted it, and the router cut it the same
way, because it leaves its guides wherever that saves wire (see the reduced
chip's record). Every path has the same cells at every shared level (after trim, a root
chain of 14 BUFx4 and a BUFx16f on clk_func and of 14 BUFx12f and two BUFx16f
on clk_div2, each with repeaters on its root route, then a BUFx8, a BUFx8
repeater and a BUFx16f leaf).

## Skew before and after trim

| | Before trim, measured | Plan's prediction | After trim, sinope | After trim, judge |
|---|---|---|---|---|
| ss | 11.10 ps | 14.09 ps | 22.10 ps | 25.05 ps |
| ff | 15.95 ps | 5.07 ps | 3.98 ps | 4.48 ps |

The plan predicted every port about 6% late, as on the reduced chip. Trim's
refit predicted 44.9% of the bar against 57.9% measured (the fast corner) and
was applied. It lengthened clk_func's root route detour to 192 steps and kept
the final stages of `u_fft0` and `u_fft1`, which it could not rebuild. The
fast corner improved as predicted, but the FFTs came out 13 to 23 ps early
at the slow corner, so the slow corner's skew doubled to just inside its bar.
The detour was not checked against the routed wire; on the reduced chip the
router cut such detours. sinope's bar (32.58 ps at ss, the widest spread of
an abstract's arcs) is wider than the judge's (25.87 ps, the widest internal
skew measured flat), so the refit's margin was smaller than it computed.

## Not done or not checked

The baseline of arrangement one, and with it the relative bars, the noise
floor and the added area, are not judged. The signoff placement, routing,
antenna and equivalence checks were not run on the trimmed top. The trunk
was built on the start of 17:22, and the baseline will be built on the start
of 18:03. `make trunk` was not used, because its `top` prerequisite would
rebuild the top engineer's start.

## Second run, with the committed tool

A second run was made from a clean worktree of commit `a283f4d` (planner,
Tcl layer and flow as committed, so no later edit leaked in), with its own
build folder and the same partition views and placed start (its placement,
orientations and dont-touch nets compare equal, instance by instance, with
the start of the first run; only the placement status of the five clock-root
cells differs). Commands:

    NUM_CORES=4 flow/trunk/run.sh chip_top
    JUDGE_JOBS=4 judge/judge.sh chip_top build/trunk/chip_top/final build/judge/trunk/chip_top

| Figure | Baseline run1 | Trunk, first run | Trunk, second run | Bar |
|---|---|---|---|---|
| Skew func/test ss (ps) | 663.55 | 25.05 | 9.83 | 25.87, met |
| Skew func/test ff (ps) | 386.62 | 4.48 | 13.87 | 26.44, met |
| Cross-partition setup WNS / TNS ss (ps) | +241.75 / 0 | +748.21 / 0 | +760.58 / 0 | TNS no worse, met |
| Cross-partition hold WNS ss / ff (ps) | +594.31 / +253.85 | +116.43 / +39.64 | +143.96 / +47.78 | no violation, met |
| Slew and cap on trunk and cross nets | 0 | 0 | 0 | 0, met |
| Other hold endpoints at ff | 750 | 152 | 140 | no worse, met |
| Top standard-cell area (um2) | 361.13 | 125.45 | 113.71 | |
| Flat standard-cell area (um2) | 20851.05 | 20615.36 | 20603.63 | added at most 410, met |
| clk_div2 level 1 spread (sinope's report) | | 5.7% | 5.7% | 5%, missed |
| clk_func level 1 and 2 spread (sinope's report) | | 3.1%, 1.9% | 2.6%, 1.9% | 5%, met |
| Trunk build (s) | | 221 | 231 | 1200, met |
| Trim (s) | | 898 | 763 | recorded |

The trunk adds 97 um2 to the start's 16.7 um2 of top cells, 0.5% of the flat
chip's standard-cell area. The baseline adds 344 um2, most of it the 1,500 or
so hold buffers that the stock tree's 660 ps of skew calls for on the link.

After trim the report lists one port unbalanced:

    unbalanced clk_func u_fft3/clk final_out_of_range 9.715 ps from the target in func ss, limit 8.144 ps

The judged skew is still within the bar. The clk_div2 level-1 miss is the
same branch as in the first run: planned at 46.584 um, routed at 44.142 um,
because the detailed router left the guides to cut the corner. The judge's
audit, once it applied the specification's definition of the last shared
level, read the same branch at 5.75% (`judge/judge.sh` on the second run's
final views, with the audit as committed in `0fda51a`).

The root stages are long. The audit's paths have 17 cells on clk_func (15
BUFx4, a BUFx16f and a BUFx8) and 15 on clk_div2 (11 BUFx12f, a BUFx16f, two
BUFx4 and a BUFx8) down to the last shared level, most of them in the root
chains and their repeaters, which puts every instance's latency near 940 ps
at SS. They come from fitting the divider's
clock-to-output, whose slow-to-fast ratio lies outside the cone that the
stage table's cells span, by the difference of two chains of different
cells.

## Runs 3 to 6: branches sited at the level length, then planned pin to pin

Run 3 used commit `2e7b08b`, whose planner moves a leaf that is up to 14
gcells short of its level to a gcell at exactly the level length, where the
second run gave it a 2-gcell detour. Run 4 used `9c08395`, which plans
branches pin to pin, keeps tree levels at least 32 gcells long, and takes
the skew bar from the partitions' internal skews (`sink_skew`). Run 5 used
`94634a5`, which also takes each partition's insertion delay from its
internal skew, refuses partial internal skews and sites branches up to 40
gcells short. Run 6 used `3f0a3a4`, with levels of at least 27.4 um and
root and final-stage links between the pins' own gcells. All four ran from
clean worktrees on the frozen start and views, with eight cores:

    NUM_CORES=8 flow/trunk/run.sh chip_top
    JUDGE_JOBS=4 judge/judge.sh chip_top build/trunk/chip_top/final build/judge/trunk/chip_top
    judge/compare.sh build/judge/baseline/chip_top/run1 build/judge/trunk/chip_top build/judge/baseline/chip_top/run2

| Figure (judged) | Baseline run1 | Run 2 (`a283f4d`) | Run 3 (`2e7b08b`) | Run 4 (`9c08395`) | Run 5 (`94634a5`) | Run 6 (`3f0a3a4`) | Bar |
|---|---|---|---|---|---|---|---|
| Skew func/test ss (ps) | 663.55 | 9.83 | 7.90 | 7.92 | 10.22 | 7.89 (bar 25.86) | 25.87 |
| Skew func/test ff (ps) | 386.62 | 13.87 | 6.88 | 15.50 | 14.77 / 14.76 | 18.76 | 26.44 |
| Level spread clk_func / clk_div2 | 9.21% | 2.64% / 5.75% | 2.64% / 3.12% | 2.03% / 0.70% | 2.03% / 0.70% | 2.03% / 0.70% | 5% |
| Cross-partition setup WNS / TNS ss (ps) | +241.75 / 0 | +760.58 / 0 | +771.77 / 0 | +777.94 / 0 | +780.36 / 0 | +776.78 / 0 | TNS no worse |
| Cross-partition hold WNS ss / ff (ps) | +594.31 / +253.85 | +143.96 / +47.78 | +127.35 / +45.23 | +140.77 / +45.98 | +142.81 / +47.57 | +138.15 / +44.35 | no violation |
| Other hold endpoints at ff | 750 | 140 | 172 | 140 | 141 | 139 | no worse (noise 0) |
| Flat standard-cell area (um2) | 20851.05 | 20603.63 | 20604.28 | 20604.47 | 20605.05 | 20604.56 | |
| Trunk build / trim (s) | | 231 / 763 | 254 / 776 | 308 / 79 | 267 / 63 | 223 / 55 | 1200 / recorded |

Every bar is met in runs 3 to 6, and slew and capacitance on the trunk and
cross-partition nets stay at zero. In run 3 only clk_div2's two lower leaves
moved, by 1.1 and 2.3 um along the channel, and the level-1 net lost all its
detours. In run 4 the planned levels are 46.5 and 72.7 um; the routed
branches lie within 2.0% and 1.5%.

Run 4's trim measured the routed trunk, found its refit no better than what
was routed and kept it, so it took 79 s with no reroute. Its fast corner
reads 15.50 ps, where run 3's trim had brought it to 6.88. sinope's report
lists u_fft2 and u_fft3 9.35 ps from the target at test ss against a limit of
6.47 ps, a quarter of the internal-skew bar that run 4 used for the first
time.

Signoff's placement, routing and equivalence checks pass on run 3's trimmed
top, once its final database is written before extraction (see
runs/ci.md); antenna has nothing to judge on this kit. The run's own
`final.tcl` still wrote it after extraction, so the checks read a database
made again from `work/trimmed.odb` with the corrected script.

Run 5 plans the same tree as run 4 (only clk_div2's two lower leaves are
sited, and the level lengths are the same), and its trim again kept the
routed trunk. Its top cells take 115.14 um2, 98.4 um2 more than the start's,
0.5% of the flat chip's standard-cell area. The report lists u_fft2 and
u_fft3 as `final_out_of_range`, 11.37 ps from the plan's target at test ss
against a limit of 6.47 ps, and u_fec3 at 6.48 ps; these come from the plan's
predictions, while the judged skew is 10.22 ps at SS. Signoff's placement,
routing and equivalence checks pass on run 5's final views as its own flow
wrote them (`judge/signoff.sh chip_top trunk-94634a5 FINAL placement routing
equiv`), with the note that nets with a non-default rule were held to the
LEF's spacing. The picture (`runs/trunk-arrangement1.png`) is run 5's,
drawn with `PREFIX=sinope_ flow/trunk/picture.tcl` and `picture.py`.

Run 6 plans the same tree with its final stages linked between pin gcells,
and no port is listed unbalanced. Trim predicted 70.8% of the skew bar after
a refit against 67.3% measured and kept the routed trunk (55 s). Its top
cells take 114.64 um2, 97.9 um2 more than the start's. Signoff's
placement, routing and equivalence checks pass on its final views
(`judge/signoff.sh chip_top trunk-3f0a3a4 FINAL placement routing equiv`).
The picture (`runs/trunk-arrangement1.png`) is now run 6's.

## Runs 7 and 8: trunk wires characterized without neighbours

Run 6 left the fast corner at 18.76 ps, 71% of its bar, because trim found no
refit better than the routed trunk. Its measured arrivals were compared
stage by stage with the plan's predictions, in fresh OpenROAD processes on
its final views (one corner each, the top's SPEF). Every wire-heavy stage
was predicted slow: the root route's stages by 3 to 10 ps each at SS and the
tree levels by 7 to 9 ps, with output slews of 52 ps predicted against 39 ps
measured. The ports came out 66 to 82 ps earlier than predicted at SS.

| Net (run 6) | Routed length | Extracted capacitance |
|---|---|---|
| `sinope_clk_func_root_route` | 74.4 um | 7.49 fF (0.101 fF/um) |
| `sinope_clk_func_l1_0_net` | 184.0 um | 18.16 fF (0.099 fF/um) |
| `sinope_clk_div2_l1_0_b0_rep1_net` | 73.2 um | 7.48 fF (0.102 fF/um) |
| every trunk net over 10 um | | 0.095 to 0.111 fF/um |

The stage table held 0.159 fF/um on M6, measured on a test wire with a
neighbour on each side at double spacing. The same wire alone reads
0.095 fF/um. The error was not the same for both clocks, because their paths
mix cell and wire differently: clk_func's root has a long detoured route,
clk_div2's a chain of strong cells. The divided clock's root arrival, timed
from the placed wires in extract, was also 37.6 ps late at SS and 16.6 ps
at FF (255.2 ps measured at `u_clkdiv_buf/Y` against 292.8 ps), mostly the
x1 divider flop driving 52 um of wire estimated at the platform's
0.173 fF/um where it routed at 0.11. In run 6 the two errors partly
cancelled.

Run 7 took the wire records from a lone test wire, on a worktree of
`2ab04cf` with that one change in `tcl/sinope_characterize.tcl`. Run 8 is
commit `098b4fd`, which holds the same change (and a gcell rounding fix that
left this plan unchanged: its fit log and change list equal run 7's). Both
ran from clean worktrees on the frozen start and views with eight cores:

    NUM_CORES=8 flow/trunk/run.sh chip_top
    JUDGE_JOBS=4 judge/judge.sh chip_top build/trunk/chip_top/final build/judge/trunk/chip_top
    judge/compare.sh build/judge/baseline/chip_top/run1 build/judge/trunk/chip_top build/judge/baseline/chip_top/run2

The plan's root stages are shorter (ten BUFx4 and a BUFx16f on clk_func,
six BUFx12f and a BUFx16f on clk_div2), and its target drops from 924 to
818 ps at SS. Routed, the trunk measured 168.6% of the skew bar: with the
wire now right, the divided clock's root arrival error was left alone, and
the FFTs read 21 to 44 ps later than the FECs at SS. Trim's refit predicted
31.7%, was applied, and the report after trim reads:

    skew func ss all 8.457 25.870 met
    skew func ff all 8.885 26.430 met
    port func ss u_fft0 clk 654.545 654.355 159.932 814.287 -3.903
    port func ff u_fec3 clk 354.296 354.482 113.925 468.407 -4.158

where every port's predicted arrival lies within 0.7 ps of the measured one.

After trim the root stages are eleven BUFx4 and a BUFx16f on clk_func, with
a 256-step detour and three repeaters on its route, and six BUFx12f and
three BUFx16f on clk_div2, with a 128-step detour. Run 8 repeated run 7
exactly: the same fit, the same change lists, and the same judged figures.

| Figure (judged) | Baseline run1 | Run 6 (`3f0a3a4`) | Run 7 (trial) | Run 8 (`098b4fd`) | Bar |
|---|---|---|---|---|---|
| Skew func/test ss (ps) | 663.55 | 7.89 | 11.17 | 11.17 | 25.87 |
| Skew func/test ff (ps) | 386.62 | 18.76 | 9.50 | 9.50 | 26.44 |
| Level spread clk_func / clk_div2 | 9.21% | 2.03% / 0.70% | 1.96% / 1.21% | 1.96% / 1.21% | 5% |
| Cross-partition setup WNS / TNS ss (ps) | +241.75 / 0 | +776.78 / 0 | +760.01 / 0 | +760.01 / 0 | TNS no worse |
| Cross-partition hold WNS ss / ff (ps) | +594.31 / +253.85 | +138.15 / +44.35 | +166.98 / +59.20 | +166.98 / +59.20 | no violation |
| Other hold endpoints at ff | 750 | 139 | 131 | 131 | no worse (noise 0) |
| Flat standard-cell area (um2) | 20851.05 | 20604.56 | 20594.48 | 20594.48 | |
| Top's own cells (um2) | 361.13 | 114.64 | 104.57 | 104.57 | |
| Trunk build / trim (s) | | 223 / 55 | 152 / 695 | 236 / 790 | 1200 / recorded |

The worst skew is now 43% of its bar at either corner, where run 6 reached
71% at FF. The trim of runs 7 and 8 reroutes the refitted trunk, so it takes
12 to 13 minutes where run 6's, which kept the trunk, took 55 s. Run 8 shared
the machine with a CI run, which explains its longer build. Signoff's
placement, routing and equivalence checks pass on run 8's final views
(`judge/signoff.sh chip_top run8 build/trunk/chip_top/final placement
routing equiv`), with the same note on the non-default rule's spacing. The
picture (`runs/trunk-arrangement1.png`) is now run 8's.

Two things were seen and left. Before trim the plan depends on the divided
clock's root arrival from placed wires, 38 ps off at SS, so a trunk that
trim could not refit would miss the SS bar; here trim's prediction held to
0.3 ps at SS. And trim guides again every root link that the router took more
than 2% shorter than planned, although those links run between neighbouring
cells and are routed the same way again.

A trial with RVT buffers (BUFx4 and BUFx12f) added to the candidates widened
the cone of stage delays from 0.54 to 0.77 to 0.34 to 0.90 and lowered the
target from 762 to 703 ps at SS, but the functional clock's root still took
eleven cells, because it must match the divided clock's 240 ps from the mux
to the divider's buffer, and the plan took 150 s instead of 30. It was not
routed.
