#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 RESULTS OUT" >&2
  exit 2
fi

design=mcrx_chip
threads=2
root=$(cd "$(dirname "$0")/.." && pwd)
results=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
start=$SECONDS

fail() {
  echo "views: $*" >&2
  exit 1
}

for file in 6_final.odb 6_final.gds; do
  [ -s "$results/$file" ] || fail "$results/$file is missing"
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# no view of an earlier run may survive a failed step
rm -rf "$out/logs"
rm -f "$out/$design".* "$out/README.md"
mkdir -p "$out/logs"

# final layout
cp "$results/6_final.gds" "$out/$design.gds"

# corners and modes as sign-off reads them
python3 - "$root/signoff/$design.toml" > "$work/setup.txt" <<'EOF'
import os, sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for corner in config["corner"]:
    libs = [os.path.expandvars(lib) for lib in corner.get("extra_lib", [])]
    print("corner", corner["name"], corner["role"], *libs)
for mode in config["mode"]:
    print("mode", mode["name"], *mode["sdc"])
EOF

# cell and SRAM libraries and extraction rules of the flow
(cd "$root" && make --no-print-directory -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$work" print-SLOW_LIB_FILES print-TYP_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES) > "$work/flow.txt"
flow_variable() {
  sed -n "s/^$1: //p" "$work/flow.txt"
}
rcx_rules=$(flow_variable RCX_RULES)
[ -f "$rcx_rules" ] || fail "no extraction rules in the flow's configuration"

# constraints of each mode, in the order that sign-off reads them
main_sdc=""
while read -r kind name files; do
  if [ "$kind" != mode ]; then
    continue
  fi
  sdc=()
  for file in $files; do
    [ -f "$root/$file" ] || fail "mode $name: $file is missing"
    sdc+=("$root/$file")
  done
  cat "${sdc[@]}" > "$out/$design.$name.sdc"
  if [ -z "$main_sdc" ]; then
    main_sdc="${sdc[*]}"
  fi
done < "$work/setup.txt"
[ -n "$main_sdc" ] || fail "no [[mode]] in signoff/$design.toml"

# abstract, netlists and parasitics
VIEWS_STEP=layout VIEWS_DESIGN=$design VIEWS_RESULTS=$results VIEWS_OUT=$out VIEWS_RCX_RULES=$rcx_rules \
  openroad -no_splash -no_init -threads $threads -exit "$root/scripts/views.tcl" 2>&1 \
  | tee "$out/logs/layout.log" || fail "layout views failed, see $out/logs/layout.log"

# timing models, one corner a session, since with several corners loaded the fast model takes slow delays
corners=()
while read -r kind name role extra; do
  if [ "$kind" != corner ]; then
    continue
  fi
  # the extraction has one rule set, so the slow and fast corners take its capacitance 12% up and down,
  # the corners that the sign-off timing reads, by the SPEF's capacitance unit
  case $role in
    slow) flow_libs=$(flow_variable SLOW_LIB_FILES); scale=1.12 ;;
    typical) flow_libs=$(flow_variable TYP_LIB_FILES); scale=1 ;;
    fast) flow_libs=$(flow_variable FAST_LIB_FILES); scale=0.88 ;;
    *) fail "corner $name has an unknown role $role" ;;
  esac
  grep -q '^\*C_UNIT 1 PF$' "$out/$design.nom.spef" || fail "$design.nom.spef has no capacitance unit of 1 PF"
  sed "0,/^\*C_UNIT 1 PF$/s//*C_UNIT $scale PF/" "$out/$design.nom.spef" > "$out/$design.$name.spef"

  # sign-off's I/O library stands in for the platform's copy of the same name
  libs=()
  for lib in $flow_libs; do
    keep=1
    for other in $extra; do
      if [ "$(basename "$lib")" = "$(basename "$other")" ]; then
        keep=0
      fi
    done
    if [ $keep = 1 ]; then
      libs+=("$lib")
    fi
  done
  for lib in "${libs[@]}" $extra; do
    [ -f "$lib" ] || fail "corner $name: $lib is missing"
  done
  echo "views: $name reads ${libs[*]} $extra"

  VIEWS_STEP=model VIEWS_DESIGN=$design VIEWS_RESULTS=$results VIEWS_OUT=$out VIEWS_WORK=$work \
    VIEWS_CORNER=$name VIEWS_LIBS="${libs[*]} $extra" VIEWS_SDC="$main_sdc" VIEWS_SPEF="$out/$design.$name.spef" \
    openroad -no_splash -no_init -threads $threads -exit "$root/scripts/views.tcl" 2>&1 \
    | tee "$out/logs/model_$name.log" || fail "timing model at $name failed, see $out/logs/model_$name.log"
  python3 "$root/scripts/views_lib.py" "$out/$design.$name.lib" "$work/$name.paths" \
    || fail "setup and hold at $name could not be set"
  corners+=("$name")
