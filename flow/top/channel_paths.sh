#!/usr/bin/env bash
# Channel path lengths of a placed top, with and without its obstacles
#
# Usage: flow/top/channel_paths.sh DATABASE [MINIMUM]
# Fails unless the obstacles lengthen the shortest path from each clock root
# to at least MINIMUM partition clock ports (0 by default). PATHS_ROOTS names
# the root pins of another chip than the test chip.
set -euo pipefail

odb=$1
minimum=${2:-0}
here=$(cd "$(dirname "$0")" && pwd)
[[ -s $odb ]] || { echo "channel_paths: missing $odb" >&2; exit 1; }
dump=$(mktemp)
trap 'rm -f "$dump"' EXIT

# Dump the geometry
echo "channel_paths: reading $odb"
PATHS_ODB=$odb PATHS_DUMP=$dump openroad -no_init -no_splash -exit "$here/channel_paths.tcl" >"$dump.log" 2>&1 \
  || { tail -n 5 "$dump.log" >&2; rm -f "$dump.log"; exit 1; }
rm -f "$dump.log"

# Measure the paths
python3 "$here/channel_paths.py" "$dump" --blocked "$minimum"
