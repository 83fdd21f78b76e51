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
A fresh clone of `fdb449c` took 1505 s with an empty HOME and build folder,
556 passed and none failed, beside a full-size release run and, for its
first 15 minutes, three full-size trunk flows (runs/ci.md). Four synthetic
checks ran as listed misses (known issues). Most of the time goes to
hardening the two small partitions and routing the reduced chip, and the
planted faults in the code took the whole 1505 s beside them.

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
four orientations, with channels of several widths, a narrow channel, two
obstacles and the clock sources in one corner) has the placed start
`make top-mixed` and the targets `make arrangement3` (start and both
baselines), `make judge-baseline-mixed`, `make trunk-mixed`,
`make judge-routed-mixed`, `make judge-trunk-mixed` and
`make signoff-trunk-mixed`. `make release-arrangement3` runs it all from an
empty build folder.

The netlist drop hardens `fec_part` again with two buffers at its clock root
(`make partition-drop`), replays the trunk's change list and trim delta on
the start with the new views and trims again (`make trunk-drop`,
`make trunk-drop-grid`), builds the stock baseline twice on the dropped chip
(`make baseline-drop baseline2-drop`, `-grid` for arrangement two), and
judges and signs off the result against those baselines (`make judge-drop`,
`make signoff-drop`, and the same with `-grid`). `make release-drop1` and
`make release-drop2` run an arrangement and its drop from an empty build
folder, in 3 h 46 min and 3 h 35 min on a loaded 15-core machine;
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

### Second release: both arrangements and their netlist drops

The second release's figures come from two runs, each one uninterrupted
invocation of its make target on a fresh clone with an empty build folder.
`make release-drop1` ran at `088262f` from 15:05 to 18:51 UTC, and
`make release-drop2` at `713a9e0` from 17:31 to 21:06 UTC, whose tool, flow and planner are those of
`088262f` and whose judge counts hold endpoints as sta does and holds level
spreads to 5% unrounded (runs/judge-hold-count.md). The machine was not idle:
helpers' light runs and CI ran beside both, and the second run's partitions
were hardened while the first finished its drop. Each run hardens both
partitions and the rehardened `fec_part` from RTL, places the start, builds
the stock baseline twice on the start and twice on the dropped chip, builds,
routes, trims and judges the trunk, replays and trims it on the dropped chip,
and runs signoff's placement, routing and equivalence checks on both.

| Bar (arrangement one, `make release-drop1`) | Baseline (run1 = run2) | sinope before trim | sinope after trim | Baseline after the drop (run1 = run2) | sinope after the drop | State |
|---|---|---|---|---|---|---|
| Cross-partition skew, SS, func and test | 617.95 ps | 19.13 ps | 19.13 ps (bar 44.00) | 666.14 ps | 10.83 ps (bar 46.90) | met |
| Cross-partition skew, FF, func and test | 378.50 ps | 12.27 ps | 12.27 ps (bar 32.39) | 386.00 ps | 4.23 ps (bar 36.37) | met |
| Same cell and level count to the last shared level | | | 8 shared levels on clk_func, 6 on clk_div2 | | 16 and 11, with the root chains lengthened | met |
| Routed level length spread within 5% | | | 1.29% on clk_func, 1.88% on clk_div2 | | 1.96% / 1.88% | met |
| Hold, slew and capacitance on trunk and cross-partition paths | 0 | 0 | 0 | 0 | 0 | met |
| Setup TNS on cross-partition paths | 0 | | 0 | 0 | 0 | met |
| Other violations within the noise of a rerun | 720 hold at FF | | 265 hold at FF | 490 hold at FF | 171 hold at FF | met (noise 0) |
| Added cell area within 2% (420.3 um2) | | | -280.5 um2 | | -265.0 um2 | met |
| Trunk build within twenty minutes, trim timed apart | | | 657 s, trim 67 s | | 230 s, trim 1461 s | met |
| Placement, routing and equivalence by signoff | | | pass | | pass | met |

