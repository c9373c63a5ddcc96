#!/bin/bash
# Bad netlist for same_netlist.sh: the good one with one cell instance renamed
# Usage: tests/cases/netlist/renamed_cell.sh GOOD BAD
set -eu
awk 'done == 0 && /^  [A-Za-z0-9_]+_ASAP7_75t_[LRS]+ / { sub(/ [^ ]+ \($/, " renamed_cell ("); done = 1 } { print }' "$1" > "$2"
cmp -s "$1" "$2" && { echo "renamed_cell.sh: no cell line found in $1"; exit 1; }
exit 0
