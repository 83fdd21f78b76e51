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
three arrangements at full size, the stock-flow baseline and the judge.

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
A fresh clone of `f58272e` took 1066 s on an idle machine with an empty
HOME and build folder, 597 passed and none failed (runs/ci.md); one of
`400589e` took 1536 s beside the hardening of the full-size partitions.
Four synthetic checks ran as listed misses (known issues). Most of the time
goes to hardening the two small partitions and routing the reduced chip,
with the planted faults in the code beside them.

Full-size runs, outside CI:

    make release-arrangement1   # everything below, from an empty build folder

It hardens both partitions from RTL, places arrangement one, builds and
judges the stock baseline twice, builds, routes, trims and judges the trunk
(before and after trim) against it, runs signoff's placement, routing and
equivalence checks and the static IR drop checks, and draws the placement,
in about 1 hour 50 minutes on 15 cores. `build/release/chip_top/times.txt` gives the commit, each stage's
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
folder. `make release-drop1` took 2 h 9 min on a loaded 15-core machine
(runs/rehardening.md). Run nothing else beside them, because four baselines
at once need about 30 GB, and four baselines beside three trunk flows ran
the machine's 48 GB out.

## Status

The figures below come from three release runs of the tool and flow of
`400589e`, each one invocation of its make target in one clone whose build
folder began empty (runs/rehardening.md). `make release-drop1` ran from
19:49 to 21:58 UTC and hardened both partitions and the dropped `fec_part`
from RTL. `make release-arrangement3` ran from 20:56 to 22:06 and
`make release-drop2` from 22:06 to 23:09, and both took those partitions
from their stage stamps. A first run of `make release-drop2`, started at
21:27 beside the other two, stopped when the kernel killed two of its
baselines for memory, and its second run reused the stages that had
finished. The later commits change the documents, the records and the
targets of the tops' IR checks, not the flow or the planner. Every bar is
judged in fresh sta processes on the routed and extracted flat chip, with 5%
derates, at SS and FF and in both modes. Test mode reads the same skews as
the functional mode to 0.01 ps. The figures of earlier releases are in
runs/release-arrangement1.md, runs/release-drop1.md, runs/release-drop2.md
and runs/release-arrangement3.md.