Trim kept arrangement one's trunk as routed, because its refit predicted too
little gain. That refit and the plan both fell back on final stages that
could not be built as fitted, and put u_fec2 and u_fec3 15 ps late (R43,
runs/arrangement1-before-trim.md). The trunk build took 657 s with the
machine loaded; it took 262 s on an idle one.

| Bar (arrangement two, `make release-drop2`) | Baseline (run1 = run2) | sinope before trim | sinope after trim | Baseline after the drop (run1 = run2) | sinope after the drop | State |
|---|---|---|---|---|---|---|
| Cross-partition skew, SS, func and test | 762.76 ps | 27.23 ps | 10.25 ps (bar 44.04) | 790.23 ps | 7.67 ps (bar 46.89) | met |
| Cross-partition skew, FF, func and test | 486.46 ps | 16.63 ps | 4.67 ps (bar 32.46) | 470.06 ps | 2.93 ps (bar 36.37) | met |
| Same cell and level count to the last shared level | | met | 3 shared levels on clk_func, 3 on clk_div2 | | 7 shared levels on clk_func, 5 on clk_div2 | met |
| Routed level length spread within 5% | | 3.15% / 0.06% | 3.15% on clk_func, 0.06% on clk_div2 | | 3.15% / 0.06% | met |
| Hold, slew and capacitance on trunk and cross-partition paths | 0 | 0 | 0 | 0 | 0 | met |
| Setup TNS on cross-partition paths | 0 | | 0 | 0 | 0 | met |
| Other violations within the noise of a rerun | 1010 hold at FF | 207 hold at FF | 232 hold at FF | 747 hold at FF | 178 hold at FF | met |
| Added cell area within 2% (466.8 um2) | | | -208.4 um2 | | -211.8 um2 (bar 467.1) | met |
| Trunk build within twenty minutes, trim timed apart | | | 361 s, trim 917 s | | 179 s, trim 921 s | met |
| Placement, routing and equivalence by signoff | | | pass | | pass | met |

The judge of the routed trunk before trim, which had stopped on a hold count
in the earlier run, now passes at 27.23 / 16.63 ps. The figures before the
drop equal those of the earlier run, from three invocations in one folder,
to the hundredth of a ps.

### Third release, in progress: arrangement three

Arrangement three is the first layout the tool was run on without having
been developed on it. Its start and both stock baselines were recorded
before the tool ran on it, and the tool's first run, at the tool of
`a29ce30`, was recorded as it came out: the planner gave up the whole trunk,
because a root repeater found no site beside a partition's halo
(runs/arrangement3.md). Four more runs found four more faults, each fixed
before the next run (R63 to R67 in doc/design_review.rst). The figures below
come from one uninterrupted run of `make release-arrangement3` on a fresh
clone of `2f423d4` with an empty build folder, from 01:41 to 02:54 UTC
(runs/release-arrangement3.md, picture runs/trunk-arrangement3.png). A run of
`make trunk-mixed` at the same commit in a used build folder gave the same
figures to the hundredth of a ps.

| Bar (arrangement three) | Baseline (run1 = run2) | sinope before trim | sinope after trim | State |
|---|---|---|---|---|
| Cross-partition skew, SS, func and test | 888.87 ps | 12.25 ps | 8.45 ps (bar 43.92) | met |
| Cross-partition skew, FF, func and test | 573.19 ps | 8.85 ps | 3.45 ps (bar 32.38) | met |
| Same cell and level count to the last shared level | 194.49% spread, paths of different depths | met | 12 shared levels on each clock | met |
| Routed level length spread within 5% | | 10.88% / 2.52% | 10.88% on clk_func, 2.52% on clk_div2 | missed |
| Hold, slew and capacitance on trunk and cross-partition paths | 22 hold at FF | 0 | 0 | met |
| Setup TNS on cross-partition paths | -5390.56 ps at SS | | 0 | met |
| Other violations within the noise of a rerun (0) | 872 hold at FF, 15 slew at SS | 239 hold, 18 slew | 267 hold at FF, 18 slew at SS | missed (slew) |
| Added cell area within 2% (469.8 um2) | | | -247.1 um2 | met |
| Trunk build within twenty minutes, with trim | | | build 412 s, trim 390 s | met |
| Placement, routing and equivalence by signoff | | | pass | met |

