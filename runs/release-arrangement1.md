# Release run of arrangement one

`make release-arrangement1` ran once on a fresh clone of commit `1f141f5`
with an empty build folder, on the 15-core machine shared with other runs
(`build/release/chip_top/times.txt`). It hardened both partitions of the
second version of the test chip from RTL, placed arrangement one, built the
stock baseline twice and the trunk side by side, judged them, ran signoff's
placement, routing and equivalence checks and drew runs/trunk-arrangement1.png.
Every step ran once, and nothing was tuned on this version of the chip
before this run: it is also the first run of the tool on it. Its sources and
settings are those of `1f141f5`.

| Stage | Time (s) |
|---|---|
| Planner build | 36 |
| `fft_part` and `fec_part`, side by side on 7 threads each | 3423 |
| Placed start | 386 |
| Baseline run1, run2 and the trunk flow, side by side | 1652 |
| Judge of both baseline runs and their noise | 588 |
| Judges of the trunk before and after trim, side by side | 194 |
| Signoff placement, routing and equivalence | 168 |
| Whole run, 20:46 to 22:34 UTC | 6449 |

In the trunk flow, the trunk build (extract 80, plan 145, replay 3, stock
repair 38, global route 49, guide 3) took 318 s, detailed routing and the
final stages 1177 s, and trim 50 s.

## Second version of the test chip

| | First version (runs 7 and 8) | Second version |
|---|---|---|
| FEC frames | cut short by every FFT sof, nothing decoded | counted in words, whole frames decoded (`tests/run_chain_test.sh`) |
| Data ports | `set_max_delay -ignore_clock_latency`, no hold | board interface, min and max delays, hold checked, latency counted |
| Clock mux, divider and its buffer | where the placer left them, divider 52 um from its buffer | side by side in row `ROW_458`, x 4.27 to 7.88 um, beside the clock ports |

The partitions came out of the same flow settings. `fft_part`'s RTL did not
change and its views are the same as before. `fec_part`'s frame logic changed,
and its internal skew grew, which widens the skew bar.

| Partition | Std cells with fill | WNS SS / FF | Worst hold SS / FF (ps) | Internal skew SS / FF (ps) |
|---|---|---|---|---|
| `fft_part` | 22,871 | met / met | 52.4 / 7.0 | 25.87 / 21.38 |
| `fec_part` | 21,666 | met / met | 42.5 / 9.2 | 44.06 / 32.36 |

The placed start has 8 partitions and 9,779 standard-cell instances
(296.1 um2, taps and fill included).

## Baseline

Both stock runs judged the same to the last digit, so the noise floor is
zero.

| Figure, run1 = run2 | SS | FF |
|---|---|---|
| Cross-partition skew, func and test | 617.95 ps (bar 43.76) | 378.50 ps (bar 32.15) |
| Worst port setup / hold slack (func) | 114.63 / 441.75 ps | 250.68 / 256.35 ps |
| Other hold violations | 0 | 720 |
| Level spread | clk_func 2.03%, clk_div2 9.96% | |
| Top's own cell area | 368.79 um2 | |

## Trunk

Trim measured the routed trunk at 25.7% of the skew bar and predicted 44.1%
for a refit, so it kept the trunk as routed and changed nothing:

    sinope-plan: refit: predicted spread 44.1% of the skew bar against 25.7% measured,
      short of the 10.0% a refit must gain, so the trunk is kept as built

The judge therefore gives the same figures before and after trim. Trim's
measure put every port 16.8 to 26.9 ps later than planned at SS and 12.4 to
17.7 ps at FF. The common part moves no skew; the 10 ps between ports at SS
is what the 25.7% holds, and like the reduced chip's miss before trim it
follows the routed trunk wires' capacitance, about 1.14 times the stage
table's (design review R25).

| Bar | Before trim | After trim | Bar | State |
|---|---|---|---|---|
| Skew SS, func and test | 12.94 ps | 12.94 ps | 44.02 ps | met |
| Skew FF, func and test | 6.83 ps | 6.83 ps | 32.39 ps | met |
| Structure | 7 levels on clk_func, 5 on clk_div2 | | same cells at every level | met |
| Level spread | clk_func 2.16%, clk_div2 1.10% | | 5% | met |
| Hold, slew, capacitance on trunk and cross paths | 0 | | 0 | met |
| Setup TNS on cross paths | 0 ps | | baseline 0 ps | met |
| Other violations | 274 hold at FF | | baseline 720, noise 0 | met |
| Added cell area | -279.1 um2 (top's cells 89.68 against 368.79) | | 420.3 um2 | met |
| Signoff placement, routing, equivalence | pass, pass, pass | | | met |

Signoff's routing check noted that nets with a non-default rule were held to
the LEF's spacing, not to that rule's.

The port paths meet in every scenario. With the trunk the worst port setup
slack is 288.5 ps at SS and 293.1 ps at FF, and the worst port hold slack
297.1 and 382.0 ps (func), against 114.6 / 441.8 and 250.7 / 256.4 ps with
the stock tree.

The other hold violations at FF, 274 with the trunk and 720 with the stock
tree, lie inside the partitions. The SRAMs have one typical Liberty view, so
flat timing at FF reads their clock-to-output and hold at typical values
with the corner derate alone.

## Insertion delay and root chains

The report's `insertion` and `root_chain` lines, the latter written again
from this run's plan with the report of `e23305c`, which counts a root chain
from the plan's level-0 nodes (the report of `1f141f5` gave every chain as
one cell):

| | First version, run 8 after trim | Second version |
|---|---|---|
| Instance latency at SS | about 814 ps (`u_fft0`: 654.5 at the port and 159.9 inside) | 622.6 on clk_func, 632.2 on clk_div2 |
| Instance latency at FF | about 468 ps (`u_fec3`: 354.3 and 113.9) | 367.4 and 370.1 |
| Root chain, clk_func | 12 cells | 6 cells |
| Root chain, clk_div2 | 9 cells | 4 cells |
| Divided clock's root at `u_clkdiv_buf/Y`, SS | 255.2 ps measured | 152.8 ps as extract times it bare |

## Slew window

Ports were planned within a slew span of 11.0 ps at SS and 0.9 ps at FF and
measured at 13.4 and 3.5 ps. Against the judge, the instance latencies of the
four FEC copies follow their port slew by 0.38 ps per ps at SS and 0.23 ps
per ps at FF; the FFT copies, whose slews lie within 0.5 ps, show 0.2. The
judged latency less the tool's differs by 40.4 to 42.0 ps between the eight
instances at SS and 20.5 to 23.3 ps at FF (the derate makes up the common
part), so slew, the arcs' midrange and the derate together leave at most
1.6 ps at SS and 2.8 ps at FF that the plan does not see, 4% and 9% of the
bars.

## Not done or not checked

The netlist drop was not run again on the second version. The antenna check
does not apply on this kit. The picture shows the placement with the trunk
nets; the routed wires were not drawn.
