# Trunk flow on chip_small

chip_small holds two FFT and two FEC partitions (one of each mirrored) around
a 24 um channel. Its trunk has two clocks: clk_func from the clock mux to the
FFTs, and clk_div2 from the divider's dont-touch buffer to the FECs. Eight
runs of `flow/trunk/run.sh chip_small` (3 or 4 cores) were made, runs 5 to 8
from the placed start of 16:40 (`build/top/chip_small/start`). Run 8 is the current
one, kept in `build/trunk/chip_small/final` and `run8/`, and judged with
`judge/judge.sh chip_small build/trunk/chip_small/final
build/judge/trunk/chip_small/run8` and `judge/compare.sh` against the judged
stock baseline (run1). Runs 1 to 4 are described further down.

## Results

| Figure | Baseline (stock tree) | Trunk, run 2 | Trunk, run 8 |
|---|---|---|---|
| Skew func/test ss | 382.08 ps (bar 16.91), missed | 5.51 ps, met | 14.14 ps (bar 16.92), met |
| Skew func/test ff | 201.33 ps (bar 12.17), missed | 16.64 ps, missed | 11.75 ps (bar 12.17), met |
| Cross-partition setup WNS / TNS ss | +540.43 / 0 ps | +867.75 / 0 ps | +767.71 / 0 ps |
| Cross-partition hold WNS ss / ff | +470.41 / +243.22 ps | +91.92 / +26.25 ps | +124.60 / +48.60 ps |
| Slew and cap on trunk and cross nets | 0 | 0 | 0 |
| Other hold at ff / other setup at ss | 0 / 0 | 4 / 0 | 0 / 0 |
| Standard-cell area (top's own) | 1667.72 um2 (131.34) | 1559.27 um2 (22.86) | 1589.00 um2 (52.62), 78.7 um2 under the baseline |
| Structure (judge) | met | met | met (19 and 20 shared levels) |
| Level 1 spread (sinope report) | | 5.6% and 4.1% | 0.1% and 0.8% |
| Routing violations after trim | | 0 | 0 |
| Trunk build / trim | | 150 s / 206 s | 177 s / 292 s |

The baseline row is run1 as rebuilt at 17:56 on the start of 17:43 and judged
again at 18:09 (`build/judge/baseline/chip_small/run1`), so its figures differ
from the first version of this table. `judge/compare.sh` gives the verdict
met against it: setup TNS 0 against 0, no other violation, and an added area
of -78.7 um2 against the 33.4 um2 allowed. The test mode reads the same as
the functional mode. The judge still counts the level-1 branches of each clock
as part of the final stage and reads their spread as 0%. Under the
specification's definition of the last shared level (the last cell that
drives more than one branch), they are the branches of `l1_0` to the leaves,
and sinope's report holds them to 5%: 10.888 and 10.902 um on clk_func, 10.734
and 10.816 um on clk_div2, against 11.805 and 11.757 um planned.

Note that run 8 read partition views that their owners rewrote during the
session (`fft_small` at 17:26, `fec_small` at 17:34), so its FFT insertion
delay at SS is 110.7 ps against 112.4 ps in runs 5 and 6, while its placed
start is still the one of 16:40, which the top engineer rewrote at 17:43,
six seconds after run 8 copied it. The baseline's judge read the same views
(partition area 1536.38 um2 in both), but its start is the later one.

| Step | Run 2 | Run 8 |
|---|---|---|
| extract and characterize | 63 s | 70 s |
| plan | 11 s | 27 s |
| replay | 0 s | 1 s |
| stock repair after the trunk | 32 s | 30 s |
| stock global route | 43 s | 48 s |
| guide | 1 s | 1 s |
| trunk build | 150 s | 177 s |
| detailed route, fill, finish | 371 s | 458 s |
| trim (with its reroute) | 206 s | 292 s |

## Runs 5 to 8, with exact planned lengths