The clk_func spread comes from the router cutting a detour hook whose foot
holds a repeater's input pin (R65), and trim's reguide cut it again. The
other slew violations are on the input buffers of `u_fft1`'s data ports,
whose nets run 130 um from the top edge through the channel that the trunk
uses. With the trunk's wires there they were routed with up to 19 fF more
(`fft1_in_data[5]`, 16.1 against 35.2 fF), and 18 of them miss the 320 ps
limit against 15 in the baseline. Both misses are in the known issues.

Arrangements one and two were built again on their frozen starts with the
same tool (`make trunk`, `make trunk-grid` at `2f423d4`, judged against
their baselines built again on this machine). Every bar still holds, with the
same figures as the tool of `a29ce30` gave:

| Bar | Arrangement one, before / after trim | Arrangement two, before / after trim |
|---|---|---|
| Skew SS (ps) | 10.46 / 2.80 (bar 44.02) | 9.68 / 7.38 (bar 44.03) |
| Skew FF (ps) | 8.12 / 5.35 (bar 32.39) | 8.72 / 5.91 (bar 32.46) |
| Level spread clk_func / clk_div2 | 1.29% / 4.24% | 3.15% / 0.72% |
| Other hold at FF | 254 against 720 | 225 against 1010 |
| Added area (um2) | -282.5 (bar 420.3) | -212.2 (bar 466.8) |
| Build, trim (s) | 152, 335 | 110, 416 |
| Signoff placement, routing, equivalence | pass | pass |

Router access points (R14) were not planned to. The structure audit now
splits every shared level fed by two or more drivers, and gives the largest
spread within one driver and how far the drivers' mean branch lengths lie
apart. Arrangements one and two have no such level: every shared level
there has one driver. Arrangement three has one, clk_func's level 13 (two
level-2 drivers, five branches): the drivers' means lie 2.72 um (3.54%)
apart, and the spread within one driver reaches 10.88%, the cut hook above.

Trim's time went into the detailed router's first two rounds, whose tile
setup covers every tile the touched nets cross (runs/trim-time.md). The
fillers now stay out of the reroute and trim reroutes on the stage's cores.
Trim took 335 to 448 s on the three arrangements with three trunk flows and
a release run on the machine, and 390 s in arrangement three's release run,
against 917 to 1461 s where the second release's runs rerouted.

CI has a reduced case of arrangement three's features: the toy chip of the
Tcl tests with its partitions in all four orientations, a 4.87 um channel,
a block footprint and a trunk-layer blockage, planned, replayed and guided,
with checks against the database that each fail on a spoiled copy.

### Changes since the second release

Each fault has a row in doc/design_review.rst with its covering test.

- The root route is also laid on a way that charges gcells without a site,
  when its cuts find no site on the others (R63).
- A pseudo-sink takes a way that leaves the tree at its driver (R64).
- The common cut shift keeps repeater pins off their branch's other legs in
  its first two passes, and when no shift gives every branch a site (R65).
- Trim shows no skew when no port is balanced, and the report lists the
  unbalanced paths of a plan without a trunk (R66).
- The trunk rule is held back during the stock global route (R67).
- Trim places the fillers after its reroute and uses the stage's cores.
- Root arrivals are timed per root net, an insertion ceiling bounds the
  targets, detours and tree levels keep clear of straps and other trunk
  wires, final stages built off their fit are fitted again, trim times the
  rerouted chip again and keeps the better one, and the report forms its
  levels as the judge does (R26, R27, R30, R38 to R62). These came before
  this release's runs and are in them.

What is built: both partitions with their smoke testbenches, abstracts per
corner and the abstract check; the link test with each reset alone and the
FFT to FEC chain test that decodes whole frames; the reduced chip, both
arrangements with their stock baselines, and the netlist drop on each with
its baselines built on the dropped chip; arrangement three with its stock
baselines and trunk;
the planner, the Tcl layer and the trunk flow through trim; the judge, the
structure audit and the signoff scripts; unit, synthetic and Tcl tests; CI
and the planted-fault runner; one release target for each arrangement and
each drop.

