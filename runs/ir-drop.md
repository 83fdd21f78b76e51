# Static IR drop of the partitions and the tops

The specification's section "Static IR drop" holds the drop on each supply
net to 5% of the 0.63 V slow-corner supply and gives the partition 4%
(25.2 mV, from its M7 supply pins) and the top 1% (6.3 mV, from its M8
supply pins). The partition check is the stage `partition-<design>-ir`
(`flow/partition/ir.tcl`), the top's check `flow/top/ir.sh` behind the
`ir-*` targets. Both run OpenROAD's static analysis on the routed database
with its SPEF, at SS alone, with the default vectorless activity.

## The partition grid

The first check ran on `fft_part` as hardened for the second release, with
the platform's grid pitches (M5 every 5.4 um, M7 every 10.8 um), routed at
the RTL of `e775ccf`:

    power 63.3000 mW
    share 4 % 25.20 mV
    drop VDD 39.80 mV 6.32 % missed
    drop VSS 36.30 mV 5.76 % missed
    verdict missed

That is the check failing on real data. Two denser grids were then tried on
the placed `fft_part` with the flow's analysis:

| Grid | Worst drop, placed `fft_part` | M5 / M7 tracks taken |
|---|---|---|
| Platform's (M5 0.12 um every 5.4 um, M7 every 10.8 um) | 39.3 mV VDD, 36.1 mV VSS (6.2%) | 9% / 14% |
| M5 0.12 um every 2.7 um, M7 every 5.4 um | 16.5 mV VDD, 17.5 mV VSS (2.8%) | 18% / 27% |
| M5 0.216 um every 2.7 um, M7 every 5.4 um | 16.2 mV VDD, 15.9 mV VSS (2.6%), in a run of its own where the platform's grid read 44.7 mV | 25% / 27% |

The second was taken. The third gains little, and an M5 strap of that width
was not run through the DRC deck. The M7 straps, which are the partition's
supply pins, keep their width.

## The routed partitions at the new grid

The partitions hardened with the halved grid and the mended RTL, in the
release runs at `400589e` (runs/rehardening.md), all meet their share:

| Partition | Power at SS | Worst drop VDD | Worst drop VSS | Share |
|---|---|---|---|---|
| `fft_part` | 64.54 mW | 22.40 mV (3.56%) | 21.80 mV (3.46%) | 25.20 mV (4%) |
| `fec_part` | 20.19 mW | 2.88 mV (0.46%) | 2.40 mV (0.38%) | 25.20 mV (4%) |
| `fec_part`, netlist drop | 20.19 mW | 2.88 mV (0.46%) | 2.40 mV (0.38%) | 25.20 mV (4%) |

## The flow's own report reads higher

ORFS's final report runs the same analysis in a session with both corners
loaded, and reads 28.0 mV (4.44%) on VDD and 27.1 mV (4.30%) on VSS of the
routed `fft_part`. The power it draws is higher. `report_power -corner ss`
on the routed `fft_part` gives 68.99 mW with the FF Liberty read for the
second corner and 64.54 mW with the SS Liberty read for both, the same as
the one-corner check, so the second corner's libraries change the slow
corner's power sum. The check runs a one-corner session for that reason,
and the final report's figure is not the one judged.

## The tops

The tops' checks ran in the release runs at `400589e` on every routed top.
The checks of the second baseline run and of the dropped chip's baselines,
which the release target of that commit stopped before (each final folder
now has a target of its own), were run afterwards with `flow/top/ir.sh` on
the same databases.

| Top | Power drawn | Trunk VDD / VSS | Baseline run1 | Baseline run2 | Share |
|---|---|---|---|---|---|
| Arrangement one | 339 mW | 14.30 / 13.40 mV | 14.30 / 13.40 mV | 14.30 / 13.40 mV | 6.30 mV (1%) |
| Arrangement one, drop | 339 mW | 14.30 / 13.40 mV | 14.30 / 13.40 mV | 14.30 / 13.40 mV | 6.30 mV |
| Arrangement two | 448 mW | 14.60 / 13.40 mV | 14.60 / 13.40 mV | 14.60 / 13.40 mV | 6.30 mV |
| Arrangement two, drop | 448 mW | 14.60 / 13.40 mV | 14.60 / 13.40 mV | 14.60 / 13.40 mV | 6.30 mV |
| Arrangement three | 404 mW | 14.40 / 13.30 mV | 14.40 / 13.30 mV | 14.40 / 13.30 mV | 6.30 mV |

Every top misses its share, with either tree, by a little over twice. The
top's own cells draw 0.06 to 0.18 mW of the 339 to 404 mW, so the drop
is the partitions' current. To find where it lies, the check was run again on
arrangement one's trunk with one layer's resistance set to zero at a time
(`set_layer_rc` after the check's own layer values):

| Layer made ideal | VDD | VSS |
|---|---|---|
| none | 14.30 mV | 13.40 mV |
| M8 | 14.30 mV | 13.40 mV |
| V7 | 13.70 mV | 12.80 mV |
| M7 | 2.34 mV | 0.20 mV |

M8 changes nothing, because its straps are the top's supply pins and every
node on a pin is a source. Nearly all of the drop lies on M7, which at the
top is the partitions' supply pins: OpenROAD's analysis, as its source
reads, ties each instance's current to a node at the centre of each of its
M7 pin shapes, so a whole partition's current enters its straps at their
middles and flows along them to the M8 crossings. The partition's own check
takes the same straps as ideal sources. The figure therefore charges the
top with M7 paths that carry the partition's current from a point, where
the partition's cells draw it along the whole strap. No analysis that
spreads the current along the straps, and no denser M8 grid, was run, and
the miss stays in the README's known issues.

## Not checked

The partition check treats the M7 pins as ideal sources and the top check
draws each partition's current at those pins, so the M7 strap between two
M8 crossings is counted in the top's figure only as far as the analysis
places the partition's current on it. The sign-off tool's own drop check
runs on a simulated workload and was not run. No dynamic drop was analyzed.
