# Partition hardening runs

Every figure below comes from the runs of `make partitions` and
`make partitions-small` (the stages of `flow/partition/partition.mk`), with
OpenROAD 26Q2, Yosys 0.69 and the ORFS of `/opt/orfs/flow`, each ORFS run on
4 threads and two runs side by side. Timing is from `timing.ss.txt` and
`timing.ff.txt`, fresh `sta` sessions with one corner each on the exported
netlist, SPEF and SDC. Skew is from `export/skew.txt`, written by
`tests/check_abstract.sh`.

## Period search

The full-size designs were first run through synthesis and placement alone,
and their slack read at the slow corner with the placement's parasitics and
ideal clocks.

| Design | Period (ps) | Worst slack (ps) | Worst path |
|---|---|---|---|
| fft_part | 1500 | -18.8 | `in_valid` to `in_ready` register, under a 30% input share |
| fft_part | 1500 | -4.1 | rotator output register, register to register |
| fec_part | 1000 | +21.1 | branch metric to path metric register |

The FFT set the chip period at 1500 ps, since `P_fec / 2` is about 500 ps.

## First routed run, T = 1500 ps

With both sides of the link at 30% of the chip period, the routed full-size
designs met timing at both corners:

| Design | Period (ps) | WNS SS (ps) | Worst hold FF (ps) | Skew SS / FF (ps) |
|---|---|---|---|---|
| fft_part | 1500 | +20.2 | +7.0 | 32.6 / 25.2 |
| fec_part | 1000 | +17.5 | +7.8 | 29.9 / 27.6 |

The FFT's worst path was not its logic. It ran from the `lnk_phase` input
through the common-edge detection to the enables of the 66 link output
registers, 430 ps against the 450 ps input share:

    lnk_phase -> core.link.lnk_data[3]$_DFFE_PP_/D   slack 20.23 (MET)
    register to register, worst                      slack 281.25 (MET)
    core.in_ready$_DFF_P_/Q -> in_ready (output)     slack 301.25 (MET)

Outputs used about 150 ps of their 450 ps share, and the FFT's registers
would have allowed about 1220 ps, so a second hardening with shares of 20%
for the sending side and 40% for the receiving side, and the FFT's period
and the chip period at 1250 ps, was started. It was stopped in detailed
routing, because the placed starts of both chips, the baselines and the
trunk runs had already been built on the 1500 ps views, and the views are
frozen once the tool is tuned on them. The settings in `flow/partition/`
are those of the first routed run, the exported views are its output, and
every top-level figure in runs/ comes from them.

The stopped rehardening had already finished the CI-size designs at
1250 ps and replaced their exports. They were rebuilt with the restored
settings, and their `skew.txt` and timing reports came out identical to
those of the 1500 ps runs before. Any `chip_small` run made while the
1250 ps views were in place read those views, and its stages will run again
on the restored ones. The full-size designs' databases up to
global routing were also from the stopped run, so both were rebuilt from
synthesis with the restored settings (65 minutes each). Routing gave the
same database and SDC as the first routed run, byte for byte, so the final
stage and every step after it stayed up to date, and the exported views
were not rewritten.

## Exported views

The exported views come from the first routed run for the full-size designs
and from runs with the same settings for the CI-size ones. Cells exclude
fill and taps and include the SRAMs. Area is cells and SRAMs, and
utilization is that area over the core. Timing has no violation anywhere:
WNS and TNS are 0 at both corners for all four designs, so the table gives
the worst slacks.

| | fft_part | fec_part | fft_small | fec_small |
|---|---|---|---|---|
| Period (ps) | 1500 | 1000 | 1500 | 1000 |
| Cells after synthesis | 20,333 | 21,253 | 3,214 | 2,391 |
| Cells after routing | 19,584 | 20,635 | 3,203 | 2,417 |
| SRAMs | 4 | 6 | 1 | 1 |
| Die (um) | 79.8 x 79.8 | 88.1 x 88.1 | 32.5 x 47.8 | 26.7 x 26.7 |
| Area (um2) | 3,987 | 4,850 | 797 | 412 |
| Utilization | 66% | 66% | 57% | 68% |
| Worst setup slack SS / FF (ps) | 20.2 / 226.2 | 17.5 / 380.2 | 39.6 / 242.7 | 236.0 / 382.6 |
| Worst hold slack SS / FF (ps) | 52.4 / 7.0 | 17.9 / 7.8 | 47.0 / 13.2 | 23.0 / 11.1 |
| Hold buffers, tree / global route | 216 / 35 | 362 / 11 | 71 / 3 | 45 / 0 |
| Internal skew SS / FF (ps) | 32.6 / 25.2 | 29.9 / 27.6 | 12.4 / 9.4 | 17.1 / 12.1 |
| Midrange latency SS / FF (ps) | 156.6 / 102.3 | 167.7 / 113.4 | 110.7 / 71.3 | 124.9 / 75.4 |
| Clock pins (registers and SRAMs) | 1,541 | 1,079 | 371 | 342 |
| Run time, synthesis to timing report | 64 min | 65 min | 21 min | 28 min |

