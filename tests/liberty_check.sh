#!/bin/bash
# Liberty check on its own cases and on a view with one check raised
set -u
cd "$(dirname "$0")/.."

reports=${1:-build/cpe/reports/liberty}
views=${2:-build/views}
netlist=${3:-$views/cpe.v}
cases=tests/cases/liberty
work=$reports/check_test
mkdir -p $work
status=0

compare() {
  python3 scripts/liberty_compare.py test $cases/block.tsv $cases/$1 > $work/${1%.tsv}.log 2>&1
}

echo "comparison with every port within 5.0 ps, expected to pass"
if compare view_within.tsv; then
  echo "  passed: $(grep 'matches' $work/view_within.log)"
else
  echo "  FAIL: $(grep FAIL $work/view_within.log | head -3)"
  status=1
fi

for case in "view_over.tsv:north_valid hold: block -35.4 ps, view -30.3 ps (+5.1)" \
            "view_missing.tsv:south_valid: only in the block" \
            "view_none.tsv:m_pred_tdata\[68\] hold: block 417.0, view none" \
            "view_short.tsv:line 4 is not port, setup, hold"; do
  file=${case%%:*}
  expected=${case#*:}
  echo "comparison with $file, expected to fail on: $expected"
  if compare $file; then
    echo "  FAIL: the comparison passed"
    status=1
  elif grep -q "$expected" $work/${file%.tsv}.log; then
    echo "  failed as it should: $(grep FAIL $work/${file%.tsv}.log | head -1)"
  else
    echo "  FAIL: it failed for another reason: $(grep FAIL $work/${file%.tsv}.log | head -1)"
    status=1
  fi
done

# Raise both setup checks of north_valid in the slow view by 10 ps, and
# compare it with the view as written
echo "view at slow with north_valid's setup raised by 10 ps, expected to fail on north_valid alone"
if [ ! -f $views/cpe_ss.lib ] || [ ! -f $views/cpe_ss_early.lib ] || [ ! -f $reports/view_slow.tsv ] || [ ! -f $netlist ]; then
  echo "  FAIL: $views/cpe_ss.lib, its early view, $reports/view_slow.tsv or $netlist is missing"
  exit 1
fi
awk '
  /^ *pin\("/ { pin = $0 }
  /timing_type : / { type = $3 }
  pin ~ /pin\("north_valid"\)/ && type == "setup_rising;" && /values\("/ {
    split($0, parts, "\""); sub(parts[2], sprintf("%.5f", parts[2] + 10)); raised++
  }
  { print }
  END { if (raised != 2) exit 1 }
' $views/cpe_ss.lib > $work/raised.lib || { echo "  FAIL: north_valid has no rise and fall setup check in $views/cpe_ss.lib"; exit 1; }
LIB_SIDE=model LIB_CORNER=slow LIB_FILE=$work/raised.lib LIB_EARLY_FILE=$views/cpe_ss_early.lib \
  LIB_NETLIST=$netlist LIB_OUT=$work/raised.tsv \
  sta -no_init -exit scripts/liberty_check.tcl > $work/raised.log 2>&1
python3 scripts/liberty_compare.py slow $reports/view_slow.tsv $work/raised.tsv > $work/raised_compare.log 2>&1
result=$?
misses=$(grep -c '^FAIL slow' $work/raised_compare.log)
if [ ! -s $work/raised.tsv ]; then
  echo "  FAIL: the view was not timed, see $work/raised.log"
  status=1
elif [ $result -eq 0 ]; then
  echo "  FAIL: the comparison passed"
  status=1
elif [ $misses -eq 1 ] && grep -q '^FAIL slow north_valid setup: .*(-10\.0)' $work/raised_compare.log; then
  echo "  failed as it should: $(grep '^FAIL slow' $work/raised_compare.log)"
else
  echo "  FAIL: $misses misses, not north_valid's alone:"
  grep '^FAIL' $work/raised_compare.log | head -5 | sed 's/^/    /'
  status=1
fi

# Read the late view for min analysis too, as a view with one arc per edge
# would be read, and compare it with the block
echo "late view at slow for min analysis too, expected to fail on output hold"
LIB_SIDE=model LIB_CORNER=slow LIB_FILE=$views/cpe_ss.lib LIB_EARLY_FILE=$views/cpe_ss.lib \
  LIB_NETLIST=$netlist LIB_OUT=$work/late_only.tsv \
  sta -no_init -exit scripts/liberty_check.tcl > $work/late_only.log 2>&1
python3 scripts/liberty_compare.py slow $reports/block_slow.tsv $work/late_only.tsv > $work/late_only_compare.log 2>&1
result=$?
if [ ! -s $work/late_only.tsv ]; then
  echo "  FAIL: the view was not timed, see $work/late_only.log"
  status=1
elif [ $result -eq 0 ]; then
  echo "  FAIL: the comparison passed"
  status=1
elif grep -q '^FAIL slow [a-z_]*\(\[[0-9]*\]\)\? hold: ' $work/late_only_compare.log; then
  echo "  failed as it should: $(tail -n 1 $work/late_only_compare.log), first $(grep -m 1 '^FAIL slow .* hold: ' $work/late_only_compare.log)"
else
  echo "  FAIL: no output hold among the misses:"
  grep '^FAIL' $work/late_only_compare.log | head -5 | sed 's/^/    /'
  status=1
fi

exit $status
