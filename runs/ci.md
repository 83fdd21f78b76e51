# CI runs

`.ci/run` calls `make ci` on an empty build folder, so every run hardens the
small partitions, places the reduced chip and builds its baseline and trunk
from the committed files. The runs below were made in a fresh clone of the
repository with nothing cached.

| Commit | Time | Result | Cause of the failures |
|---|---|---|---|
| `886090c` | 6108 s | 234 passed, 2 failed | The reduced chip's test ran past its one-hour limit in the trunk build, after 2415 s of partition hardening |
| `2e7b08b` | 2574 s | 302 passed, 3 failed | Level 1 spread 5.63% on clk_func and 10.56% on clk_div2; signoff's routing check on the trimmed top |
| `9c08395` | stopped after the reduced chip (2435 s) | 2 failed by then | Level 1 spread 10.79% and 37.12%: a detour 8 gcells deep cut by the router |
| `94634a5` | 2794 s | 303 passed, 2 failed | clk_div2 level 1 spread 6.72%; the shifted partition's trim refused by the guide check |
| `3f0a3a4` | 2866 s | 317 passed, 0 failed | |
| `098b4fd` | 2407 s | 323 passed, 0 failed | |
| `9cdf80c` | 2260 s | 324 passed, 0 failed | |
| `d843912` | 2056 s | 324 passed, 0 failed | |
| `78d194d` | 1799 s | 339 passed, 2 failed | The reduced chip's routed trunk misses the SS skew bar before trim, 23.69 ps against 20.44, in both modes (`reduced.before_trim`, a listed miss) |
| `2ce2586` | 1756 s | 333 passed, 2 failed | The plan checker's problem reader did not know the new `strap` records (`reduced.plan.read`, `reduced.shifted.plan.read`); `reduced.before_trim` passed. Run beside two full-size trunk runs |
| `d746bc5` | 1641 s | 353 passed, 0 failed | |
| `1cd6764` | 2017 s | 366 passed, 0 failed | Beside arrangement two's drop and arrangement one's drop judges |
| `7e04be6` | 2127 s | 366 passed, 0 failed | Run with an empty HOME beside two full-size baselines on the dropped chips, the arrangement two release's baselines and trunk, and arrangement one's trunk and judges; the planted faults in the code took 2127 s of it |
| `24f6128` | 2998 s | 338 passed, 2 failed | The unit group and the largest synthetic plan ran past their 600 s limits at a load of up to 40; both pass alone |
| `6a01981` | 4111 s | 430 passed, 5 failed | Beside arrangement two's release run (four full-size baselines, then its trunk) at a load up to 47. `unit.root.moved_final_rebuilt` had lost its case to the bounded final wires (fixed in `4b20ff7`); the plan checker read a gcell centre on a partition edge as inside it in floating point (fixed in `2ed7224`); and the planted faults F02, F04 and F06 were missed because the clean copy's unit and Tcl checks and the faulty copies' ran past the runner's 1800 s limit under that load, so no check passed on the clean copy for them to fail. The reduced chip passed all 91 checks: 15.85 / 1.59 ps before trim and 6.84 / 3.71 ps after, against bars of 21.82 / 15.10 ps |
| `fdb449c` | 1505 s | 556 passed, 0 failed | Fresh clone with an empty HOME, beside arrangement three's release run (partitions, then both baselines and its trunk) and, for its first 15 minutes, three full-size trunk flows at a load up to 46. Four synthetic checks ran as listed misses and printed `MISS` (README known issues) |
| `400589e` | 1536 s | 597 passed, 0 failed | Fresh clone with an empty HOME, beside the hardening of `fft_part`, `fec_part` and the dropped `fec_part` for a release run (18 threads asked for on 15 cores). The same four synthetic checks printed `MISS`; the new `own_legs` check passed on all eight synthetic problems and on arrangement two's |
| `f58272e` | 1066 s | 597 passed, 0 failed | Fresh clone with an empty HOME on an otherwise idle machine, after the release runs. The same four synthetic checks printed `MISS`. The reduced chip's group took 854 s and the planted faults in the code 764 s beside it |

## Time

The first run ran every test in turn and hardened `fft_small` and
`fec_small` one after the other, on four cores each, with the LVT, RVT and
SLVT libraries of both corners loaded at the start of every flow step (about
30 s a step, 20 steps a partition). Detailed routing took 7 to 15 minutes of
each partition, most of it on the last few violations.

From `2e7b08b` on, `make ci` runs two groups side by side, the small
partitions harden together on seven cores each with the LVT libraries alone,
and the reduced chip's baseline runs beside its trunk build. Hardened side
by side on an otherwise idle machine, the two partitions took 12.3 and 14.2
minutes. The run of `2e7b08b` shared the machine with a full-size trunk
build on eight cores.

| Test | Run of `2e7b08b` | Run of `3f0a3a4` | Run of `098b4fd` |
|---|---|---|---|
| reduced chip, RTL to judged trunk and signoff | 1763 s | 2040 s | 2067 s |
| judge's negative tests | 319 s | 325 s | 335 s |
| shifted partition (extract and trim) | 345 s | 350 s | 325 s |
| constraints, divided clock, planted faults in the constraints | 147 s | about 150 s | 129 s |
| unit, synthetic and Tcl tests | 600 s | about 770 s | 933 s |
| planted faults in the code, three at a time | 834 s | 1067 s | 1240 s |

