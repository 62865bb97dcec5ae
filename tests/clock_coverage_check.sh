#!/bin/bash
# Clock coverage check on both modes, a held clock gate and a missing netlist
set -u
cd "$(dirname "$0")/.."

input=${1:-build/cpe/1_synth.v}
work=${COVERAGE_CHECK_WORK:-build/cpe/clock_coverage_check}
mkdir -p $work
status=0

# Run the make target with extra settings, logging to a file
run_check() {
  local log=$1
  shift
  make --no-print-directory -s clock-coverage COVERAGE_INPUT=$input "$@" > $log 2>&1
}

# Start the held case beside the good one, to halve the time
held="$PWD/flow/constraints/cpe_drive.sdc $PWD/tests/cases/shift_gate_held.sdc"
run_check $work/held.log COVERAGE_DIR=$work/held COVERAGE_MODES=shift MODE_SDC_shift="$held" &
held_job=$!

echo "clock coverage: func and shift on $input, expected to pass"
if run_check $work/good.log COVERAGE_DIR=$work/good; then
  grep '^coverage' $work/good.log | sed 's/^/  /'
else
  echo "  FAIL: the check rejected the project's own constraints"
  grep '^FAIL\|^coverage' $work/good.log | sed 's/^/  /'
  status=1
fi

echo "clock coverage: shift with test_mode held at 1 (tests/cases/shift_gate_held.sdc), expected to fail"
if wait $held_job; then
  echo "  FAIL: the check passed"
  status=1
elif grep -q '^coverage shift .*: no clock at [1-9]' $work/held.log &&
     grep -q '^FAIL: [0-9]* of [0-9]* register clock pins have no clock in shift' $work/held.log; then
  echo "  failed on the unclocked registers, as it should"
  grep '^coverage' $work/held.log | sed 's/^/  /'
else
  echo "  FAIL: the check failed for another reason"
  grep '^FAIL' $work/held.log | sed 's/^/  /'
  status=1
fi

echo "clock coverage: a netlist that does not exist, expected to fail"
if make --no-print-directory -s clock-coverage COVERAGE_INPUT=$work/missing.v COVERAGE_DIR=$work/missing \
     COVERAGE_MODES=func > $work/missing.log 2>&1; then
  echo "  FAIL: the check passed"
  status=1
elif grep -q "^FAIL: $work/missing.v is missing" $work/missing.log; then
  echo "  failed on the missing netlist, as it should"
else
  echo "  FAIL: the check failed for another reason"
  grep '^FAIL' $work/missing.log | sed 's/^/  /'
  status=1
fi

exit $status
