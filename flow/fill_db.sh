#!/bin/bash
# metal fill on Metal1 to Metal5, computed on a stream of the database with its seal ring, as the final GDS
# will be; Metal3 to Metal5 is drawn into the database as wires of its own ground net, so that every
# extraction from it (the ECO's and sign-off's) holds its capacitance, and Metal1 and Metal2 go to a file
# beside the database (fill_db.py gives the reason)
set -euo pipefail
in_odb=$1
out_odb=$2
work=$3
plan=$4
tech_file=$5
gds_files=$6
flow=$(dirname "$(readlink -f "$0")")

mkdir -p "$work"
# the streaming technology finds its LEFs from the results folder, so the DEF is written there
def=$(dirname "$in_odb")/$(basename "$out_odb" .odb).unfilled.def
openroad -python -no_splash -exit "$flow/fill_db.py" --odb "$in_odb" --def-out "$def" > "$work/strip.log" 2>&1 \
  || { cat "$work/strip.log"; exit 1; }

# the stream's exit code counts the SRAM LEFs' own bit-cell abstracts, which have no layout and no instance,
# so the stream is judged by its output and by any other error in its log
klayout -zz -rd design_name="$DESIGN_NAME" -rd in_def="$def" -rd in_files="$gds_files" \
  -rd seal_file="" -rd out_file="$work/unfilled.gds" -rd tech_file="$tech_file" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" > "$work/stream.log" 2>&1 || true
if [ ! -s "$work/unfilled.gds" ] || grep "ERROR" "$work/stream.log" | grep -qv "LEF Cell 'RM_IHPSG13_1P_BITKIT_[^']*' has no matching GDS/OAS cell"; then
  tail -30 "$work/stream.log"
  exit 1
fi
rm -f "$def"

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
read -r _ _ width height < <(sed -n 's/^set ::floorplan(die) {\(.*\)}$/\1/p' "$plan")
if [ -z "${height:-}" ]; then
  echo "fill_db: no die size in $plan" >&2
  exit 1
fi
klayout -n sg13g2 -zz -r "$KLAYOUT_PATH/tech/scripts/sealring.py" -rd width="$width" -rd height="$height" \
  -rd input="$work/unfilled.gds" -rd output="$work/sealed.gds" > "$work/sealring.log" 2>&1

klayout -n sg13g2 -zz -r "$flow/metal_fill.py" -rd input="$work/sealed.gds" -rd output="$work/filled.gds" \
  2>&1 | tee "$work/metal_fill.log"
klayout -zz -r "$flow/fill_rects.py" -rd input="$work/filled.gds" -rd output="$work/fill.rects" \
  2>&1 | tee "$work/fill_rects.log"
rm -f "$work/unfilled.gds" "$work/sealed.gds" "$work/filled.gds"

openroad -python -no_splash -exit "$flow/fill_db.py" --odb "$in_odb" --rects "$work/fill.rects" --out "$out_odb" \
  --lower "${out_odb%.odb}.fill_lower.rects" 2>&1 | tee "$work/draw.log"
grep -q "^fill_db: Metal5 " "$work/draw.log"