Routing took 47 minutes of each full-size run, 40 of them in detailed
routing, with both runs side by side on 4 threads each. Hold at FF ends a
few ps under the 10 ps margin of the repair, because routing moves it after
the last hold repair at global route.

The flow's own IR drop analysis, with every M7 strap as a source and its
vectorless power estimate at SS, reads 7.3% worst drop on `fft_part`
(69 mW, of which 57 mW in combinational logic), 0.8% on `fec_part` (20 mW),
1.2% on `fft_small` and 1.8% on `fec_small`. The FFT's figure comes from
the default switching activity propagated through its multipliers, and
the top's share of the drop limit must allow for it.

## Abstract check

`tests/check_abstract.sh` passed on all four designs. On every design and
corner the four arcs matched the measured arrivals to the printed 0.001 ps.

The check was run on damaged copies of each export with
`make partition-bad-inputs-<design>`, and rejected every one:

    check_abstract_bad_inputs: shifted_arc, rejected: MISMATCH
    check_abstract_bad_inputs: slow_view_at_ff, rejected: MISMATCH
    check_abstract_bad_inputs: missing_arc, rejected: expected one min_clock_tree_path arc with scalar rise and fall on clk, found 0
    check_abstract_bad_inputs: short_spef, rejected: syntax error
    check_abstract_bad_inputs: empty_sdc, rejected: missing or empty input .../empty_sdc/fft_small.sdc
    check_abstract_bad_inputs: no_registers, rejected: no register or SRAM clock pins in fft_small
    check_abstract_bad_inputs: stale_spef, rejected: loaded nets have no parasitics in .../stale_spef/fft_small.spef: _3136_/Y
    check_abstract_bad_inputs: PASS, every damaged copy was rejected

The views were also written once with both corners loaded, from the first
run's `fft_small`, to see the hazard that the one-corner sessions avoid. The
fast view then gave `lnk_valid` a clock-to-output of 215 ps at the smallest
load, where the one-corner view gives 126 ps, and the check failed it:

    check_abstract: ff, min_clock_tree_path rise 63.423 ps, measured 66.561 ps, MISMATCH
    check_abstract: ff, max_clock_tree_path rise 72.178 ps, measured 75.968 ps, MISMATCH
    check_abstract: FAIL, fft_small at ff (log above)

Internal skew in `skew.txt` is the latest late arrival less the earliest
early arrival, the span of the abstract's arcs. In a one-corner session the
early and late arrivals at one pin differ by up to 12 ps on `fft_part`,
because the cell library gives each clock pin a capacitance range, so the
spread of the late arrivals alone is smaller (24.6 ps against 32.6 ps at SS
in the first run).

## Other checks

The first run's `fft_small` GDS was run through the flow's KLayout deck
(`make drc` in its work folder, 17 minutes). It gave 125 markers, every one
in a rule that stock ASAP7 blocks break (the kit's cells, the via arrays
under wide straps, and M1 and M4 spacing that the technology LEF does not
give the router). No V6 spacing marker was found, so the 0.08 um cut pitch
between the M6 and M7 straps holds.

## Failed runs and fixes

The flow was brought up on throwaway stand-ins with the partitions' ports,
and then on the real RTL. These runs failed and changed the flow:

| Run | Failure | Fix |
|---|---|---|
| Stand-ins, `fec_small` | The automatic macro placer stopped on the small cores: MPL-0006 (macro does not fit), MPL-0065 (cells do not fit), MPL-0040 (annealing found no solution) | SRAMs placed by `macros.tcl` in columns along the top edge |
| `fec_part`, period search | The SRAM band came out 114.7 um wide in an 86 um core, because two 21.6 um SRAMs overran a 42 um column | A column may run 10% past the tallest SRAM |
| `fec_part`, period search | DPL-0036 on three flip-flops left in the 5 um channels beside the SRAMs, whose rows are cut 2 um from each SRAM. `place_macro` had also moved two SRAMs 36 nm past the core's top edge onto the pin grid | 8 um channels, a two-row margin under the top edge and a check that every SRAM lies in the core |
| `fft_small` | MPL-0006 again: the macro placer checks each SRAM and its 4 um halo against the core even when every SRAM is already placed | `MACRO_PLACE_HALO = 1 1` |
| First `fec_small` check | 69 unannotated drivers: unused `lnk_data` bits, unused SRAM outputs and the tree's dummy loads, none with a load | The check requires parasitics only on nets with a load |
| `fft_small`, reset constraint | After `rst_n` became a bounded asynchronous input, floorplan and placement were not rerun, because their stages did not list the previous stage's SDC | Each stage lists the previous stage's SDC. Every design was rerun from floorplan |
| First routed run | The FFT's period was set by the link input share, not by its logic (above) | A rehardening at shares of 20% and 40%, T = 1250 ps, was started and stopped to keep the views frozen (above) |

