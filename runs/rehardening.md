# Rehardening and relayout for the mended RTL

The FFT's `lnk_sof` now marks only the first word of each codeblock, the
FEC drops a frame that a `lnk_sof` cuts short, and both partitions' ready
outputs are computed with the state that `rst` leaves. The partition grid's
M5 and M7 pitches were halved to meet the partition's share of the static
IR drop (runs/ir-drop.md), and the FEC SDC's clock comment was corrected.
Each of these changes the partitions' stage inputs, so both partitions, the
dropped `fec_part` and every arrangement were built again from RTL, once,
by the release targets.

## Attempts that stopped

| Run | Where it stopped | Cause | Fix |
|---|---|---|---|
| `make release-drop1`, `release-drop2` and `release-arrangement3` at `afed37c` | Drop 1: the drop's `same_outline` check | The rehardened `fec_part` is 88.721 um square against 88.435 before, but its LEF obstruction kept the placed core's height, 87.809 um on the drop against 87.683 um, so the two LEFs differed inside the same outline | `flow/partition/full_obstruction.py` widens every layer's obstruction to the whole outline, so the LEF no longer follows the core's rows (`8a1eaea`) |
| the same | Arrangement three's start | The taller `fec_part` left 4.584 um between `u_fec1` and `u_fft1`, under `TOP_MIN_CHANNEL` (4.8 um) | `u_fft1` moved up 0.288 um to y 121.623, which keeps the narrow channel at 4.872 um (`8a1eaea`) |
| the same | Arrangement two's trunk, guide | Two legs of `sinope_clk_func_l1_0_b3_rep2_net`, the only branch of its net, were laid in neighbouring gcells (392,151 and 392,152), which the guide rule refuses | The planner lays such a piece's detours again between the same gcells, away from its own pins, and the plan checker's `own_legs` check covers it (`400589e`, design review R68) |
| `make release-drop1`, `release-arrangement3` at `8a1eaea` | After the baselines and trunks were routed | The tops' IR checks then ran inside the builds and stopped the runs at 2.27% against the top's 1% share | The tops' checks became targets of their own, which the release runs call and record without stopping (`400589e`) |
| `make release-drop1` and `release-arrangement3` at `400589e` | In the baselines | The machine was restarted, and its build folder was lost | Run again from an empty build folder (below) |

## Release runs

All three ran at `400589e` in one clone, `/var/cache` holding its build
folder, which began empty. `make release-drop1` hardened the partitions;
the other two found them up to date by their stamps. The machine was shared:
a fresh-clone CI ran beside the partitions, and the runs overlapped as the
table's clock times show. Each run's `build/release/*/times.txt` holds the
figures quoted in the README.

| Stage (s) | `release-drop1`, 19:49 to 21:58 | `release-arrangement3`, 20:56 to 22:06 | `release-drop2`, 22:06 to 23:09 |
|---|---|---|---|
| Planner | 36 | 1 | 0 |
| Partitions, side by side | `fft_part` 2523, `fec_part` 2649, dropped `fec_part` 2308 | 2 (up to date) | 3 (up to date) |
| Placed start | 234 | 280 | 0 (placed in 233 by the first run) |
| Baselines and trunk, side by side | baselines 1032 to 1047, trunk 1500 | baselines 1506 and 1518, trunk 1902 | baselines 829 and 850 (the dropped chip's 1325 and 1329 and the trunk 1738 in the first run) |
| Judge of the baselines | 425 | 889 | 348 |
| Judges before and after trim (and the drop's trunk) | 312, 313 (990) | 177, 178 | 171, 174 (1178) |
| Signoff of the trunk | 134, pass | 243, pass | 152, pass |
| Tops' IR checks | 698, missed | 678, missed | 423, missed |
| Dropped chip: judge of the baselines, of the trunk, signoff, IR | 568, 151, 137 pass, 172 missed | | 297, 144, 139 pass, 210 missed |

The partitions gave the same figures as their first hardening at this RTL
and grid in the stopped runs, to the printed digit:

    fft_part  ss  min 141.56  max 170.17  midrange 155.86  internal 22.71
    fft_part  ff  min  90.14  max 111.90  midrange 101.02  internal 18.93
    fec_part  ss  min 134.22  max 174.54  midrange 154.38  internal 39.17
    fec_part  ff  min  87.74  max 116.95  midrange 102.35  internal 28.24
    drop      ss  midrange 238.14  internal 38.73;  ff  midrange 144.50  internal 28.10

Arrangements one and two and both drops meet every bar but the tops' IR
share. Arrangement two's skew after trim is 4.51 ps at SS and 2.46 ps at FF
(18.80 and 13.23 ps before trim), and 4.83 and 3.38 ps after its drop.
Arrangement one's skew after trim, 3.62 ps at SS and 2.90 ps at FF, is 9%
and 10% of the bars (earlier layout, release 1.0: 12.94 and 6.83 ps). The
bars fell from 44.02 to 39.03 ps at SS because the FEC's internal skew fell
from 44.06 to 39.17 ps.

Arrangement three misses three bars besides the IR share. clk_func's level 9
spreads 10.35%: the router cut the detours of `sinope_clk_func_l2_0`'s two
pieces from 79.41 and 79.40 um to 72.12 and 75.95 um. Two cross-partition
pins miss the slew limit at SS (the baseline misses one), on lane 0's
unbuffered link nets from `u_fec0` to `u_fft0`:

    u_fft0/hold711/A     320.00  378.99  -58.99 (VIOLATED)    lnk0_phase 36.0 fF, baseline 28.3 fF
    u_fft0/input36/A     320.00  352.35  -32.35 (VIOLATED)    lnk0_ready 34.1 fF, baseline 24.9 fF

and 11 other pins miss it against the baseline's 7, the chip's data input
buffers and one wire repeater. The earlier layout (`2f423d4`) had no
cross-partition slew, 18 other slews against 15 and a spread of 10.88%.

## What failed in these runs

The first `make release-drop2` started at 21:27, when arrangement three's
baselines had finished, while arrangement three's trunk, arrangement one's
drop trunk and judges were still running. Its four baselines and trunk took
the machine past its 48 GB, and the kernel killed `baseline-grid` and
`baseline2-grid` in detailed routing (signal 9, 7.9 GB each). Its dropped
chip's baselines and its trunk finished, and the second run found them up
to date.

`make -k ir-baseline` stopped at the first baseline's miss and never checked
the second, because both runs were lines of one target. Each final folder
now has a target of its own (`1e9888d`), and the missing checks were run by
hand with `flow/top/ir.sh` on the same databases (runs/ir-drop.md).

## Not run

The release runs of `400589e` were not repeated on an idle machine, and no
run compared these layouts with the earlier ones beyond the figures above.
