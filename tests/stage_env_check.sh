#!/bin/bash
# The environment that each stage from the filled route to the final
# database gets from make, on an empty build folder
#
# make gives a target's exported variables to the prerequisites that it
# builds, so a stage's setting (ECO_MODE, ROUTE_FROM, FILL_FROM,
# EXTRACT_FROM) can reach an earlier stage: run r30 ran the first ECO round
# with the last round's ECO_MODE. This check builds 6_final.odb from a build
# folder that holds only empty files up to 5_1_grt.odb, with a stand-in
# for OpenROAD that writes down each stage's script and settings and
# creates the file that those settings name, and compares that list with
# the one expected. The stand-in stops the last ECO round's incremental
# route, so that the list must show that stage's full route after it. Exits 1 on any difference, or if make fails.
#
# usage: tests/stage_env_check.sh [MAKEFILE]   (default: Makefile)
set -euo pipefail
cd "$(dirname "$0")/.."
makefile=${1:-Makefile}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
build=$work/cpe
mkdir -p "$build"

cat > "$work/stage.sh" <<'EOF'
#!/bin/bash
# Stand-in for OpenROAD: note the stage's settings, create its output
script=$(basename "${@: -1}")
line="$script ECO_MODE=${ECO_MODE:-} ROUTE=${ROUTE_FROM:-}:${ROUTE_TO:-} FULL=${ROUTE_FULL:-} FILL=${FILL_FROM:-}:${FILL_TO:-} EXTRACT=${EXTRACT_FROM:-} FINAL=${FINAL_FROM:-}"
echo "$line" >> "$STAGE_LOG"
# The last round's incremental route stops, so that its stage must route
# every net again
if [ "$script" = detail_route.tcl ] && [ "${ROUTE_TO:-}" = 6_6_hold_route ] && [ "${ROUTE_FULL:-}" = 0 ]; then
  exit 1
fi
case $script in
  eco.tcl) if [ "${ECO_MODE:-}" = hold ]; then out=6_5_hold.odb; else out=6_2_eco.odb; fi ;;
  detail_route.tcl) out=$ROUTE_TO.odb ;;
  fill.tcl) out=$FILL_TO.odb ;;
  extract.tcl) out=${EXTRACT_FROM:-6_1_fill}.spef ;;
  final.tcl) out=6_final.odb ;;
  *) echo "stage.sh: unexpected script $script" >&2; exit 1 ;;
esac
touch "$BUILD_DIR/$out"
EOF
chmod +x "$work/stage.sh"

# Inputs up to the global routes, each newer than the flow's files
for f in 1_synth.v 2_1_floorplan.odb 2_2_pins.odb 2_3_macros.odb 2_4_pdn.odb \
  2_5_scan.odb 3_3_gpl.odb 3_4_place.odb 4_1_cts.odb 4_2_repair.odb 5_1_grt.odb; do
  touch "$build/$f"
  sleep 0.01
done

export STAGE_LOG=$work/stages.txt
: > "$STAGE_LOG"
if ! make --no-print-directory -f "$makefile" BUILD_DIR="$build" TIMED= \
    OPENROAD="$work/stage.sh" ROUTE_RUN="BUILD_DIR=$build $work/stage.sh flow/detail_route.tcl" \
    "$build/6_final.odb" > "$work/make.log" 2>&1; then
  cat "$work/make.log"
  echo "FAIL: make stopped"
  exit 1
fi

cat > "$work/expected.txt" <<'EOF'
detail_route.tcl ECO_MODE= ROUTE=5_1_grt:5_2_route FULL=0 FILL=: EXTRACT= FINAL=
fill.tcl ECO_MODE= ROUTE=: FULL= FILL=5_2_route:6_1_fill EXTRACT= FINAL=
extract.tcl ECO_MODE= ROUTE=: FULL= FILL=: EXTRACT= FINAL=
eco.tcl ECO_MODE=first ROUTE=: FULL= FILL=: EXTRACT= FINAL=
detail_route.tcl ECO_MODE= ROUTE=6_2_eco:6_3_eco_route FULL=0 FILL=: EXTRACT= FINAL=
fill.tcl ECO_MODE= ROUTE=: FULL= FILL=6_3_eco_route:6_4_eco_fill EXTRACT= FINAL=
extract.tcl ECO_MODE= ROUTE=: FULL= FILL=: EXTRACT=6_4_eco_fill FINAL=
eco.tcl ECO_MODE=hold ROUTE=: FULL= FILL=: EXTRACT= FINAL=
detail_route.tcl ECO_MODE= ROUTE=6_5_hold:6_6_hold_route FULL=0 FILL=: EXTRACT= FINAL=
detail_route.tcl ECO_MODE= ROUTE=6_5_hold:6_6_hold_route FULL=1 FILL=: EXTRACT= FINAL=
fill.tcl ECO_MODE= ROUTE=: FULL= FILL=6_6_hold_route:6_7_hold_fill EXTRACT= FINAL=
final.tcl ECO_MODE= ROUTE=: FULL= FILL=: EXTRACT= FINAL=
EOF
if ! diff <(sort "$work/expected.txt") <(sort "$STAGE_LOG"); then
  echo "FAIL: the stages above got other settings than expected (< expected, > got)"
  exit 1
fi
echo "stage settings: 12 stage runs from 5_1_grt to 6_final as expected, the last round's route routed again in full after its incremental route stopped"
