#!/bin/bash
# Fabric unit testbench
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${FABRIC_TB_DIR:-build/fabric/unit}
rtl=${FABRIC_RTL_DIR:-rtl}
mkdir -p "$out"

fabric_rtl=("$rtl"/cpe_fabric.sv "$rtl"/cpe_ahb_slave.sv "$rtl"/cpe_config_crossing.sv "$rtl"/cpe_sync.sv "$rtl"/cpe_reset_sync.sv)
memory_rtl=(rtl/cpe_sram_line.sv rtl/cpe_sram_ctx.sv rtl/cpe_sram_src.sv rtl/cpe_sram_hist.sv rtl/cpe_clock_gate.sv rtl/cpe_sync.sv
            tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv
            tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_SL.sv)
read -r -a seeds <<< "${FABRIC_SEEDS:-1 2 3 4 5}"

build() {
  local top=$1
  local dir=$2
  shift 2
  echo "run: building $top in $dir"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module "$top" -o "$top" --Mdir "$dir" "$@" > "$dir.log" 2>&1 || {
    echo "run: build of $top failed, see $dir.log"
    exit 1
  }
}

# Run one simulation and return 0 only on a final BENCH PASS.
simulate() {
  local binary=$1
  local seed=$2
  local log=$3
  shift 3
  echo "run: $(basename "$binary") seed $seed${*:+ $*}"
  timeout 60 "$binary" "+seed=$seed" "$@" > "$log" 2>&1 || true
  grep -E "^(fabric|memory):" "$log" | sed 's/^/  /' || true
  grep "BENCH FAIL" "$log" | head -5 | sed 's/^/  /' || true
  [ "$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -1)" = "BENCH PASS" ]
}

status=0

build cpe_fabric_tb "$out/fabric" tests/unit/fabric/cpe_fabric_tb.sv "${fabric_rtl[@]}"
for seed in "${seeds[@]}"; do
  simulate "$out/fabric/cpe_fabric_tb" "$seed" "$out/fabric_$seed.log" || status=1
done

# a ROW_NEXT write right behind a row that took a held write
for seed in "${seeds[@]}"; do
  simulate "$out/fabric/cpe_fabric_tb" "$seed" "$out/fabric_held_behind_$seed.log" +held_behind_take || status=1
done

build cpe_memory_tb "$out/memory" tests/unit/fabric/cpe_memory_tb.sv "${memory_rtl[@]}"
for seed in "${seeds[@]}"; do
  simulate "$out/memory/cpe_memory_tb" "$seed" "$out/memory_$seed.log" || status=1
done

# Plant a bug in a copy of a file, rebuild the bench around it and expect
# the run to fail.
plant() {
  local name=$1
  local file=$2
  local expression=$3
  local top=$4
  shift 4
  local dir=$out/planted_$name
  mkdir -p "$dir"
  echo "run: planted bug $name in $file"
  sed -e "$expression" "$file" > "$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then
    echo "run: planting $name changed nothing"
    status=1
    return
  fi
  local sources=()
  for source in "$@"; do
    if [ "$source" = "$file" ]; then
      sources+=("$dir/$(basename "$file")")
    else
      sources+=("$source")
    fi
  done
  build "$top" "$dir/obj" "${sources[@]}"
  if simulate "$dir/obj/$top" 1 "$dir.log"; then
    echo "run: planted bug $name was not caught"
    status=1
  else
    echo "run: planted bug $name caught"
  fi
}

# reads right behind a write see the old LAMBDA
plant forwarding "$rtl"/cpe_ahb_slave.sv "s/{16'd0, lambda_next}/{16'd0, lambda}/" \
  cpe_fabric_tb tests/unit/fabric/cpe_fabric_tb.sv "${fabric_rtl[@]}"

# hresetn leaves a ROW_NEXT write pending
plant reset_write "$rtl"/cpe_ahb_slave.sv "s/align_write <= 1'b0;/align_write <= 1'b1;/" \
  cpe_fabric_tb tests/unit/fabric/cpe_fabric_tb.sv "${fabric_rtl[@]}"

# a write behind a take is lost until the take comes back
plant lost_write "$rtl"/cpe_ahb_slave.sv "s/if (write_row_next \&\& !held_write) begin/if (write_row_next \&\& !held_write \&\& writes_base == row_taken) begin/" \
  cpe_fabric_tb tests/unit/fabric/cpe_fabric_tb.sv "${fabric_rtl[@]}"

# a write at the limit is dropped, not held
plant drop_held "$rtl"/cpe_ahb_slave.sv "s/held <= 1'b1;/held <= 1'b0;/" \
  cpe_fabric_tb tests/unit/fabric/cpe_fabric_tb.sv "${fabric_rtl[@]}"

# a held write is always taken by the row that moves the count
plant held_taken "$rtl"/cpe_ahb_slave.sv "s/assign held_move = .*;/assign held_move = 1'b0;/" \
  cpe_fabric_tb tests/unit/fabric/cpe_fabric_tb.sv "${fabric_rtl[@]}"

# a held write that a row took is counted as well
plant held_counted "$rtl"/cpe_ahb_slave.sv "s/assign held_move = .*;/assign held_move = held_resolve;/" \
  cpe_fabric_tb tests/unit/fabric/cpe_fabric_tb.sv "${fabric_rtl[@]}"

# a count returned by the third capture after a held write counts it
plant age_two_counted "$rtl"/cpe_ahb_slave.sv "s/held_resolve \&\& held_age != 2'd2 \&\& /held_resolve \&\& /" \
  cpe_fabric_tb tests/unit/fabric/cpe_fabric_tb.sv "${fabric_rtl[@]}"

# a count returned by the second capture after a held write takes it
plant age_one_taken "$rtl"/cpe_ahb_slave.sv "s/held_age != 2'd2 \&\& held_age != 2'd3/held_age != 2'd1 \&\& held_age != 2'd2 \&\& held_age != 2'd3/" \
  cpe_fabric_tb tests/unit/fabric/cpe_fabric_tb.sv "${fabric_rtl[@]}"

# a further write to a held value keeps its age
plant age_kept "$rtl"/cpe_ahb_slave.sv "/if (write_row_next \&\& held_write) begin/,/end/s/held_age <= 2'd0;/held_age <= held_left ? held_age : 2'd0;/" \
  cpe_fabric_tb tests/unit/fabric/cpe_fabric_tb.sv "${fabric_rtl[@]}"

# the kit's model ORs a write into the old word
plant or_write tb/models/fakeram_256x64.sv "s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= wd_in | memory[addr_in];/" \
  cpe_memory_tb tests/unit/fabric/cpe_memory_tb.sv "${memory_rtl[@]}"

if [ $status -eq 0 ]; then
  echo "run: fabric unit tests PASS"
else
  echo "run: fabric unit tests FAIL"
fi
exit $status