Run 5 used the planner of the commit that made planned level lengths exact,
as it stood. Its plan started from targets of 569 and 316 ps (SS, FF) with
root stages of 10 and 5 cells, and the planner's own refits to its
predictions raised them to 751 and 423 ps and the root stages to 17 BUFx4
and 15 BUFx12f. Each refit fitted the root stages from the root stage in
place, so the least target could only rise. Routing left no violation and the
guide check passed in trim, but the refit found no room to rebuild the FFTs'
final stages, dropped them, and moved both FFT ports onto the root net
(skew 590 ps at SS in sinope's report). Run 5 is kept in `run5/` as a failed
run and was not judged.

For run 6 the refit fits from a root stage of the strongest cell alone, as a
plan does, and each root fit is also tried at targets raised along the cone,
which gave the same chains of about 17 cells but a predicted spread of 4.0 ps
against 8.9 ps at the least target. A final stage's detours now keep a free
gcell from every gcell under the cells at both ends of their wire, because a
cell's pin lies anywhere under the cell and guide stacks it from there (in run
4 the tail's pin sat in the gcell between the two legs of the detour). Tree
levels are at least 20 gcells long. Before trim, run 6 measured 7.5 ps of skew
at SS and 12.2 ps at FF. Its refit then predicted 9.3 ps, was applied, and
left 22.3 and 13.3 ps. The refit now keeps the whole plan unless its
predicted spread, taken against each corner's bar, is narrower than the
measured one, and when it cannot rebuild a final stage it keeps that stage as
routed instead of dropping it.

The stage table had no entry for a BUFx4 driving a BUFx4, because the loads
are rounded to 0.1 aF and the load cell's own capacitance fell a hair below
its unrounded value, so every root chain stage was timed at the next load up.
Characterize now keeps that load and adds a 0.5 um branch length. The root
route's detour may now also take 192 and 256 steps. Run 7 was stopped in
global route to start run 8 with these changes. Run 8 was planned before the
refit learnt to keep a stage it cannot rebuild, and trimmed with the planner
as it now stands.

Every run still predicts every port late by about 6.5% at both corners
(run 8 before trim):

| Port | Predicted ss | Measured ss | Predicted ff | Measured ff |
|---|---|---|---|---|
| u_fft0/clk | 586.1 ps | 541.7 ps | 327.7 ps | 309.0 ps |
| u_fft1/clk | 586.4 ps | 537.9 ps | 327.5 ps | 306.4 ps |
| u_fec0/clk | 578.3 ps | 540.4 ps | 317.2 ps | 297.4 ps |
| u_fec1/clk | 578.4 ps | 540.5 ps | 317.3 ps | 297.5 ps |

The stage table agrees with the timer on the root chains (24.3 ps a BUFx4
stage against 24.4 ps at SS), and extract's root arrival accounts for 4.8 ps
of clk_func and 21 ps of clk_div2 at SS (254.3 ps estimated from placement
against 232.7 ps routed). The rest was not found. Trim carries each port's
measured error into the refit, so the error cancels where it is common, and
the FF skew before trim (98% of the bar in run 8) came from the part that is
not: the FFTs 19 to 21 ps early against the FECs' 20 ps at FF, but 44 to 49
ps against 38 ps at SS. Run 8's refit predicted 76% of the bar and was
applied, which met both corners.

The router left its guides wherever that saved wire. In run 5 the FFTs'
final stage wires were planned at 30.9 and 31.7 um and routed at 22.0 and
23.7 um, crossing three unguided gcells between the two legs of a detour. In
run 6 it cut the one-gcell jog that the 20-gcell rule added to each level-1
branch, so both branches of clk_func came out at 10.9 um against 11.8 um
planned (spread 0.1%), and in run 8 the split final stage of u_fft1 was
planned at 26.9 um and routed at 2.3 um. The guide check cannot see this,
because it only looks at the guides. Trim measures what was routed, so the
skew is met, but no detour is certain to be routed as planned.

## Runs 1 to 4, what failed and what was changed

The first run rebuilt nothing that the Tcl author had reported. With the
current planner, replay accepted the change list (no `connect` of a tap
already on its root net), the guide check passed, and the detailed router
finished with 0 violations, so the M6 shorts at the south-edge clock pins did
not appear on this start. The global route stage ran its stock hold repair,
which left the same 44 endpoints (RSZ-0064) as the baseline's, and went on.

The flow itself had three faults. It skipped the repair steps of the stock
clock tree stage, which the baseline runs after `clock_tree_synthesis`, so
`flow/trunk/cts.tcl` now runs those steps (parasitics, detailed placement,
`repair_timing_helper`, `check_placement`) on replay's database through the
ORFS `run` target. Guide overwrote the stock global route database in place,
so the stock one is now kept as `5_1_grt.stock.odb` and guide writes
`5_1_grt.odb` from it. And every stage reran from the start, so `TRUNK_FROM`
names the first stage to run again and the stage times are kept in
`build/trunk/chip_small/times`.

The planner's guide boxes were centred on the segment ends and spilled half a
gcell past the stubs to the pins. `src/trunk.cpp` now snaps each box to the
gcells that its segment covers on the die's gcell grid (0 of 772 boxes off the
grid afterwards).

