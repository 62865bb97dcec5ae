#!/bin/sh
# Build and run the cpe_core unit testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/core/tb
mkdir -p "$out"

echo "core_tb: building in $out"
verilator --cc --exe --build -j 2 --assert -O2 -Wno-fatal \
  --top-module cpe_core --Mdir "$out" -o core_tb \
  -CFLAGS "-O1 -I$root/model" \
  "$root"/rtl/cpe_core.sv "$root"/rtl/cpe_sequencer.sv "$root"/rtl/cpe_reference.sv \
  "$root"/rtl/cpe_linear_model.sv "$root"/rtl/cpe_source.sv "$root"/rtl/cpe_cost.sv \
  "$root"/rtl/cpe_ranker.sv "$root"/rtl/cpe_egress.sv "$root"/rtl/cpe_fifo.sv \
  "$root"/tests/unit/core/core_tb.cpp > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

status=0
for run in "+test=sustained +seed=1" "+test=stalls +seed=2" "+test=stalls +seed=3" "+test=backpressure +seed=7" \
           "+test=ties +seed=4" "+test=extremes +seed=5" "+test=reset +seed=6"; do
  echo "core_tb: run $run"
  if ! "$out/core_tb" $run > "$out/run.log" 2>&1; then
    status=1
  fi
  grep -v "records match" "$out/run.log"
  tail -1 "$out/run.log" | grep -q "^BENCH PASS" || status=1
done

if [ $status -eq 0 ]; then
  echo "core_tb: all runs passed"
else
  echo "core_tb: some runs failed"
fi
exit $status