| Bar, sinope (baseline) | Arrangement one | Its netlist drop | Arrangement two | Its netlist drop | Arrangement three |
|---|---|---|---|---|---|
| Cross-partition skew at SS, ps | 3.62 (599.28), bar 39.03 | 6.90 (646.69), bar 38.73 | 4.51 (709.07), bar 39.13 | 4.83 (733.56), bar 38.73 | 3.16 (888.71), bar 39.13 |
| Cross-partition skew at FF, ps | 2.90 (363.35), bar 28.27 | 5.04 (370.14), bar 28.11 | 2.46 (442.62), bar 28.29 | 3.38 (424.81), bar 28.11 | 2.59 (572.98), bar 28.30 |
| Skew before trim, SS / FF, ps | 8.98 / 6.84 | | 18.80 / 13.23 | | 3.17 / 2.90 |
| Same cells and levels to the last shared level, clk_func / clk_div2 | 9 / 4 levels, met | 18 / 15, met | 5 / 4, met (baseline's clk_func missed) | 8 / 5, met (baseline's clk_func missed) | 8 / 6, met (baseline's clk_func missed) |
| Routed level spread within 5%, clk_func / clk_div2 | 1.96% / 1.35% | 1.96% / 1.35% | 2.57% / 0.32% | 2.59% / 0.39% | 10.35% / 2.89%, missed |
| Hold, slew and capacitance on trunk and cross-partition paths | 0 (0) | 0 (0) | 0 (0) | 0 (0) | 2 slew at SS (1 slew at SS, 22 hold at FF), missed |
| Setup TNS on cross-partition paths, ps | 0 (0) | 0 (0) | 0 (0) | 0 (0) | 0 (-12729.29) |
| Other violations against the baseline, whose rerun noise is 0 | 166 hold at FF (627) | 140 (447) | 197 hold at FF (941) | 180 (621) | 11 slew at SS (7), missed; 188 hold at FF (820) |
| Added cell area against the baseline, um2 (bar) | -273.7 (423.4) | -271.9 (423.6) | -185.4 (469.2) | -182.6 (469.4) | -244.5 (473.0) |
| Trunk build and trim, s | 548 and 331 | 182 and 164 | 404 and 383 | 111 and 396 | 507 and 281 |
| Signoff's placement, routing and equivalence checks | pass | pass | pass | pass | pass |
| Top's static IR drop on VDD / VSS, mV (share 6.30) | 14.30 / 13.40 (14.30 / 13.40), missed | 14.30 / 13.40 (14.30 / 13.40), missed | 14.60 / 13.40 (14.60 / 13.40), missed | 14.60 / 13.40 (14.60 / 13.40), missed | 14.40 / 13.30 (14.40 / 13.30), missed |

The baseline's two runs gave the same figures on every chip. A netlist drop
replays the trunk's change list and trim delta and trims again, so it has
no judge before trim. The build times are those of a loaded machine: the
runs shared it with each other and, for the partitions, with a CI run.

| Partition | Worst setup slack SS / FF, ps | Worst hold slack SS / FF, ps | Internal skew SS / FF, ps | Static IR drop VDD / VSS (share 25.2 mV) |
|---|---|---|---|---|
| `fft_part` | 14.9 / 223.7 | 23.7 / 8.2 | 22.71 / 18.93 | 22.40 / 21.80 mV, met |
| `fec_part` | 1.8 / 380.3 | 40.1 / 9.1 | 39.17 / 28.24 | 2.88 / 2.40 mV, met |
| `fec_part` after the drop | 11.4 / 379.2 | 36.6 / 9.4 | 38.73 / 28.10 | 2.88 / 2.40 mV, met |

Every bar is met on arrangements one and two and both drops, except the
tops' share of the static IR drop. Arrangement three misses the level
spread of clk_func, two cross-partition slews at SS and its other slew
count, and the tops' IR share. Each miss is in the known issues with its
cause.

What is built: both partitions with their smoke testbenches, abstracts per
corner, the abstract check and the partition IR check; the link test with
each reset alone and one-edge resets, the FFT to FEC chain test that
decodes whole codeblocks after a reset of either side alone; the reduced
chip, the three arrangements with their stock baselines, and the netlist
drop on arrangements one and two with its baselines built on the dropped
chip; the planner, the Tcl layer and the trunk flow through trim; the
judge, the structure audit, the signoff scripts and the tops' IR checks;
unit, synthetic and Tcl tests; CI and the planted-fault runner; one release
target for each arrangement and each drop.

## Known issues

Each item is open, with its reason.

| Item | Reason |
|---|---|
| The tops' share of the static IR drop | Every top misses its 1% share (6.30 mV at 0.63 V) with the trunk and with the stock baseline alike: 14.30 mV (2.27%) on VDD and 13.40 mV (2.13%) on VSS on arrangement one and its drop, 14.40 mV and 13.30 mV on arrangement three, 14.60 mV and 13.40 mV on arrangement two (release runs of `400589e`). The reduced chip meets it. Nearly all of it lies on M7: with M7's resistance set to zero the same analysis of arrangement one's trunk reads 2.34 mV and 0.20 mV, and with M8's or V7's it reads 14.30 and 13.70 mV on VDD (runs/ir-drop.md). OpenROAD's analysis draws a partition instance's current at the centre of each of its M7 supply pins, so the current of the whole partition runs along the M7 straps to the nearest M8 crossing, while the partition's own check takes those straps as ideal sources. A denser M8 grid over the partitions, or an analysis that spreads each partition's current along its straps, was not run. The partitions meet their 4% share (runs/ir-drop.md). |
| CI time depends on the machine's load | A fresh clone of `f58272e` took 1066 s on an idle machine, within the twenty-minute aim, but one of `400589e` took 1536 s beside a partition hardening, and earlier ones up to 4111 s (`6a01981`, at a load of 47), runs/ci.md. The reduced chip's group took 854 s of the idle run: its two partitions side by side, mostly detailed routing, the placed top, the trunk's build, route and trim, and the shifted partition's test after it. Keeping the small partitions' exports outside the build folder, keyed by their stages' stamps, would take about 11 minutes off that chain; it is not built. |
| Trim's own timing and the judge disagree by a few ps | On the reduced chip trim timed the routed chip at 58.11% of the SS bar where the judge reads 70% (14.24 of 20.44 ps), and the rerouted one at 59.26% where the judge reads about 53%, so trim's choice (R27) kept the routed chip, which the judge finds worse. Both meet every bar. Trim times the partitions through their abstracts, the judge through their netlists and SPEF, and the port slew is not charged (R16). |
| Tests that still lack a failing case | R40's halving from the clean excess and R49 to R51 have no test that fails on the code before the fix. The case of `unit.root.moved_final_rebuilt` (R43) is a port three gcells from its leaf in a closed channel, where the pin margin refuses every detour; it passes only while the fit's cap on port wires ignores that margin, and about half the arc settings near it let the second build recover fully, so a later change to the cap can leave it without a moved port again. |
| Arrangement three's level spread | clk_func's level of the first pieces below its two level-2 drivers spreads 10.35% after trim and 12.26% before (5% bar) in the release run of `400589e`. The plan gave `sinope_clk_func_l2_0`'s two pieces 79.41 and 79.40 um, and the router cut their detours to 72.12 and 75.95 um, against 78.39 to 79.59 um below the other driver. On the earlier layout (`2f423d4`) the same level spread 10.88% from a cut detour hook whose foot held a repeater's input pin (R65). Two fixes were run then: the fold check in the first two passes of the cut shift (the level stayed at 10.88%), and the check in every pass, whose plan failed guide with a 105-gcell shortcut and was taken back. Trim's reguide lays the same geometry and the router cuts it again. A third attempt, holding detours against the router's cuts, is not built. |
| Arrangement three's other slew violations | 11 pins miss the 320 ps slew limit at SS against 7 in the baseline, whose two runs are identical (noise 0), in the release run of `400589e`. They are the input buffers of the chip's data ports and one wire repeater (`wire322`, -61.58 ps), whose nets cross channels that the trunk uses. The trunk does not touch them, and no fix was made. |
| Arrangement three's cross-partition slews | Two cross-partition pins miss the 320 ps slew limit at SS with the trunk: `u_fft0`'s input buffers of `lnk_phase` (-58.99 ps) and `lnk_ready` (-32.35 ps). The baseline misses the first (-21.30 ps), with 22 cross-partition holds at FF besides. Both are lane 0's link nets from `u_fec0` to `u_fft0`, unbuffered at the top, which the trunk's routing leaves at 36.0 and 34.1 fF against 28.3 and 24.9 fF in the baseline. Neither the stock repair nor the tool sees the limit, because the partitions' abstracts give their input pins no `max_transition`. Writing that limit into the abstracts, or buffering link nets at the top, would change the partitions' views and the start; neither was done, so the cross-partition bar is missed on this arrangement. |
| Planner cases still open (listed misses) | The synthetic check `repeater_pins` finds repeater pins beside another leg of their own branch on `i100_s9`, `i64_s17` and `i36_s5` (42, 23 and 5 of 316, 168 and 68 repeaters), and `pseudo_sinks` finds 2 of 28 pseudo-sinks sharing a sibling's way on `i100_s9`. They run in CI as listed misses (doc/testing.rst). Guide refuses such a plan when the pin gcell touches the other leg, as it did on arrangement three's second and fourth runs. The repair of a piece's legs beside its own pins (R68) and the `own_legs` check cover only a piece that is its net's only branch and not a final stage; a net of several branches keeps the case of `repeater_pins`. |
| A sited root route longer than the fit scores | In a review case with two keep-outs the sited root route came out 472 steps over the shortest path, past the 256 steps that the fit scores, and was built with a warning and a predicted spread of 0.84 ps (R63). No test covers it. |
| The judge reads a chip without a trunk's structure as met | With no trunk level, every path has the same zero levels, so the structure bar reads met; the spread bar fails such a chip (runs/arrangement3.md, first run). |
| Cut reroutes ignore the run map | A repeater level's cut reroutes and its lengthening by two gcells lay their pieces without the run map, so those pieces can still run beside straps and other trunk wires. |
| Detours can still be cut by the router | A branch more than 40 gcells short of its level, or one whose load finds no free gcell at the level length, keeps a detour, and the detailed router cut a detour 8 gcells deep on the reduced chip (design review R15). Root, final-stage and repeater-piece detours are cut too: on arrangement two two of the six first repeater pieces of clk_func, each 98 um with a long detour, routed 84.9 and 94.2 um. Trim measures them and refits, and both the judge and the report count those pieces with the final stage; the report lists that level apart as a final level of 15.78% with the two cut pieces (R62). |
| Router access points (R14) | Planning to the router's access points is not built. Two first repeaters of one net are held 4 gcells apart. The audit now splits each shared level by driver: arrangements one and two have no shared level with two drivers, and on arrangement three's only such level the drivers' mean lengths lie 2.72 um (3.54%) apart, under the 5% bar but with the cut hook of R65 beside it. A level of 27.4 um with two drivers could still differ by up to 1.6 um (5.8%) from access points alone. |
| The slew window is not charged to the skew | The window can widen to 25 ps (R16). On the release run the ports' slews spanned 13.4 ps at SS and 3.5 ps at FF, and the FEC copies' latencies follow their port slew by 0.38 and 0.23 ps per ps; slew, the arcs' midrange and the derate together leave at most 1.6 ps at SS and 2.8 ps at FF that the plan does not see, 4% and 9% of the bars (runs/release-arrangement1.md). No fix was made for that bound. |
| Trim time | Build and trim together took 879 s on arrangement one, 788 s on arrangement three and 346 s on arrangement one's drop in the release runs of `400589e`, with other release stages on the machine, within the twenty-minute aim. Trim is about two fifths of it. Nearly all of trim is the detailed router's first two rounds, whose tile setup covers every tile that the touched nets cross and costs about a round of the stock route of the whole chip (runs/trim-time.md). Driving the router round by round was tried and left out, because it rests on a development flag. |
| Root chains | Shorter since the clock-generation group sits at the clock ports: 6 cells on clk_func and 4 on clk_div2 on arrangement one, against 12 and 9 before. The functional clock's root still matches the divider's clock-to-output and buffer, about 130 ps at SS on the reduced chip. |
| The SRAM views have one corner | The fakeram Liberty is typical only, so flat timing inside the partitions at FF reads the SRAMs' clock-to-output and hold at typical values with the corner derate alone. The 274 other hold violations at FF with the trunk (720 with the stock tree) lie there. |
| ODB bytes follow the checkout path | Synthesis keeps the top RTL's absolute path in the placed start, so a start placed again in a checkout at another path differs in bytes and rebuilds the stages that read it, though its DEF is the same (runs/odb-bytes.md). In one checkout the start is byte-identical from run to run. |
| Full-size partition settings outside CI | The small partitions now take their utilization and clock from their own settings, so a changed figure in the full-size `floorplan.mk` utilization or in the period lines of `fft.sdc` and `fec.sdc` reaches only the full-size runs. |
| Planted-fault procedure | Of ten faults, nine count and F01 is shown equivalent: F01 became unreachable once `gcell_at` stopped rounding a pin on a gcell's edge into the gcell to its left. F08 was equivalent while the ready outputs had a max-delay bound; its line was rewritten with the board interface and it is caught by `constraints.func.io_delays` again, as is F09. F01 and F06 were missed at first and caught by unit cases added then, F10 by the synthetic `balanced` check. The fault table was committed after its first runs, not before. |
| Partition sizes | The hardened FFT has 19,587 cells and the FEC 21,304, without fill and tap cells (estimates of 15,000 and 18,000), so arrangement one has 163,789 cells as placed with the top's 225, not 132,000, and arrangement two 181,917 against an estimate of 144,000 (release runs of `400589e`). Neither partition was padded or cut. |
| Chip period set by the FFT | The FFT closes at 1500 ps with its link budget and the FEC at 1000 ps, so `clk_div2` runs at 3000 ps, three times the FEC's own limit. |
| Board interface figures are assumptions | The data ports' launch and capture figures, and the board's half-rate clock in phase with `clk_div2`, are assumed (doc/test_chip.rst). Hold at the inputs holds to an insertion delay of about 840 ps plus 0.9 times the input path at SS. |
| The baseline's repair after the tree runs with its buffer cap lifted | The stock `repair_timing` stopped at its 20% cap (RSZ-0060) on the link's hold. The same step runs with `-max_buffer_percent 100`, which makes the baseline stronger, never weaker. |
| Antenna check | Not applicable: the ASAP7 technology LEF has no antenna rules. |
