# Arrangement two and its netlist drop from a clean checkout

`make release-drop2` (`flow/release.sh chip_grid drop`) builds arrangement two
and its netlist drop from RTL on an empty build folder: both partitions and
the rehardened `fec_part`, the placed start, the stock baseline twice on the
start and twice on the dropped chip, the trunk, its replay and trim on the
dropped chip, the judge of each, and signoff's placement, routing and
equivalence checks. It ran on a fresh clone in `/var/cache/sinope-rel2` on 15
cores, beside the other runs of the session. It took three invocations in
the same build folder, and some stages were run by hand with the same make
targets; the table says which. Every stage's result is kept by content, so a
later invocation reran only the stages whose inputs had changed.

## Invocations

| Start (UTC) | Commit | What happened |
|---|---|---|
| 05:24 | `df69eb2` | Partitions and start built. Both drop baselines then made `partition-drop` as a prerequisite with its default core count; the release had hardened it with 5 cores, so both started hardening it again side by side, and one failed on the other's log file. Stopped; `2bf7ead` runs it with the count its dependents use. The build folder was emptied. |
| 06:33 | `2bf7ead`, moved to `1fdecba` at 07:21 and to `d7f9350` at 08:08 | Partitions, start and three baselines built. The clone was moved on while the partitions hardened, so every later stage ran at the later commit; the commits change the planner, the guide and documents only. `baseline_run1` was killed by the kernel's out-of-memory killer after 1003 s (its detailed router at 7.6 GB, with a dozen flows on the machine) and built again by `make baseline-grid` (1674 s). The trunk of `1fdecba` was stopped by hand once its cause was known (runs/arrangement2.md) and built again at `d7f9350` by `make trunk-grid TRUNK_CORES=4`, the release's own stage command. |
| 09:06 | `d7f9350` | Every stage up to the judges was up to date. `judge-baseline-grid` and `judge-trunk-grid` passed. `judge-routed-grid` stopped (below). The drop's trunk stopped at guide on a joined change list, fixed in `1aec7d8`. |
| 09:21 | `1aec7d8`, by hand | `make -o trunk-grid -o partition-drop trunk-drop-grid TRUNK_CORES=4`, then the drop's judges and signoff. `trunk-grid` was held, because `1aec7d8` changes guide only for lists that remove a net, which a first build never writes. |

| Stage | Time (s) |
|---|---|
| Planner | 36 |
| `fft_part`, `fec_part` and the dropped `fec_part`, side by side | 3666, 3684, 3023 |
| Placed start | 360 |
| Baselines on the start (run1 again alone, run2), drop baselines (run1, run2) | 1674, 2693, 2663, 2716 |
| Trunk build, from the placed start to the guide check | 295 |
| Trim | 1123 |
| Judge of both baselines | 544 |
| Judge of the trimmed trunk | 262 |

The partitions came out as release 1.0's: the baseline's judged figures equal
those of runs/arrangement2.md in every record.

## Baselines

| Figure | On the start, run1 = run2 | On the dropped chip, run1 = run2 |
|---|---|---|
| Cross-partition skew SS / FF, func and test (ps) | 762.76 / 486.46 | 790.23 / 470.06 |
| Skew bar SS / FF (ps) | 43.82 / 32.21 | 46.89 / 36.37 |
| Level spread of the port level, clk_func / clk_div2 | 186.28% / 204.28% | 186.28% / 204.28% |
| Other violations | 1010 hold at FF | 747 hold at FF |
| Noise between the runs | 0 in every count | 0 in every count |

## Trunk

| Bar | Before trim | After trim | Bar value |
|---|---|---|---|
| Skew SS, func and test (ps) | 27.23 | 10.25 | 44.04, met |
| Skew FF, func and test (ps) | 16.63 | 4.67 | 32.46, met |
| Same cells and levels to the last shared level | | 4 levels on each clock | met |
| Level spread clk_func / clk_div2 | | 3.15% / 0.06% | 5%, met |
| Hold, slew, cap on trunk and cross paths | | 0 | met |
| Setup TNS on cross paths | | 0 | met |
| Other violations | | 232 hold at FF against 1010 | met, noise 0 |
| Added cell area | | -208.4 um2 | 466.8 um2, met |
| Trunk build / trim | 295 s | 1123 s | 1200 s for the build, met |

