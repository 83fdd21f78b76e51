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
passed, 6 failed, see Known issues and runs/ci.md). Most of the time goes
to hardening the two small partitions and routing the reduced chip.

Full-size runs, outside CI:

    make partitions   # the FFT and FEC partitions, hardened, with abstracts
    make arrangement1 # arrangement one placed, and its baseline twice
    make judge-baseline
    make trunk        # the tool on arrangement one, routed and extracted
    make judge-trunk
    make signoff-trunk

`build/` holds every result. Each stage reruns only when the content of its
inputs changes.

## Status

Figures below come from commit `098b4fd` of the tool (the commits after it
change only documents and records), run from a clean worktree on the frozen partition views and placed start of arrangement one
(runs/trunk-arrangement1.md, run 8), judged in fresh sta processes with the
flat netlists and per-instance SPEFs, 5% derates, one mode and corner per
process. The baseline is OpenROAD's `clock_tree_synthesis` with its stock
repair on the same start (runs/arrangement1.md, runs/baseline.md).

| Bar (arrangement one) | Baseline run1 | sinope | State |
|---|---|---|---|
| Cross-partition skew, SS, func and test | 663.55 ps | 11.17 ps (bar 25.87) | met |
| Cross-partition skew, FF, func and test | 386.62 ps | 9.50 ps (bar 26.44) | met |
| Same cell and level count on every path to the last shared level | met | met | met |
| Routed level length spread within 5% | 9.21% | 1.96% on clk_func, 1.21% on clk_div2 | met |
| Hold, slew and capacitance on trunk and cross-partition paths | 0 | 0 | met |
| Setup TNS on cross-partition paths no worse than baseline | 0 ps | 0 ps | met |
| Other violations no worse than the noise of a rerun | 750 hold at FF | 131 hold at FF | met (baseline run1 and run2 agree exactly, so the noise floor is 0) |
| Added cell area within 2% of the flat standard-cell area (about 410 um2) | 344 um2 | 88 um2 | met |
| Trunk build within twenty minutes | | 236 s (trim 790 s, with one reroute) | met |
| Placement, routing and equivalence by signoff on the routed top | pass | pass (antenna has no rules on this kit) | met |

The skew bar is the widest internal skew of any partition instance, as the
judge measures it flat. The partitions' own abstract check gives the same
figures to 0.01 ps (25.87 ps for the FFT at SS, 26.43 ps for the FEC at FF),
and the tool now takes its bar from them.

On the reduced chip, CI's run of commit `098b4fd` meets every bar: skew
10.25 ps at SS (bar 18.48) and 6.68 ps at FF (bar 13.99) where the stock tree
gives 379.44 and 199.55 ps, level spreads of 0.44% and 3.43%, nothing worse
than the baseline, and signoff's routing check passes (runs/ci.md,
runs/trunk-small.md).

After a netlist drop in which `fec_part` came back 86 ps later at SS and
44 ps at FF, the trunk of run 8 replayed on the placed start and trim refitted
it to 16.39 ps at SS (bar 26.82) and 11.29 ps at FF (bar 27.58), with every
other bar met against a baseline run on the dropped partition
(runs/drop-arrangement1.md, commit `9bb6e4a`). Signoff's checks were not run
on that chip.

What is built: both partitions with their smoke testbenches, abstracts per
corner and the abstract check; the link test with each reset alone; the
reduced chip and arrangement one, placed, with the stock baseline; the
planner, the Tcl layer and the trunk flow through trim; the judge, the
structure audit and the signoff scripts; unit, synthetic and Tcl tests; CI
and the planted-fault runner; the netlist drop flow (`make partition-drop`,
`make trunk-drop`). Arrangement two is not built.

## Known issues

Each item is open, with its reason.