From `b2b8709` the judge's negative tests, the shifted partition and the
constraints group wait for the reduced chip and then run side by side, so
the chip's tests end about 340 s after it rather than 825 s. The run of
`098b4fd` shared the machine with a full-size trunk build, its judge and
signoff for its whole length; its partitions took 804 s and its top 302 s.

The run-time aim of twenty minutes is not met: the reduced chip alone
takes 34 minutes, and its partitions and the two routed tops are most of
it.
The run of `3f0a3a4` shared the machine with a full-size trunk build, its
judge and signoff's checks for most of its length. In it the baseline took
601 s beside the trunk build's 933 s.

## Groups side by side, from `0c4fa49`

The chain that sets CI's time is the reduced chip: its partitions, its top,
its trunk build and then whatever reads the trunk. Until `3f35212` the code
tests and the planted faults in the code ran as one group of about 35
minutes beside it, and the judge's negative tests, the shifted partition and
the constraints started only when the whole reduced test had ended.

| Change | Measured gain |
|---|---|
| Tests wait for the part of the reduced chip they read (start, baseline, trunk) | the judge's negative tests (369 s) and the constraints leave the chain; the shifted partition (363 s) still follows the trunk |
| Routed and trimmed trunk judged, and signoff's routing check, side by side | 50 + 52 + 57 s in turn became 94 s |
| Code tests, RTL tests and the planted faults as three groups | the code side ran 1688 s at most (the faults), against the reduced chip's 2806 s |
| Planted faults beside their clean copy, six at a time, two compile jobs each, at `nice 10` | the clean copy's synthetic and Tcl groups (317 and 284 s) no longer come before the faults |
| Synthetic problems side by side | 330 s in turn (i100_s9 alone 109 s) |
| Reduced top without SLVT | top steps 14 to 17 s against 21 to 27 s, the placed top 172 CPU s |
| Reduced trunk on six cores, not three | detailed routing 336 s at 605 CPU s on five shared cores |

The "before" figures come from a run of `tests/reduced/run.sh` on `7d9b170`
with the clock group fix of `72d2203`, in another build folder, and from
`make test` there, both sharing the machine with a full-size release run.
The "after" figures come from `.ci/run` on `0c4fa49` in a fresh clone with
an empty build folder, pinned to five cores (`taskset -c 10-14`) on the same
busy machine, with the committed core counts. It took 3021 s: 335 passed, 6
failed.

| Step of the reduced chip | Before (own cores, busy machine) | After (five cores, busy machine) |
|---|---|---|
| partitions, side by side | 585 s | 1137 s |
| placed top | 304 s | 459 s |
| baseline (beside the trunk) | 619 s | 865 s |
| trunk build, route, trim | 986 s | 1062 s |
| judges and signoff after the trunk | 159 s | 148 s |
| tests that read the chip, after it | about 340 s | 363 s (shifted partition, from the trunk's end) |

On an idle machine the chain is estimated from the CPU time in the ORFS
logs of this run. Single-threaded steps take their CPU time, detailed
routing its CPU time over five (the speed-up that seven threads gave on the
busy machine), and global routing over four. That gives about 540 s for the
partitions (fft_small: 1361 CPU s of detailed routing, 156 of global
routing, 212 single-threaded), 180 s for the top, 740 s for the trunk and
250 s for the shifted partition, so about 29 minutes, against about 36
minutes for the same estimate before. The twenty-minute aim is not met.
What remains is the hardening of the partitions from RTL (about 9 minutes,
most of it detailed routing) and the trunk's route and trim (about 12
minutes). The final report of the reduced baseline and trunk spends 76 of
its 101 s on the static IR analysis, which no test reads; it was measured
and kept.

The six failures are not caused by these changes. Run on `3f35212` against
the other build folder's placed start (all three threshold voltages), the
constraints check fails `io_delays` in both modes in the same way: 32 chip
inputs (`fft*_in_data[23:16]` and `[7:0]`) have no timed path, because
`fft_small` reads only the upper bits of each half word. F08 and F09 are
missed because that check, which catches them, already fails on the clean
copy. The routed trunk before trim misses the SS skew bar (24.62 ps against
20.44 ps), as it did in the other build folder's run of the same step
(23.69 ps); the trimmed trunk meets every bar (8.18 ps at SS, 3.88 ps at
FF).

```
== reduced: 77 passed, 2 failed in 2806 s
== judge_negative: 23 passed, 0 failed in 369 s
== shifted_partition: 16 passed, 0 failed in 363 s
== faults_code: 6 passed, 0 failed in 1688 s
tests: finished in 3021 s
335 passed, 6 failed
```

## Failures and fixes