Trim found the divided clock 56 ps late at SS and 20 ps late at FF against
the plan. The divider's QN net runs 24 um from `u_clkdiv_reg` to
`u_clkdiv_buf`, and extract timed it with no wire parasitics (QN at 127 ps
placed, 180 ps routed, buffer output at 173 and 244 ps). That error lies
outside the cone of stage delays (0.36 FF/SS), so the refit raised the target
from 429/245 ps to 578/336 ps and added 8 and 7 cells to the root stages. It
still left every port 5.2 ps off at FF (`final_out_of_range`), which is the
FF skew miss. Part of the error came from the short-cut final stage wires
below. Extract now estimates placed parasitics with the platform's RC
script before it times the roots, which moves the SS root arrival of clk_div2
from 151.6 to 253.0 ps against about 228 ps routed.

Runs 2 and 3 showed the main fault. Every final stage wire that the plan
lengthened by a detour was routed straight: `sinope_clk_div2_port3` was
planned at 47.0 um and routed at 2.2 um, `sinope_clk_func_port0_link2` at
44.6 and 1.5 um. The last final stage cell sits a few gcells from its load,
and guide's pin stacks (two gcells around each pin, on every layer up to M7)
joined the two ends, so the router took the union of the guides across them.
The guide check only compared segments, so it passed. Guide now checks that
no way through the union of a net's guides is shorter than the planned path
by more than the stacks allow, and the stacks cover the pin's own gcell and
the way to the nearest planned gcell only. With that, run 4 routed the same
wires at 40.6 and 39.1 um (0 routing violations, so the M6 shorts at the
partition pins did not come back), and the check now stops trim: the refit's
new plan for `sinope_clk_func_port1_link2` gives a way of 9 gcells through
its guides against 81 planned. That refit plan is kept in
`build/tcl-dev/probe/plan.refit`, and the planner must keep a detour's legs
and both pins' gcells apart before trim can finish.

| Final stage wire | Planned | Routed, run 3 | Routed, run 4 |
|---|---|---|---|
| sinope_clk_div2_port2 | 47.421 um | 2.266 um | 40.642 um |
| sinope_clk_div2_port3 | 47.037 um | 2.240 um | 45.746 um |
| sinope_clk_func_port0_link2 | 44.607 um | 1.548 um | 39.130 um |

Trim rerouted its nets without reading the router's violation count. It now
writes `WORK/logs/trim.drc.rpt` and stops when the reroute leaves a violation,
and `run.sh` does the same with the stock detailed route's report.

## Divided clock at FF (R1 case)

On the trimmed chip, the FF arrival of clk_div2 at the FEC clock pins from a
one-corner session equals the tool's figure, and a session with both corners
loaded reads it 65 ps late:

| Pin | One corner | Tool | Two corners |
|---|---|---|---|
| u_fec0/clk | 252.750 ps | 252.750 ps | 317.630 ps |
| u_fec1/clk | 252.845 ps | 252.846 ps | 317.730 ps |

This used `tests/reduced/divided_clock.sh` with the Liberty lists of the
trunk configuration, because the test reads the RVT views only and the top
and the trunk use LVT cells too.

## Not done or not checked

Run 8's level lengths are within the bar, but the detours that make them
equal are cut by the router, as described above, and that is not fixed. The
root stages are 12 and 14 cells in run 8's plan and 16 and 19 after trim,
because the target that fits both corners best lies 120 to 175 ps above the
least one. The 6.5% prediction
error has no found cause. The baseline has not been judged on the partition
views that run 8 read, and there is a single baseline run, so the noise
floor of the other violations is taken as zero. After these changes the planner's unit tests pass (44), the
synthetic planner tests pass (79), and the toy chip tests give 34 passes and
one failure: the plan checker's `level_exact` finds level 1 of each clock
0.006 um apart (42.396 to 42.402 um), which the specification allows as the
common step of the site width, row height and gcell pitch. The planner of the
last commit gives the same two faults on the same problem and stage tables. `make trunk-small` was not run end to end,
since its `top-small` prerequisite belongs to other work in progress.

## Runs in CI, with the tool of this record's later commits

From commit `2e7b08b` on, the reduced chip is built from RTL in every CI run
(runs/ci.md), so its figures below come from those runs, each on freshly
hardened small partitions.

| Commit | Level 1 spread clk_func / clk_div2 (judged) | Skew ss / ff (judged) | Signoff routing | Cause found |
|---|---|---|---|---|
| `fc24d98`'s planner, in this build folder | 10.53% / 10.56% | 16.94 / 4.81 ps (bar 16.92 / 12.17), ss missed | fail | branches planned to cell centres; final database written after extraction |
| `2e7b08b` | 5.63% / 10.56% | met | fail | as above |
| `9c08395` | 10.79% / 37.12% | met | pass | a 16-gcell shortfall past the 14-gcell siting limit got a detour 8 gcells deep, which the router cut from 18.6 to 13.2 um |
| `94634a5` | 0.67% / 6.72% | 2.22 / 13.75 ps (bar 18.47 / 13.99), met | pass | the router skipped a planned stub that ran back to a gcell centre on one branch (0.60 um short) and added jogs at the pins of the other (0.62 um long) |
| `3f0a3a4` | 0.44% / 3.28% | 13.13 / 9.40 ps (bar 18.48 / 13.99), met | pass | |
| `098b4fd` | 0.44% / 3.43% | 10.25 / 6.68 ps (bar 18.48 / 13.99), met | pass | trunk wires characterized alone; trim measured 77.8% of the bar, refitted and predicted 48.7% |

