#!/bin/bash
# Floorplan check on the placed database and on two bad inputs
set -u
cd "$(dirname "$0")/.."

database=${1:-build/cpe/3_3_gpl.odb}
work=build/cpe/floorplan_check
mkdir -p $work
status=0

run_check() {
  CHECK_DB=$1 CHECK_SETTINGS=$2 openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl > $3 2>&1
}

echo "floorplan check: placed database and flow settings, expected to pass"
if run_check $database flow/settings.mk $work/good.log; then
  echo "  passed"
else
  echo "  FAIL: the check rejected the flow's own result"
  grep '^FAIL' $work/good.log
  status=1
fi

echo "floorplan check: settings with 60% utilization, expected to fail"
if run_check $database tests/cases/floorplan_bad_utilization.mk $work/bad_settings.log; then
  echo "  FAIL: the check passed"
  status=1
elif grep -q '^FAIL setting CORE_UTILIZATION: 60' $work/bad_settings.log; then
  echo "  failed on the utilization setting, as it should"
else
  echo "  FAIL: the check failed for another reason"
  status=1
fi

echo "floorplan check: database with one macro moved 5 um off its edge, expected to fail"
cat > $work/move_macro.tcl <<TCL
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  if { [[\$inst getMaster] isBlock] } {
    lassign [\$inst getLocation] x y
    \$inst setPlacementStatus PLACED
    \$inst setLocation \$x [expr {\$y < 50000 ? \$y + 5000 : \$y - 5000}]
    puts "moved [\$inst getName]"
    break
  }
}
write_db $work/moved_macro.odb
TCL
if ! openroad -no_init -threads 1 -exit $work/move_macro.tcl > $work/move_macro.log 2>&1; then
  echo "  FAIL: could not write the moved database"
  status=1
elif run_check $work/moved_macro.odb flow/settings.mk $work/bad_macro.log; then
  echo "  FAIL: the check passed"
  status=1
elif grep -q '^FAIL macro .* flush' $work/bad_macro.log; then
  echo "  failed on the moved macro, as it should"
else
  echo "  FAIL: the check failed for another reason"
  status=1
fi

exit $status