```
level clk_func 4 BUFx4_ASAP7_75t_L 6 25.372 26.172 3.15
level clk_div2 4 BUFx16f_ASAP7_75t_L 3 113.54 113.612 0.06
bar spread clk_func 3.15 5 met
```

The judge of the routed trunk before trim stopped in its two FF scenarios:

```
judge error: hold violations found (208) disagree with sta's count
```

A separate sta session on the same views gave 207 for sta's count and no
violating endpoint within 0.5 ps of zero, so the difference is not a
rounding. The endpoint that sta leaves out was not identified. The skew
records that the scenarios wrote before that check give the before-trim
skews in the table; no other before-trim figure was judged. Trim measured the
routed trunk at 51.4% of the bar and refitted it to a predicted 3.1%. It
guided two first repeater pieces of clk_func again, which the router had cut
from 98 um to 84.8 and 94.2 um (R15); they stay in the tool's report at
15.8%, and the judge counts them with the final stage.

`judge/signoff.sh chip_grid trunk build/trunk/chip_grid/final placement
routing equiv` passed all three checks:

```
check placement pass
check routing pass | note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
check equiv pass
```

![chip_grid routed trunk after trim](trunk-arrangement2.png)

The picture shows the routed trunk after trim in red over the partitions in
grey (`flow/trunk/picture.tcl` and `picture.py` on the final database with
`plan.trimmed`). The root routes leave the clock group at the left end of
H1, and the six FFT branches fan out from H1 through V1 and V2.

## Netlist drop

The rehardened `fec_part` keeps its outline and pins and arrives later at
every register and SRAM:

| Figure (`skew.txt`) | `fec_part` | After the drop |
|---|---|---|
| Midrange clock arrival SS / FF (ps) | 155.91 / 104.34 | 240.10 / 146.69 |
| Internal skew SS / FF (ps) | 44.06 / 32.36 | 46.89 / 36.37 |

`flow/trunk/drop.sh chip_grid fec_part` joined the trunk's plan and trim
delta into 853 records and replayed them on the start with the new views.
The first attempt, at `d7f9350`, stopped at guide, because the joined list
guides `sinope_clk_div2_root_link1`, which the delta removes:

```
sinope error: .../chip_grid-drop/work/changes:309: remove_guides sinope_clk_div2_root_link1: net sinope_clk_div2_root_link1 does not exist
```

From `1aec7d8` guide drops a joined list's guides of a net that a later
record removes. Routed, the replayed trunk measured 151.8% of the bar, and
trim refitted it to a predicted 8.3%. Build 135 s, trim 1026 s.

| Bar | Baseline on the dropped chip (run1 = run2) | Trunk after the drop | Bar value |
|---|---|---|---|
| Skew SS, func and test (ps) | 790.23 | 7.67 | 46.89, met |
| Skew FF, func and test (ps) | 470.06 | 2.93 | 36.37, met |
| Same cells and levels to the last shared level | | 7 levels on clk_func, 5 on clk_div2 | met |
| Level spread clk_func / clk_div2 | 186.28% / 204.28% | 3.15% / 0.06% | 5%, met |
| Hold, slew, cap on trunk and cross paths | 0 | 0 | met |
| Setup TNS on cross paths | 0 | 0 | met |
| Other violations | 747 hold at FF | 178 hold at FF | met, noise 0 |
| Added cell area | | -211.8 um2 | 467.1 um2, met |

`make signoff-drop-grid` passed placement, routing and equivalence on the
dropped chip, with the rehardened partition's views:

```
check placement pass
check routing pass | note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
check equiv pass
```

## Not run

The release script's closing steps (the figures file and the pictures) did
not run in any invocation, because each stopped earlier; the picture above
was drawn by hand with the script's own commands. `judge-routed-grid` has no
passing run (above). Antenna and DRC checks were not run: the kit's LEF has
no antenna rules, and the routing check covers the router's rules.