The first row's run used the tool of `886090c` with the planner of
`fc24d98` on the start and views of this build folder; a run with the
planner of `886090c` alone gave the same routed level lengths in sinope's
report and was not judged. Its judged skew at SS was 0.02 ps over the bar.
Levels of at least 27.4 um (from `3f0a3a4`) keep the 1.22 um of the
`94634a5` row within 5%. The trunk build of `3f0a3a4`'s run took 196 s and
trim 230 s, on a machine shared with a full-size run. That of `098b4fd`
took 178 s and trim 267 s, also beside a full-size run. Its root stages are
long (seventeen BUFx4 and a BUFx16f on clk_func, sixteen BUFx12f and two
BUFx16f on clk_div2), for the same cause as on arrangement one.

The shifted-partition test of `94634a5` failed in trim: the refit put a
BUFx16f root cell one row above the cell that drives it, and the link
between them was planned between the cells' centre gcells (3 steps round)
while the BUFx16f's input pin lay in the driver's neighbouring gcell, so the
guides gave a 1-gcell way and the guide check refused them. Root and
final-stage links now run between the gcells of the pins themselves.

## Second version of the reduced chip

The second version changes the test chip in three ways: the FEC counts its
frames in words, the data ports are a board interface with hold checked, and
the root mux, the divider register and its buffer are placed together at
the clock ports (doc/test_chip.rst). Its start, the stock baseline and the
first tool runs were built in this build folder on small partitions hardened
from the new RTL (commit `7d9b170`), then the tool was run again after each
fix below. The baseline and its judge were not rebuilt in between.

| Run | Tool commit | Skew SS / FF before trim (judged) | Skew SS / FF after trim (judged) | Trim's measure before trim | Bar SS / FF |
|---|---|---|---|---|---|
| first | `72d2203` | 24.62 / 6.71 ps, SS missed | 8.18 / 3.88 ps | 99.4% of the bar | 20.44 / 14.84 |
| root probe | `1f141f5` | 23.69 / 7.42 ps, SS missed | 6.91 / 5.85 ps | 102.4% | 20.44 / 14.83 |

The stock baseline's skew is 349.46 ps at SS and 188.99 ps at FF. Every other
bar of both tool runs is met: level spreads 4.26% and 3.28%, nothing worse
than the baseline, 85 um2 less cell area than the baseline, trunk build
160 s and trim 234 s, signoff's routing check passes.

In the first run the planner predicted every port within 5 ps at SS except
the FEC ports, which arrived 16 to 19 ps later than planned. Timing the
routed chip along the divided clock's path showed two causes. The root pin
of `clk_div2` arrived at 168.1 ps against the 157.9 ps that extract gave,
because extract timed the root driver, and through the shared mux the
divider, with no trunk cell on the root net. The second run times every
root again with a probe load and takes the first root cell's load between
the two, which put the divided clock's root within 2.5 ps. The FEC ports
still arrived 16 ps late at SS (10 ps at FF), and the rest of the error lies
on the divided clock's 166 um root route. It measured 17.40 fF routed,
0.1045 fF/um against the stage table's 0.0892, so its end slew was 57.6 ps
against about 43 ps planned, and the tree cell it drives ran 5 ps slower
for that slew. The functional clock's root route is 43 um, so the same
per-um error moves it far less. Over the routed trunk the median is 1.14
times the stage table's capacitance (`reduced.wire_rc`); a lone test wire
drawn in the core among the power grid measured 0.1005 fF/um on M6 against
0.0951 at the die corner, which explains about a third of the gap.

Trim refitted both runs to within the bar (42.5% predicted, 6.91 ps judged).

The report of the second run gives each clock's insertion delay from its
source to the registers: 460.3 ps on clk_func and 466.0 ps on clk_div2 at
SS, 270.8 and 265.5 ps at FF, after trim. The root chains are 7 cells on
clk_func and 4 on clk_div2 after trim (11 and 10 as planned), where
`098b4fd`'s were 18 on each clock. The port paths meet at both corners in
both runs: the worst port hold slack is 97.3 ps at SS and 20.8 ps at FF
with the trunk, 274.3 and 125.9 ps with the stock tree.
