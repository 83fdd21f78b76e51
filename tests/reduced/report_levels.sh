#!/usr/bin/env bash
# Report's shared levels against the judge's audit
# usage: report_levels.sh NAME REPORT AUDIT
set -uo pipefail
name=$1 report=$2 audit=$3

# Takes the level, structure, spread and final records, with lengths to
# thousandths and spreads to hundredths, as the report prints them
records() {
  awk '
    function number(text, decimals) {
      return text ~ /^-?[0-9]+(\.[0-9]+)?$/ ? sprintf("%." decimals "f", text) : text
    }
    $1 == "level" { $6 = number($6, 3); $7 = number($7, 3); $8 = number($8, 2); print }
    $1 == "spread" { $3 = number($3, 2); print }
    $1 == "structure" { print }
    $1 == "final" { $4 = number($4, 3); print }
  ' "$1" | sort
}

for file in "$report" "$audit"; do
  if [[ ! -s $file ]]; then
    echo "FAIL $name: no $file"
    exit 1
  fi
done
ours=$(records "$report")
judged=$(records "$audit")
if [[ -z $judged ]]; then
  echo "FAIL $name: no level records in $audit"
  exit 1
fi
if [[ $ours == "$judged" ]]; then
  echo "PASS $name: $(grep -c . <<<"$ours") level, structure, spread and final records as judged"
else
  echo "FAIL $name: the report's levels differ from the judge's"
  diff <(echo "$ours") <(echo "$judged") | head -20 | sed 's/^/  /'
  exit 1
fi