done < "$work/setup.txt"
[ ${#corners[@]} -gt 0 ] || fail "no [[corner]] in signoff/$design.toml"

VIEWS_STEP=check VIEWS_DESIGN=$design VIEWS_RESULTS=$results VIEWS_OUT=$out VIEWS_CORNERS="${corners[*]}" \
  openroad -no_splash -no_init -threads $threads -exit "$root/scripts/views.tcl" 2>&1 \
  | tee "$out/logs/check.log" || fail "timing models do not read back, see $out/logs/check.log"

cat > "$out/README.md" <<EOF
# Views of $design

These views were written from the final layout in $results by scripts/views.sh.

| file | corner or mode | contents |
| --- | --- | --- |
| $design.gds | | final layout with seal ring and fill |
| $design.lef | | abstract of the die: size, a pin on each bond pad, obstructions including the keep-out |
| $design.v | | final netlist without fill, antenna diodes, I/O fillers, corner cells and bond pads |
| $design.physical.v | | final netlist with every placed cell |
| $design.nom.spef | | parasitics extracted with the platform's rules |
$(for corner in "${corners[@]}"; do
  echo "| $design.$corner.spef | $corner | the nominal parasitics at that corner's capacitance |"
  echo "| $design.$corner.lib | $corner | timing model in the functional mode, clocks propagated, with that corner's parasitics |"
done)
$(grep '^mode ' "$work/setup.txt" | while read -r kind name files; do
  echo "| $design.$name.sdc | $name | $(echo $files | sed 's/ / followed by /g') |"
done)

The platform has extraction rules for one corner only, so the slow and fast SPEF are the nominal extraction with its capacitance 1.12 and 0.88 times, as the sign-off timing reads them; resistance is nominal at every corner.
The timing models leave out the constraints' set_driving_cell, because write_timing_model would add the driver's delay to every arc.
Every arc starts at the pin with an ideal edge, so the board's driver has to be set again where a model is read.
Setup and hold values come from the derated paths of the model's own session, and an asynchronous input's setup counts from the clock's edge at its pin, as set_max_delay -ignore_clock_latency times it.
Each delay arc has one table, the late arrival, so the early clock to output of a model is the late one derated.
write_timing_model gives an inout port no arcs, so brb_data is timed as an input, as its pads are in the functional mode, and keeps the direction inout.
The abstract and the netlists keep it inout.
The supply ports appear in the models as inputs without arcs.
The forwarded clock out_clk is timed from clk, like out_data and out_valid, because a clock generated on the port itself would be related to that port.
EOF

for file in gds lef v physical.v nom.spef; do
  [ -s "$out/$design.$file" ] || fail "$design.$file was not written"
done
for corner in "${corners[@]}"; do
  [ -s "$out/$design.$corner.lib" ] || fail "$design.$corner.lib was not written"
  [ -s "$out/$design.$corner.spef" ] || fail "$design.$corner.spef was not written"
done

ls -l "$out"
echo "views: written to $out in $((SECONDS - start)) s"