## Known issues

Each item is open, with its reason.

| Item | Reason |
|---|---|
| CI takes over the twenty-minute aim | The last fresh clone took 1505 s (`fdb449c`, beside a release run), earlier ones 1641 s (`d746bc5`, idle) to 4111 s (`6a01981`, at a load of 47), runs/ci.md. The reduced chip's chain took 1255 s of it: its two partitions about 11 minutes side by side, mostly detailed routing, the placed top, the trunk's build, route and trim, and the shifted partition's test after it. The planted faults in the code ran for the whole 1505 s beside it. Keeping the small partitions' exports outside the build folder, keyed by their stages' stamps, would take about 11 minutes off the chain; it is not built. |
| Trim's own timing and the judge disagree by a few ps | On the reduced chip trim timed the routed chip at 58.11% of the SS bar where the judge reads 70% (14.24 of 20.44 ps), and the rerouted one at 59.26% where the judge reads about 53%, so trim's choice (R27) kept the routed chip, which the judge finds worse. Both meet every bar. Trim times the partitions through their abstracts, the judge through their netlists and SPEF, and the port slew is not charged (R16). |
| Tests that still lack a failing case | R40's halving from the clean excess and R49 to R51 have no test that fails on the code before the fix. The case of `unit.root.moved_final_rebuilt` (R43) is a port three gcells from its leaf in a closed channel, where the pin margin refuses every detour; it passes only while the fit's cap on port wires ignores that margin, and about half the arc settings near it let the second build recover fully, so a later change to the cap can leave it without a moved port again. |
| Arrangement three's level spread | clk_func's level of the first pieces below its two level-2 drivers spreads 10.88% before and after trim (5% bar). The router cut a detour hook whose foot held a repeater's input pin, taken in the third pass of the cut shift, which does not apply the fold check (R65). Two fixes were run: the fold check in the first two passes (the level stayed at 10.88%), and the check in every pass, whose plan then failed guide with a 105-gcell shortcut and was taken back. Trim's reguide lays the same geometry and the router cuts it again. A third attempt, checking every pin against the final pieces once they are laid out, is not built. |
| Arrangement three's other slew violations | 18 input buffers of `u_fft1`'s data ports miss the 320 ps slew limit at SS against 15 in the baseline, whose two runs are identical (noise 0). Those nets run 130 um from the top edge through the channel east of `u_fft2`, which the trunk uses, and were routed with up to 19 fF more. The trunk does not touch them, and no fix was made. |
| Planner cases still open (listed misses) | The synthetic check `repeater_pins` finds repeater pins beside another leg of their own branch on `i100_s9`, `i64_s17` and `i36_s5` (42, 23 and 5 of 316, 168 and 68 repeaters), and `pseudo_sinks` finds 2 of 28 pseudo-sinks sharing a sibling's way on `i100_s9`. They run in CI as listed misses (doc/testing.rst). Guide refuses such a plan when the pin gcell touches the other leg, as it did on arrangement three's second and fourth runs. |
| A sited root route longer than the fit scores | In a review case with two keep-outs the sited root route came out 472 steps over the shortest path, past the 256 steps that the fit scores, and was built with a warning and a predicted spread of 0.84 ps (R63). No test covers it. |
| The judge reads a chip without a trunk's structure as met | With no trunk level, every path has the same zero levels, so the structure bar reads met; the spread bar fails such a chip (runs/arrangement3.md, first run). |
| Cut reroutes ignore the run map | A repeater level's cut reroutes and its lengthening by two gcells lay their pieces without the run map, so those pieces can still run beside straps and other trunk wires. |
| Detours can still be cut by the router | A branch more than 40 gcells short of its level, or one whose load finds no free gcell at the level length, keeps a detour, and the detailed router cut a detour 8 gcells deep on the reduced chip (design review R15). Root, final-stage and repeater-piece detours are cut too: on arrangement two two of the six first repeater pieces of clk_func, each 98 um with a long detour, routed 84.9 and 94.2 um. Trim measures them and refits, and both the judge and the report count those pieces with the final stage; the report lists that level apart as a final level of 15.78% with the two cut pieces (R62). |
| Router access points (R14) | Planning to the router's access points is not built. Two first repeaters of one net are held 4 gcells apart. The audit now splits each shared level by driver: arrangements one and two have no shared level with two drivers, and on arrangement three's only such level the drivers' mean lengths lie 2.72 um (3.54%) apart, under the 5% bar but with the cut hook of R65 beside it. A level of 27.4 um with two drivers could still differ by up to 1.6 um (5.8%) from access points alone. |
| The slew window is not charged to the skew | The window can widen to 25 ps (R16). On the release run the ports' slews spanned 13.4 ps at SS and 3.5 ps at FF, and the FEC copies' latencies follow their port slew by 0.38 and 0.23 ps per ps; slew, the arcs' midrange and the derate together leave at most 1.6 ps at SS and 2.8 ps at FF that the plan does not see, 4% and 9% of the bars (runs/release-arrangement1.md). No fix was made for that bound. |
| Trim time | Build and trim together took 487 s on arrangement one, 526 s on arrangement two and 728 s on arrangement three at `2f423d4`, with three trunk flows and a release run on the machine, and 802 s on arrangement three's release run, within the twenty-minute aim. Trim is about two thirds of it. Nearly all of trim is the detailed router's first two rounds, whose tile setup covers every tile that the touched nets cross and costs about a round of the stock route of the whole chip (runs/trim-time.md). Driving the router round by round was tried and left out, because it rests on a development flag. |
| Root chains | Shorter since the clock-generation group sits at the clock ports: 6 cells on clk_func and 4 on clk_div2 on arrangement one, against 12 and 9 before. The functional clock's root still matches the divider's clock-to-output and buffer, about 130 ps at SS on the reduced chip. |
| The SRAM views have one corner | The fakeram Liberty is typical only, so flat timing inside the partitions at FF reads the SRAMs' clock-to-output and hold at typical values with the corner derate alone. The 274 other hold violations at FF with the trunk (720 with the stock tree) lie there. |
| ODB bytes follow the checkout path | Synthesis keeps the top RTL's absolute path in the placed start, so a start placed again in a checkout at another path differs in bytes and rebuilds the stages that read it, though its DEF is the same (runs/odb-bytes.md). In one checkout the start is byte-identical from run to run. |
| Full-size partition settings outside CI | The small partitions now take their utilization and clock from their own settings, so a changed figure in the full-size `floorplan.mk` utilization or in the period lines of `fft.sdc` and `fec.sdc` reaches only the full-size runs. |
| Planted-fault procedure | Of ten faults, nine count and F01 is shown equivalent: F01 became unreachable once `gcell_at` stopped rounding a pin on a gcell's edge into the gcell to its left. F08 was equivalent while the ready outputs had a max-delay bound; its line was rewritten with the board interface and it is caught by `constraints.func.io_delays` again, as is F09. F01 and F06 were missed at first and caught by unit cases added then, F10 by the synthetic `balanced` check. The fault table was committed after its first runs, not before. |
| Partition sizes | On the first version the FFT had about 19,600 cells and the FEC about 20,600 (estimates of 15,000 and 18,000), so the flat chip has about 161,000 cells, not 132,000. Arrangement two has 180,963 as placed against an estimate of 144,000. Neither partition was padded or cut. |
| Chip period set by the FFT | The FFT closes at 1500 ps with its link budget and the FEC at 1000 ps, so `clk_div2` runs at 3000 ps, three times the FEC's own limit. |
| Board interface figures are assumptions | The data ports' launch and capture figures, and the board's half-rate clock in phase with `clk_div2`, are assumed (doc/test_chip.rst). Hold at the inputs holds to an insertion delay of about 840 ps plus 0.9 times the input path at SS. |
| The baseline's repair after the tree runs with its buffer cap lifted | The stock `repair_timing` stopped at its 20% cap (RSZ-0060) on the link's hold. The same step runs with `-max_buffer_percent 100`, which makes the baseline stronger, never weaker. |
| Antenna check | Not applicable: the ASAP7 technology LEF has no antenna rules. |