The spread failures came from the planner measuring branches to the
cells' centres. The input pin of a BUFx16f lies 0.55 um left of its centre,
so on the reduced chip's 11.8 um level-1 branches a load reached from the
right was routed 0.55 um longer than planned, and the router's own access
points added up to 0.4 um at each end. From `a428fd9` the stage table gives
each candidate cell's pin centres, branches are planned pin to pin, and tree
levels are at least 32 gcells (18.2 um).

The routing check failed with Min_Area and Corner_Spacing markers on nets
that the tool never touched, while the trunk flow's routed database before
trim passed. `flow/trunk/final.tcl` wrote the final database after
`extract_parasitics`, which orders every wire again and drops the router's
min-area patches (448 `RECT` patches in the routed top, none in the final
one). Written before extraction, the same trimmed reduced top passes the
check, and so does arrangement one's.

The run of `9c08395` was stopped once the reduced chip had failed, to free
the machine for the next. Its planner had kept a 14-gcell limit on moving a
load to the level length, and one leaf was 16 gcells short; from `94634a5`
the limit is 40 gcells. The run of `94634a5` left two failures. The spread
of 6.72% came from the router skipping a planned stub back to a gcell's
centre on one branch and adding jogs on the other (runs/trunk-small.md); the
minimum level length is now 27.4 um. The shifted partition's trim was
refused because a root link was planned between the centre gcells of its
cells while the load's input pin lay in the driver's neighbouring gcell;
root and final-stage links now run between the pins' own gcells.

## Small partitions at 40% and 2000 ps, from `0188fa0`

`fft_small` and `fec_small` are now hardened at 40% utilization and a
2000 ps clock, and the reduced chip runs at 2000 ps to match
(doc/partitions.rst, CI-size settings). The full-size designs keep every
setting. `make -n partition-fft_part`, `partition-fec_part` and
`partition-drop` print the same commands as before, no input file of their
stages changed, and the synthesis stamps computed from the commands match
(`befba181...` for `fft_part`, `6f02f4ca...` for `fec_part`), so no
full-size stage runs again.

| Commit | Time | Result | Cause of the failures |
|---|---|---|---|
| `24f6128` | 2998 s | 338 passed, 2 failed | `unit` and `synthetic.i100_s9.plan` ran past the planner's own 600 s limits at a load of 34 to 40 on 15 cores. Run alone afterwards, the unit tests passed (79) and i100_s9 planned in 291 s |

The run started at a load of 21 and ended at 40, beside three other
worktrees' trims, plans and partition timing and a full-size run, so its
times are not comparable with those above. The partitions took 1357 s
against 674 s in the run of `1cd6764`, although their CPU time hardly
changed (2043 and 1615 CPU s against 1887 and 1644). Detailed routing now
ends after three iterations instead of five (544, 28, 19, 0 violations on
`fft_small` against 675, 71, 21, 1, 1, 0), but the first two iterations
route the whole design and cost the same at 40% as at 55% and 65%, about 5
to 8 CPU minutes each. Hardened alone, side by side, at a load of 23 to 35,
the two took 625 s with their floorplan and placement cached (about 800 s
from RTL), with 994 and 752 CPU s of detailed routing against 1173 and 956
before. The gain is therefore about three CPU minutes a partition, far
from routing in a few minutes.

The partitions grew to 37.8 by 55.7 um and 33.5 by 33.5 um, so the reduced
top is 19% larger. The chip met every bar (SS skew 14.13 ps before trim and
11.09 ps after, against 21.81 ps) and the compare bars, and the constraints
check passed, now with `partition_settings`, and the three planted faults in
the constraints were caught. Planted changes to the new settings in copies (the
utilization doubled, one partition's settings line or SDC line deleted, its
`clk_period` or the chip's `set period` off by one, a `chip_period` line
deleted) each fail `partition_settings`. Deleting `ASAP7_USE_VT=LVT` or
changing a core count is caught by no check, as before.

```
== reduced: 79 passed, 0 failed in 2733 s
== shifted_partition: 16 passed, 0 failed in 393 s
== faults_code: 6 passed, 0 failed in 2218 s
tests: finished in 2998 s
338 passed, 2 failed
```

| Step of the reduced chip | `1cd6764` | `24f6128` |
|---|---|---|
| partitions, side by side | 674 s | 1357 s |
| placed top | 206 s | 230 s |
| baseline (beside the trunk) | 472 s | 615 s |
| trunk build, route, trim | 802 s | 1005 s (build 215, route 380, trim 370) |
| shifted partition, after the trunk | 320 s | 393 s |

The twenty-minute aim is still not met. On the run of `1cd6764` the chain
was the partitions (11 minutes), the top (3.5), the trunk (13.5) and the
shifted partition (5.5). Trim, with its detailed reroute, runs twice in it
(293 s in the trunk and 275 s in the shifted partition's test). The planted
faults in the code took 989 s there and 2218 s here, so on a busy machine
they would set CI's time once the chain is shorter. The partitions are
hardened from RTL in every run although their inputs seldom change. The
next remedy proposed is to keep the small partitions' exports outside the
build folder, keyed by the stamps of their stages, which would take the 11
minutes of partitions off the chain whenever neither their RTL nor their
settings changed, while a change still hardens them in CI.

