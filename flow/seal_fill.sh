#!/bin/bash
# seal ring, Activ and GatPoly fill and top metal fill on the streamed GDS; Metal3 to Metal5 fill comes from
# the database and Metal1 and Metal2 fill from the file beside it, both drawn on the routed database
# (fill_db.sh)
set -euo pipefail
merged=$1
final=$2
work=$3
plan=$4
lower=$5

mkdir -p "$work"
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
scripts=$KLAYOUT_PATH/tech/scripts

read -r _ _ width height < <(sed -n 's/^set ::floorplan(die) {\(.*\)}$/\1/p' "$plan")
if [ -z "${height:-}" ]; then
  echo "seal_fill: no die size in $plan" >&2
  exit 1
fi

klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd width="$width" -rd height="$height" \
  -rd input="$merged" -rd output="$work/sealed.gds" >"$work/sealring.log" 2>&1

# the kit's Activ and GatPoly step takes far too long on a die of this size, so both are filled here,
# ahead of the metal fill, whose cells would otherwise count as placed cells
klayout -n sg13g2 -zz -r "$(dirname "$0")/activ_fill.py" \
  -rd input="$work/sealed.gds" -rd output="$work/activ_fill.gds" 2>&1 | tee "$work/activ_fill.log"

klayout -zz -r "$(dirname "$0")/lower_fill.py" -rd input="$work/activ_fill.gds" -rd rects="$lower" \
  -rd output="$work/lower_fill.gds" 2>&1 | tee "$work/lower_fill.log"

# the kit fills only the top metals
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$final" -rd no_activ -rd no_metal \
  "$work/lower_fill.gds" >"$work/filler.log" 2>&1
