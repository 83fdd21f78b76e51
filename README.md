# sinope

sinope builds and balances the top-level clock trunk of an ASAP7 chip made of
hardened partitions. Each clock's trunk is a symmetric tree in the channels
between the partitions, with the same cells at every level and matched wire
lengths. A final stage per partition clock port absorbs that partition's own
latency at the slow and fast corners, in both modes. The tool is a C++ planner
and a Tcl layer that runs inside OpenROAD. It writes a replayable change list
and a report that gives a reason for every path it leaves unbalanced.

The repository also holds the test chip the tool is measured on: an FFT and an
FEC partition hardened with the stock ORFS flow, the reduced chip used in CI,
arrangement one at full size, the stock-flow baseline and the judge.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Commands, file formats, planning rules, figures and bars |
| doc/user_guide.rst | Running the tool on a chip |
| doc/design_review.rst | Review findings, their fixes and covering tests |
| doc/test_chip.rst | The test chip, its link, its partitions and constraints |
| doc/partitions.rst | How the partitions are hardened |
| doc/testing.rst | Tests, CI and planted faults |
| runs/ | Records of the runs that decided something, with report excerpts |

## Build and test

You need OpenROAD, OpenSTA, Yosys, ORFS with the asap7 platform in
`$FLOW_HOME`, Icarus Verilog, Python 3 with NumPy, g++ and cmake.

    make planner      # the C++ planner, in build/planner
    make test         # unit, synthetic and Tcl tests (about 10 minutes)
    make ci           # everything CI runs, including the reduced chip end to end

The test command is `make ci`. `.ci/run` installs what it needs and calls it.
On an empty build folder it took 2407 s on 15 cores for commit `098b4fd`
(323 checks passed, none failed). Since `0c4fa49` the tests that read the
reduced chip start on the part they read and the code tests run in groups
of their own, which is estimated at about 29 minutes on an idle machine.
The run of `0c4fa49` on five cores of a busy machine took 3021 s (335
passed, 6 failed). A fresh clone of `78d194d` took 1799 s on 15 cores, with
`make test` running beside it for its first 9 minutes: 339 passed and 2
failed, the two being the reduced chip's skew before trim at SS in both
modes. A fresh clone of `d746bc5` took 1641 s on 15 cores with an empty HOME
and build folder: 353 passed, none failed. A fresh clone of `1cd6764`, whose
code is that of this README's commit, took 2017 s beside full-size runs:
366 passed, none failed (runs/ci.md). Most of the time goes
to hardening the two small partitions and routing the reduced chip.

Full-size runs, outside CI:

    make release-arrangement1   # everything below, from an empty build folder

It hardens both partitions from RTL, places arrangement one, builds and
judges the stock baseline twice, builds, routes, trims and judges the trunk
(before and after trim) against it, runs signoff's placement, routing and
equivalence checks and draws the placement, in about 1 hour 50 minutes on
15 cores. `build/release/chip_top/times.txt` gives the commit, each stage's
time and the judged figures. The single steps are `make partitions`,
`make arrangement1` (start and both baselines), `make judge-baseline`,
`make trunk`, `make judge-routed`, `make judge-trunk` and
`make signoff-trunk`. `build/` holds every result, and each step reruns only
when the content of its inputs or its command changes.

Arrangement two (`chip_grid`, six FFTs and three FECs in three rows) has the
same steps under its own names: `make arrangement2` (start and both
baselines), `make judge-baseline-grid`, `make trunk-grid`,
`make judge-routed-grid`, `make judge-trunk-grid` and
`make signoff-trunk-grid`. It uses the partitions that `make partitions`
builds, and `make release-arrangement2` runs it all from an empty build
folder.

Arrangement three (`chip_mixed`, five FFTs and four FECs off any grid, in all
four orientations, with a narrow channel, two obstacles and the clock sources
in one corner) has the placed start `make top-mixed` and the targets
`make arrangement3`, `make judge-baseline-mixed`, `make trunk-mixed`,
`make judge-trunk-mixed` and `make signoff-trunk-mixed`. Only its start has
been built so far (`runs/arrangement3.md`).

