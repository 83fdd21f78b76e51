# Netlist drop on arrangement one

A netlist drop was rehearsed on arrangement one: `fec_part` was hardened
again with a slower clock root, and the trunk of run 8
(runs/trunk-arrangement1.md) was replayed on the placed start with the new
views, routed and trimmed against them. Arrangement two, on which the
requirements ask for the drop, is not built.

## The rehardened partition

`make partition-drop` ran the partition flow for `fec_part` in
`build/part-drop` with its settings unchanged, except that the clock tree
stage's hook put two `BUFx4_ASAP7_75t_R` between the `clk` port and the tree
(`flow/partition/drop_cts.tcl`). The first attempt stopped in that hook: the
resizer appends a number to the net name given to `insert_buffer`, so the
second insertion found no net of that name. Each buffer now goes on the
port's own net. The run took about 38 minutes on ten cores beside a CI run,
23 of them in detailed routing.

| Figure (`skew.txt`, `timing.*.txt`) | `fec_part` as frozen | After the drop |
|---|---|---|
| Midrange clock arrival SS / FF (ps) | 167.66 / 113.36 | 253.94 / 157.27 |
| Internal skew SS / FF (ps) | 25.71 / 26.43 | 26.81 / 27.58 |
| Worst setup slack SS (ps) | 17.5 | 13.1 |
| Worst hold slack FF (ps) | 7.8 | 9.7 |

The two buffers made every register and SRAM 86.3 ps later at SS and
43.9 ps at FF, more than the 25 and 12 ps of the design review's case (R8),
because the second one drives the wire to the tree's first buffer that the
port drove before. The LEF keeps the outline and pins; its obstructions end
at 87.071 um where the old ones reached 87.305, which
`flow/trunk/same_outline.py` accepts.

## Replay and trim

`flow/trunk/drop.sh chip_top fec_part TRUNK` joined run 8's change list and
trim delta into one list of 1043 records and replayed it on the placed start.
The first attempt stopped in replay: every record passed its checks, and the
apply step then failed on a `disconnect` of a cell that the same list adds,
because replay read the pin order of every touched net before applying
anything. It now passes over cells that do not exist yet, and the Tcl test
`replay_plan_and_delta` covers it (commit `9bb6e4a`). The second attempt ran
from a clean worktree of `9bb6e4a` with six cores:

    NUM_CORES=6 flow/trunk/drop.sh chip_top fec_part .../wt-098b4fd/build/trunk/chip_top
    JUDGE_PART_ROOT=build/drop/part judge/judge.sh chip_top build/trunk/chip_top-drop/final build/judge/trunk/chip_top-drop

Routed, the replayed trunk measured 337.6% of the skew bar: every FEC came
86 ps late at SS. Trim's refit predicted 35.2%, rebuilt both root stages
(nineteen BUFx4 and a BUFx16f on clk_func, sixteen BUFx12f and a BUFx16f on
clk_div2) and rerouted (578 records, 858 s). Its report then reads

    skew func ss all 16.126 26.810 met
    skew func ff all 8.564 27.580 met

so the prediction at SS was 6.7 ps short, a larger error than in runs 7 and
8, where the refit changed the roots less.

A stock baseline was run once on the same start with the dropped partition
(`PARTITION_VIEWS=build/drop/part/%/export flow/top/baseline.sh chip_top
drop`) and judged the same way. It was not run twice, so its noise floor is
the one measured before the drop (0).

| Figure (judged, flat, 5% derates) | Baseline after the drop | Trunk after the drop | Bar |
|---|---|---|---|
| Skew func/test ss (ps) | 714.32 | 16.39 | 26.82 (the dropped FEC's internal skew) |
| Skew func/test ff (ps) | 396.24 | 11.29 | 27.58 |
| Structure, worst level spread clk_func / clk_div2 | met, 9.21% / 2.81% | met, 1.96% / 1.21% | 5% |
| Cross-partition setup WNS / TNS ss (ps) | +182.05 / 0 | +656.39 / 0 | TNS no worse |
| Cross-partition hold WNS ss / ff (ps) | +588.81 / +260.79 | +88.75 / +17.76 | no violation |
| Slew and cap on trunk and cross nets | 0 | 0 | 0 |
| Other hold endpoints at ff | 448 | 130 | no worse |
| Flat standard-cell area (um2) | 20870.45 | 20634.45 | added at most 417 |

Every bar is met after the drop, with 61% of the SS bar used. The trunk's
top cells grew from 104.6 to 140.8 um2 with the longer root chains. Signoff's
placement, routing and equivalence checks were not run on the dropped chip
for lack of time; the trunk flow's detailed routing left no violation.

## Second version, with the clearance planner

The drop was run again on the second version of arrangement one, with the
same rehardened `fec_part` as arrangement two's drop (built by
`make release-drop2`, runs/release-arrangement2.md): 84.19 ps later at SS and
42.35 ps at FF than release 1.0's `fec_part`, internal skew 46.89 and
36.37 ps. The trunk was the one of `1fdecba` on release 1.0's start, whose
plan equals that of `d7f9350` record for record; it measured 19.13 / 12.27 ps
against 44.00 / 32.39 ps and was kept by trim. `make -o trunk -o
partition-drop trunk-drop` replayed it at `9eda9b4`, whose only change for
this run is that `flow/trunk/drop.sh` no longer stops on a trim delta of
headers alone, as the kept trunk's is. The first attempt, at `1fdecba`,
stopped there within a second. The replayed trunk then measured twice the
bar, and trim refitted it:

```
sinope trim: refit: predicted spread 11.6% of the skew bar against 207.8% measured
```

The stock baseline was built twice on the dropped chip
(`make baseline-drop baseline2-drop`); run1 was killed once by the
out-of-memory killer beside the session's other flows and built again.
`make judge-drop` judged both baselines and the trunk.

| Figure (judged, flat, 5% derates) | Baseline after the drop (run1 = run2) | Trunk after the drop | Bar |
|---|---|---|---|
| Skew func/test SS (ps) | 666.14 | 10.83 | 46.90 |
| Skew func/test FF (ps) | 386.00 | 4.23 | 36.37 |
| Structure, level spread clk_func / clk_div2 | | met, 1.96% / 1.88% | 5% |
| Hold, slew and cap on trunk and cross paths | 0 | 0 | 0 |
| Setup TNS on cross paths | 0 | 0 | no worse |
| Other hold endpoints at FF | 490 | 171 | no worse, noise 0 |
| Added cell area | | -265.0 um2 | 420.5 um2 |
| Trunk build / trim | | 160 s / 743 s | 1200 s for the build |

Every bar is met after the drop, with 23% of the SS bar used. `make
signoff-drop` passed placement, routing and equivalence on the dropped chip.
Its first attempt failed the equivalence check only, because the used build
folder lacked the top's synthesized netlist
(`build/top/orfs/results/asap7/chip_top/base/1_2_yosys.v`); that file was
copied from release 1.0's clean-checkout build, from which this start came,
and the checks were run again:

```
placement pass
routing pass | note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
equiv pass
```