| Item | Reason |
|---|---|
| CI takes about 29 minutes on an idle machine (estimated) against the twenty-minute aim | The reduced chip is the longest chain: hardening its two partitions from RTL takes about 9 minutes side by side, mostly detailed routing, the placed top 3 minutes, the trunk's build, route and trim about 12 minutes, and the shifted partition's test 4 minutes after it (runs/ci.md). |
| The constraints check fails `io_delays` on the reduced chip, so F08 and F09 are missed | 32 chip inputs (`fft*_in_data[23:16]` and `[7:0]`) have no timed path, because `fft_small` reads only the upper bits of each half word. F08 and F09 are caught only by that check, which fails on the clean copy too. Seen on `3f35212` and `0c4fa49` alike. |
| The reduced chip's routed trunk misses the SS skew bar before trim | 24.62 ps against 20.44 ps in CI's run of `0c4fa49` (23.69 ps on `3f35212`). Trim brings it to 8.18 ps. |
| Detours can still be cut by the router | A branch more than 40 gcells short of its level, or one whose load finds no free gcell at the level length, keeps a detour, and the detailed router cut a detour 8 gcells deep on the reduced chip (design review R15). On both test chips every such branch is now sited instead. Root and final-stage detours are cut too; trim measures them and refits. |
| Router access points and levels with several drivers | The router skips the planned stubs that run back to a gcell's centre and adds jogs at pins, up to 0.6 um a branch on the reduced chip. Levels are at least 27.4 um long, so two branches of one driver (both test chips) stay within the bar, but branches of different drivers can differ by more (R14). |
| The slew window can widen without charge to the skew | Up to four widenings take the window to 25 ps, about 13 ps of a partition's own delay that no port's distance counts (R16). The judged skew is the check. |
| Root stages are chains of 9 to 18 buffers | The divided clock reaches its buffer's output about 240 ps after the mux at SS (an x1 divider flop drives 52 um of wire on arrangement one), and clk_func's root must add as much. Every instance's latency is near 870 ps at SS on arrangement one (940 ps before R20's fix). RVT candidates widen the cone but leave the chains as long (runs/trunk-arrangement1.md). |
| The plan before trim rests on the divided clock's root arrival from placed wires | Extract times the divider's nets from the platform's placement estimate, 37.6 ps late at SS and 16.6 ps at FF on arrangement one, so the routed trunk measured 169% of the skew bar before trim (runs 7 and 8). Trim's refit, whose predictions agree with the measured ports within 1 ps since the stage table's wires are characterized alone (R20), brought it to 43%. A trunk that trim could not refit would miss the bar. |
| Trim reroutes root links that it need not | Trim guides again every branch routed more than 2% off its planned length, among them root links of under 1 um between neighbouring cells that the router takes straight. They are rerouted the same way. With the refit applied, trim took 12 to 13 minutes on arrangement one. |
| Planted-fault procedure | Of ten faults, eight are caught and two are shown equivalent (F01 and F08). F01 became unreachable once `gcell_at` stopped rounding a pin on a gcell's edge into the gcell to its left, and is marked equivalent; F10, drawn in its place, was missed at first and is caught by the synthetic `balanced` check added since. F01 and F06 were missed at first and caught by unit cases added then. The fault table was committed after its first runs, not before. |
| Partition sizes | The FFT has about 19,600 cells and the FEC about 20,600 (estimates of 15,000 and 18,000), so the flat chip has 161,000 cells, not 132,000. Neither was padded or cut. |
| Chip period set by the FFT | The FFT closes at 1500 ps with its link budget and the FEC at 1000 ps, so `clk_div2` runs at 3000 ps, three times the FEC's own limit. A rehardening at 1250 ps was stopped to keep the views frozen. |
| FFT frames and FEC frames differ in length | `fft_part` sends 32-word frames and `fec_part` expects 128 (`fft_small` 4 and `fec_small` 16), and the FEC drops a frame that a new start of frame interrupts, so on the chips every FEC frame is cut short. The link itself passes its test, and timing is unaffected, but the chain decodes nothing. The partitions' views are frozen, so the fix (frames counted in words, not marked by the FFT) waits for a rehardening. |
| Chip data ports are timed against a virtual board clock with `set_max_delay -ignore_clock_latency` and no hold check | The stock tree and the trunk put the FEC registers hundreds of ps apart, so ordinary port delays would move with the trunk. This departs from signoff's rule that a clocked port keeps its hold check. |
| The baseline's repair after the tree runs with its buffer cap lifted | The stock `repair_timing` stopped at its 20% cap (RSZ-0060) on the link's hold. The same step runs with `-max_buffer_percent 100`, which makes the baseline stronger, never weaker. |
| `make trunk` from this build folder would place arrangement one again | The placed start's stage stamp no longer matches its inputs, so `make top` reruns, although the start's SHA-256 (`44110cd9...`) is the recorded one. `make top` from a fresh clone of `3f0a3a4` (with the frozen partition views) gave a start whose DEF, Verilog and SDC equal the frozen ones exactly; only the `.odb` bytes differ (`f05761cf...`). The full-size runs here call `flow/trunk/run.sh` on the frozen start. |
| Antenna check | Not applicable: the ASAP7 technology LEF has no antenna rules. |
| Arrangement two | Not started. The netlist drop was rehearsed on arrangement one only, with one baseline run after the drop and no signoff checks. |