The small designs were also run twice with early guesses of the periods
(chip period 700 ps, then FEC 1400 ps) before the period search ended.
Once, `fft_small`'s synthesis reran although none of its inputs had a newer
date; the stages from the clock tree on found their inputs unchanged, and
the cause was not found.

## Not checked

Only `fft_small`'s first GDS went through the DRC deck. LVS, equivalence
and signoff's checks were not run on the partitions, and the partitions'
own scan, clock gating and antenna repair were not used.

## Internal skew for the trunk's bar

The abstract check (`tests/check_abstract.sh`) also writes each partition's
internal skew as the chip's figures define it: the spread of the late
arrivals at the register and SRAM clock pins under 5% early and late
derates. It was run again on the frozen full views; their arcs and figures
are unchanged.

| Partition | Corner | Arcs' span (ps) | Internal skew (ps) | Judge's bar on arrangement one (ps) |
|---|---|---|---|---|
| fft_part | ss | 32.58 | 25.87 | 25.87 |
| fft_part | ff | 25.19 | 21.38 | |
| fec_part | ss | 29.94 | 25.71 | |
| fec_part | ff | 27.56 | 26.43 | 26.44 |

## Small partitions in CI

From commit `2e7b08b` the small partitions read the LVT libraries alone
and run on seven cores each, two at a time, because CI hardens them in
every run. That cut a flow step's library loading from about 30 s to 10 s,
and the two partitions took 12.3 and 14.2 minutes side by side. The full
partitions keep their settings. The small partitions' figures above predate
this change, and CI rebuilds them on each run.

## Second version

The FEC's frame logic changed (frames counted in words), so both partitions
were hardened again from RTL with the same settings in the release run of
arrangement one (runs/release-arrangement1.md, commit `1f141f5`). `fft_part`
gave the same internal skew as before (25.87 ps at SS, 21.38 ps at FF).
`fec_part` met timing at both corners, with the worst setup slack 20.7 ps at
SS and the worst hold slack 9.2 ps at FF, and its internal skew grew to
44.06 ps at SS and 32.36 ps at FF. The small partitions are hardened from the
same RTL in every CI run.

## Third version

The RTL mends of `lnk_sof` framing and of the ready outputs after a
one-edge reset, and the partition grid at half the platform's M5 and M7
pitches, changed both partitions' stage inputs. Both were hardened again
from RTL in the release run of arrangement one at `400589e`
(runs/rehardening.md), with the same settings otherwise and five threads
each, beside the dropped `fec_part` and a CI run:

| Partition | Cells after synthesis (flip-flops, SRAMs) | Outline (um) | Worst setup SS / FF (ps) | Worst hold SS / FF (ps) | Internal skew SS / FF (ps) | Static IR drop VDD / VSS |
|---|---|---|---|---|---|---|
| `fft_part` | 20,394 (1,539, 4) | 79.897 square | 14.9 / 223.7 | 23.7 / 8.2 | 22.71 / 18.93 | 22.40 / 21.80 mV |
| `fec_part` | 21,940 (1,073, 6) | 88.721 square | 1.8 / 380.3 | 40.1 / 9.1 | 39.17 / 28.24 | 2.88 / 2.40 mV |
| `fec_part`, netlist drop | the same | 88.721 square | 11.4 / 379.2 | 36.6 / 9.4 | 38.73 / 28.10 | 2.88 / 2.40 mV |

WNS and TNS are 0 at both corners on all three. The hardening took 2523 s
(`fft_part`), 2649 s (`fec_part`) and 2308 s (the drop) side by side. The
FEC grew from 88.435 um to 88.721 um, which moved `u_fft1` of arrangement
three up by 0.288 um to keep its narrow channel at 4.872 um. Its LEF now
obstructs the whole outline on every layer. Its obstructions had followed
the placed rows, 87.809 um high on the drop against 87.683 um on the start,
which the drop's check of the same outline refused.
The static IR drop is discussed in runs/ir-drop.md.
