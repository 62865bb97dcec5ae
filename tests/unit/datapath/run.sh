#!/bin/bash
# cpe_datapath unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/datapath
out=${DATAPATH_UNIT_OUT:-$root/build/datapath/unit}
jobs=2
failures=0

rtl=(
  rtl/cpe_datapath.sv
  rtl/cpe_lane_phase.sv
  rtl/cpe_pred_lane.sv
  rtl/cpe_fusion.sv
  rtl/cpe_residual.sv
  rtl/cpe_satd_lane.sv
  rtl/cpe_hadamard4.sv
  rtl/cpe_clock_gate.sv
)

cd "$root"
mkdir -p "$out"
trap 'echo "datapath: FAIL"' ERR

# check the tools
for tool in python3 gcc verilator; do
  if ! command -v "$tool" >/dev/null; then
    echo "datapath: $tool is missing"
    echo "datapath: FAIL"
    exit 1
  fi
done

# lint the RTL for both lane counts
for lanes in 2 3; do
  echo "datapath: lint, $lanes SATD lanes"
  verilator --lint-only -Wall -Irtl -I"$here" -GSATD_LANES=$lanes --top-module cpe_datapath "${rtl[@]}" \
    "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
done

# generate the vectors
echo "datapath: vectors"
python3 "$here/gen_vectors.py" --lanes 2 --seed 1 --out "$out/vectors/lanes2_seed1"
python3 "$here/gen_vectors.py" --lanes 2 --seed 2 --out "$out/vectors/lanes2_seed2"
python3 "$here/gen_vectors.py" --lanes 3 --seed 3 --out "$out/vectors/lanes3_seed3"

# check the vectors against the C model
echo "datapath: vectors against model/"
gcc -O2 -Wall -Wextra -Werror -Imodel -o "$out/model_check" "$here/model_check.c" model/cpe_model.c
for vectors in "$out"/vectors/*; do
  "$out/model_check" "$vectors"
done

# show that the model check catches a wrong figure
rm -rf "$out/vectors_bad"
cp -r "$out/vectors/lanes2_seed1" "$out/vectors_bad"
python3 - "$out/vectors_bad/satd.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split()
lines[7] = "%x" % (int(lines[7], 16) ^ 1)
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF
if "$out/model_check" "$out/vectors_bad" >/dev/null; then
  echo "datapath: the model check passed a corrupted vector file"
  failures=$((failures + 1))
else
  echo "datapath: the model check rejects a corrupted vector file"
fi

build() {
  local name=$1 lanes=$2
  shift 2
  echo "datapath: build $name"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module cpe_datapath_tb -GSATD_LANES="$lanes" -Mdir "$out/obj_$name" -o sim \
    "$here/cpe_datapath_tb.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$@" >"$out/build_$name.log" 2>&1 || {
    echo "datapath: build $name failed, see $out/build_$name.log"
    return 1
  }
}

# run one bench, report its result and return 0 on PASS
simulate() {
  local name=$1 binary=$2
  shift 2
  echo "datapath: run $name"
  timeout 300 "$binary" "$@" >"$out/run_$name.log" 2>&1 || true
  if grep -q "^FAIL" "$out/run_$name.log" || ! grep -q "^PASS" "$out/run_$name.log"; then
    grep "^datapath_tb" "$out/run_$name.log" | head -4
    echo "datapath: $name FAILED"
    return 1
  fi
  grep "^datapath_tb" "$out/run_$name.log" | tail -3
  echo "datapath: $name passed"
}

build lanes2 2 "${rtl[@]}"
build lanes3 3 "${rtl[@]}"

simulate lanes2_seed1 "$out/obj_lanes2/sim" +vectors="$out/vectors/lanes2_seed1" || failures=$((failures + 1))
simulate lanes2_seed2 "$out/obj_lanes2/sim" +vectors="$out/vectors/lanes2_seed2" || failures=$((failures + 1))
simulate lanes2_test_mode "$out/obj_lanes2/sim" +vectors="$out/vectors/lanes2_seed1" +test_mode || failures=$((failures + 1))
simulate lanes3_seed3 "$out/obj_lanes3/sim" +vectors="$out/vectors/lanes3_seed3" || failures=$((failures + 1))

# plant a bug (the late Cr figure taken a cycle early) and expect a failure
rm -rf "$out/planted"
mkdir -p "$out/planted"
cp "${rtl[@]}" "$out/planted/"
planted=$out/planted/cpe_datapath.sv
if ! grep -q "res_satd_cr <= lane_satd\[0\];" "$planted"; then
  echo "datapath: the line for the planted bug is gone"
  failures=$((failures + 1))
else
  sed -i "s/res_satd_cr <= lane_satd\[0\];/res_satd_cr <= done_satd[0];/" "$planted"
  build planted 2 "$out"/planted/*.sv
  if simulate planted "$out/obj_planted/sim" +vectors="$out/vectors/lanes2_seed1"; then
    echo "datapath: the bench passed a planted bug"
    failures=$((failures + 1))
  else
    echo "datapath: the bench catches the planted bug"
  fi
fi

if [ "$failures" -ne 0 ]; then
  echo "datapath: $failures checks failed"
  echo "datapath: FAIL"
  exit 1
fi
echo "datapath: PASS"
