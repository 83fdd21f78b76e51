# Stage stamps and ODB bytes

Every stage hashes its inputs by content (`scripts/stage`), and many inputs
are ODB files: each partition step's database, the placed start read by the
baselines and the trunk, and the routed trunk read by the judge. A start
placed again from the same inputs with a different ODB would therefore
rebuild the baselines and the trunk for nothing.

## Runs

The reduced chip's start (`flow/top/start.sh chip_small`, on the small
partitions of the main build folder) was placed four times, and each
database was written to DEF in a process of its own.

| Run | Checkout | Cores | start.odb SHA-256 | DEF SHA-256 |
|---|---|---|---|---|
| 1 | `/var/cache/sinope-odbtest/src` | 3 | `71407374...` | `5e02cea9...` |
| 2 | same | 3 | `71407374...` | `5e02cea9...` |
| 3 | same | 5 | `71407374...` | `5e02cea9...` |
| 4 | `/var/cache/sinope-odbtest2/src` | 3 | `cb420354...` | `5e02cea9...` |

Reading an ODB and writing it again, twice in one process and once in
another, gave the same bytes as the original.

## Finding

In one checkout the start is byte-identical from run to run, whatever the
core count, so a start placed again without a change of content does not
rebuild what follows it. Databases from two checkouts at different paths
differ. The only difference is one string, the absolute path of the top's
RTL file (`/var/cache/sinope-odbtest/src/rtl/top/chip_small.v`), which
synthesis keeps as a source attribute; one character more shifts every
later byte.

A stage that reruns in a checkout at another path therefore rebuilds its
dependents, even where its DEF is unchanged. This matters only when a build
folder is reused by a checkout at a new path and a start or partition
stage reruns in it. A fresh clone starts from an empty build folder, and a
reused one at the same path is not affected. The paths were not stripped
from the databases, and this stays in the known issues.
