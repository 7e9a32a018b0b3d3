#!/usr/bin/env bash
# usage: tools/map_cone.sh CONE.v OUT.v CELL...
# SPARE_LIB_FILES names the Liberty files of the cells; every other cell in
# them is barred, so the cone maps onto the spares' masters alone
set -euo pipefail
cone=$1
out=$2
shift 2
allowed=" $* "

options=()
for library in $SPARE_LIB_FILES; do
  options+=(--lib "$library")
done
for cell in $(zcat -f $SPARE_LIB_FILES | sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\}[[:space:]]*).*/\1/p' | sort -u); do
  [[ $allowed == *" $cell "* ]] || options+=(--dont-use "$cell")
done

if ! gatesyn --top eco_cone "${options[@]}" --goal area --effort max -o "$out" "$cone" > "${out%.v}.log" 2>&1; then
  tail -20 "${out%.v}.log"
  echo "map_cone: FAIL ($cone)"
  exit 1
fi
echo "map_cone: $(grep -c '_ASAP7_' "$out") cells ($out)"