The netlist drop hardens `fec_part` again with two buffers at its clock root
(`make partition-drop`), replays the trunk's change list and trim delta on
the start with the new views and trims again (`make trunk-drop`,
`make trunk-drop-grid`), builds the stock baseline twice on the dropped chip
(`make baseline-drop baseline2-drop`, `-grid` for arrangement two), and
judges and signs off the result against those baselines (`make judge-drop`,
`make signoff-drop`, and the same with `-grid`). `make release-drop1` and
`make release-drop2` run an arrangement and its drop from an empty build
folder, on all 15 cores in about three and a half hours for arrangement two;
run nothing else beside them, because four baselines at once need about
30 GB.

## Status

Release 1.0 is commit `1f141f5`. It meets every bar on arrangement one,
judged in fresh sta processes on the routed and extracted flat chip, with
5% derates, at SS and FF, in both modes. The figures below come from one run
of `make release-arrangement1` on a fresh clone of that commit with an empty
build folder (runs/release-arrangement1.md), the first run of the tool on
the second version of the test chip. The commits from `1f141f5` to
`32c2211` change the report's root-chain count, the tests, CI and the
documents, not the flow or the planner; the later ones change the planner,
as the next section says, and the release run was not repeated with them.

| Bar (arrangement one) | Baseline (run1 = run2) | sinope, before trim | sinope, after trim | State |
|---|---|---|---|---|
| Cross-partition skew, SS, func and test | 617.95 ps | 12.94 ps | 12.94 ps (bar 44.02) | met |
| Cross-partition skew, FF, func and test | 378.50 ps | 6.83 ps | 6.83 ps (bar 32.39) | met |
| Same cell and level count on every path to the last shared level | | | 7 levels on clk_func, 5 on clk_div2 | met |
| Routed level length spread within 5% | 9.96% on clk_div2 | 2.16% / 1.10% | 2.16% / 1.10% | met |
| Hold, slew and capacitance on trunk and cross-partition paths | 0 | 0 | 0 | met |
| Setup TNS on cross-partition paths no worse than baseline | 0 ps | | 0 ps | met |
| Other violations no worse than the noise of a rerun | 720 hold at FF | | 274 hold at FF | met (noise 0) |
| Added cell area within 2% of the flat standard-cell area (420 um2) | | | -279 um2 against the baseline (top's cells 89.7 against 368.8 um2) | met |
| Trunk build within twenty minutes | | | 318 s, trim 50 s | met |
| Placement, routing and equivalence by signoff | | | pass (antenna has no rules on this kit) | met |

Trim measured the routed trunk at 25.7% of the bar and kept it, because a
refit predicted no gain. The data ports meet at both corners with either
tree: the trunk's worst port hold slack is 297.1 ps at SS and 382.0 ps at
FF. The trunk cuts the instance latency at SS from about 814 ps on the first
version to 622.6 ps on clk_func and 632.2 ps on clk_div2, with root chains of
6 and 4 cells where run 8 of the first version had 12 and 9. The skew bar
grew from 25.87 to 44.02 ps at SS because the rehardened FEC's internal skew
grew to 44.06 ps.

### Second release: arrangement two and its netlist drop

Arrangement two (`chip_grid`) places six `fft_part` and three `fec_part` in
three rows of three, mirrored so that the clock ports face two channels. The
figures below come from `make release-drop2` on a fresh clone with an empty
build folder (runs/release-arrangement2.md). The run took three invocations
in the same folder: the trunk is from `d7f9350` and the drop's replay and
trim from `1aec7d8`, whose changes touch only change lists that remove a
net. The rehardened `fec_part` has two more buffers at its clock root and
arrives 84.19 ps later at SS and 42.35 ps later at FF.

| Bar (arrangement two) | Baseline (run1 = run2) | sinope before trim | sinope after trim | After the drop (baseline on the dropped chip, run1 = run2) | sinope after the drop | State |
|---|---|---|---|---|---|---|
| Cross-partition skew, SS, func and test | 762.76 ps | 27.23 ps | 10.25 ps (bar 44.04) | 790.23 ps | 7.67 ps (bar 46.89) | met |
| Cross-partition skew, FF, func and test | 486.46 ps | 16.63 ps | 4.67 ps (bar 32.46) | 470.06 ps | 2.93 ps (bar 36.37) | met |
| Same cell and level count to the last shared level | met | | 4 levels on each clock | | 7 levels on clk_func, 5 on clk_div2 | met |
| Routed level length spread within 5% | 186% and 204% (port level) | | 3.15% on clk_func, 0.06% on clk_div2 | | 3.15% / 0.06% | met |
| Hold, slew and capacitance on trunk and cross-partition paths | 0 | | 0 | 0 | 0 | met |
| Setup TNS on cross-partition paths | 0 | | 0 | 0 | 0 | met |
| Other violations within the noise of a rerun | 1010 hold at FF | | 232 hold at FF | 747 hold at FF | 178 hold at FF | met (noise 0) |
| Added cell area within 2% (466.8 um2) | | | -208.4 um2 | | -211.8 um2 (bar 467.1) | met |
| Trunk build within twenty minutes, trim timed apart | | | 295 s, trim 1123 s | | 135 s, trim 1026 s | met |
| Placement, routing and equivalence by signoff | pass | | pass | | pass | met |

The judge of the routed trunk before trim stopped at FF: it found 208
endpoints with hold violations where sta counted 207, and it refuses a count
it cannot match. Its skew records, written before that check, give the
before-trim figures above. The tool's report of that run listed the first
repeater pieces of clk_func, which the judge counts with the final stage, at
15.8%: the router cut the detours of two of the six (R15), and trim timed
them as routed. The report now forms its levels as the judge does and lists
those pieces as a final level with two `cut` records (R62).

Arrangement one was run again with the changed planner on its frozen start
and baselines, with the trunk of `1fdecba`, whose plan equals that of
`d7f9350` on this chip record for record: skew 19.13 / 12.27 ps against
44.00 / 32.39 ps, kept as routed, level spreads 1.29% and 1.88%, 265 other
hold violations at FF against the baseline's 720, and every bar met. Its
netlist drop with the same rehardened `fec_part` measures 10.83 / 4.23 ps
against 46.90 / 36.37 ps after trim, judged against two baselines built on
the dropped chip (666.14 / 386.00 ps, noise 0), with level spreads of 1.96%
and 1.88%, 171 other hold violations at FF against 490 and every bar met
(runs/drop-arrangement1.md). These runs used release 1.0's partitions and
start in a used build folder, not a clean checkout.

What is built: both partitions with their smoke testbenches, abstracts per
corner and the abstract check; the link test with each reset alone and the
FFT to FEC chain test that decodes whole frames; the reduced chip, both
arrangements with their stock baselines, and the netlist drop on each with
its baselines built on the dropped chip; the planner, the Tcl layer and the
trunk flow through trim; the judge, the structure audit and the signoff
scripts; unit, synthetic and Tcl tests, including replay after a drop that
renames or removes what a record needs; CI and the planted-fault runner; one
release target for each arrangement and each drop.

## Known issues

Each item is open, with its reason.

| Item | Reason |
|---|---|
| CI takes 27 to 50 minutes against the twenty-minute aim | A fresh clone of `d746bc5` took 1641 s, and ones of `7e04be6` and `1cd6764` 2127 s and 2017 s beside full-size runs (runs/ci.md). The reduced chip is the longest chain: hardening its two partitions from RTL takes about 11 minutes side by side, mostly detailed routing, the placed top 3.5 minutes, the trunk's build, route and trim about 13 minutes, and the shifted partition's test 5 minutes after it. The small partitions at 40% utilization and 2000 ps save about three CPU minutes each (`24f6128`, 2998 s at a load of up to 40). |
| Ports before trim are not yet within a few ps of the plan on every chip | Arrangement one's ports arrive 6.0 to 8.5 ps later at SS than planned, arrangement two's FECs up to 10.3 ps. Detour legs and tree levels still run beside straps and other trunk wires (R38, R41), the lower-layer nets round the divider route about 1.6 ps slower than placed (R33), and the stage table's wire is the mean of M6 and M7. The reduced chip, which missed the SS bar before trim on `1f141f5` (23.69 ps), meets it at `2ce2586` (14.24 ps), and `reduced.before_trim` passes. |
| Open faults of the changed plan | The root probe mixes the two clocks' first-cell loads through the shared mux (R26); the root fit can raise the insertion delay after the last hold repair (R30); detour legs ignore straps and other trunk wires (R38); a clean route longer than planned falls back to the shortest, blind to straps (R39); the detour cap's halving starts at none and refits every clock (R40); tree levels are not held apart (R41); a final stage built with another option than fitted moves the plan without a warning (R43); a port beyond its limit is not listed on one synthetic seed (R48). Each is shown with its case in doc/design_review.rst. R34 to R43 were reviewed after their code was written, R44 to R47 before. |
| Cut reroutes ignore the run map | A repeater level's cut reroutes and its lengthening by two gcells lay their pieces without the run map, so those pieces can still run beside straps and other trunk wires. |
| Detours can still be cut by the router | A branch more than 40 gcells short of its level, or one whose load finds no free gcell at the level length, keeps a detour, and the detailed router cut a detour 8 gcells deep on the reduced chip (design review R15). Root, final-stage and repeater-piece detours are cut too: on arrangement two two of the six first repeater pieces of clk_func, each 98 um with a long detour, routed 84.9 and 94.2 um. Trim measures them and refits, and both the judge and the report count those pieces with the final stage; the report lists that level apart as a final level of 15.78% with the two cut pieces (R62). |
| Router access points (R14) | Two first repeaters of one net are now held 4 gcells apart, by a fork off the shared run, and arrangement two's six-way level reads 3.15% where it read 6.37%. Two branches of different drivers can still differ by up to 1.6 um from the router's access points alone, 5.8% of the 27.4 um minimum level; planning to the access points is not built. Arrangement one's shared levels read 1.29% and 1.88%. |
| The slew window is not charged to the skew | The window can widen to 25 ps (R16). On the release run the ports' slews spanned 13.4 ps at SS and 3.5 ps at FF, and the FEC copies' latencies follow their port slew by 0.38 and 0.23 ps per ps; slew, the arcs' midrange and the derate together leave at most 1.6 ps at SS and 2.8 ps at FF that the plan does not see, 4% and 9% of the bars (runs/release-arrangement1.md). No fix was made for that bound. |
| Root chains | Shorter since the clock-generation group sits at the clock ports: 6 cells on clk_func and 4 on clk_div2 on arrangement one, against 12 and 9 before. The functional clock's root still matches the divider's clock-to-output and buffer, about 130 ps at SS on the reduced chip. |
| The SRAM views have one corner | The fakeram Liberty is typical only, so flat timing inside the partitions at FF reads the SRAMs' clock-to-output and hold at typical values with the corner derate alone. The 274 other hold violations at FF with the trunk (720 with the stock tree) lie there. |
| The judge stops on a hold count it cannot match | On arrangement two's routed trunk before trim, at FF, `judge/timing.tcl` found 208 endpoints with negative hold slack where `sta::endpoint_violation_count` gave 207, none of them within 0.5 ps of zero, so `make judge-routed-grid` failed. The trimmed trunk's judge passed. The endpoint that sta leaves out was not identified. |
| The report of `1f141f5` counts every root chain as one cell | Fixed in `e23305c`; the release run's chains were counted again from its plan with the fixed report. |
| Planted-fault procedure | Of ten faults, nine count and F01 is shown equivalent: F01 became unreachable once `gcell_at` stopped rounding a pin on a gcell's edge into the gcell to its left. F08 was equivalent while the ready outputs had a max-delay bound; its line was rewritten with the board interface and it is caught by `constraints.func.io_delays` again, as is F09. F01 and F06 were missed at first and caught by unit cases added then, F10 by the synthetic `balanced` check. The fault table was committed after its first runs, not before. |
| Partition sizes | On the first version the FFT had about 19,600 cells and the FEC about 20,600 (estimates of 15,000 and 18,000), so the flat chip has about 161,000 cells, not 132,000. Arrangement two has 180,963 as placed against an estimate of 144,000. Neither partition was padded or cut. |
| Chip period set by the FFT | The FFT closes at 1500 ps with its link budget and the FEC at 1000 ps, so `clk_div2` runs at 3000 ps, three times the FEC's own limit. |
| Board interface figures are assumptions | The data ports' launch and capture figures, and the board's half-rate clock in phase with `clk_div2`, are assumed (doc/test_chip.rst). Hold at the inputs holds to an insertion delay of about 840 ps plus 0.9 times the input path at SS. |
| The baseline's repair after the tree runs with its buffer cap lifted | The stock `repair_timing` stopped at its 20% cap (RSZ-0060) on the link's hold. The same step runs with `-max_buffer_percent 100`, which makes the baseline stronger, never weaker. |
| Antenna check | Not applicable: the ASAP7 technology LEF has no antenna rules. |
| The second release's run was not one invocation | `make release-drop2` ran three times in one build folder (an out-of-memory kill of a baseline beside a dozen flows, two tool faults found on the way), and the drop's trunk stage and judges were run by hand with the same targets (runs/release-arrangement2.md). The figures come from commits `d7f9350` and `1aec7d8`. |
