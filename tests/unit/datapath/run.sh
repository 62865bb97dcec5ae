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
    "$root/tb/models/ICGx1_ASAP7_75t_SL.sv"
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
# Each copy changes one figure of entry 7: rJ, eCb or eCr.
corrupt() {
  local figure=$1 shift_bits=$2
  rm -rf "$out/vectors_bad_$figure"
  cp -r "$out/vectors/lanes2_seed1" "$out/vectors_bad_$figure"
  python3 - "$out/vectors_bad_$figure/satd.hex" "$shift_bits" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split()
lines[7] = "%x" % (int(lines[7], 16) ^ (1 << int(sys.argv[2])))
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF
}

for bad in j:34 ecb:17 ecr:0; do
  figure=${bad%%:*}
  corrupt "$figure" "${bad##*:}"
  if "$out/model_check" "$out/vectors_bad_$figure" >/dev/null; then
    echo "datapath: the model check passed a vector file with a wrong $figure figure"
    failures=$((failures + 1))
  else
    echo "datapath: the model check rejects a vector file with a wrong $figure figure"
  fi
done

build() {
  local name=$1 lanes=$2
  shift 2
  echo "datapath: build $name"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module cpe_datapath_tb -GSATD_LANES="$lanes" -Mdir "$out/obj_$name" -o sim \
    "$here/cpe_datapath_tb.sv" "$root/tb/models/ICGx1_ASAP7_75t_SL.sv" "$@" >"$out/build_$name.log" 2>&1 || {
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

# expect the bench to reject a wrong eCb figure, at entry 7 only
if simulate bad_ecb "$out/obj_lanes2/sim" +vectors="$out/vectors_bad_ecb"; then
  echo "datapath: the bench passed a vector file with a wrong eCb figure"
  failures=$((failures + 1))
elif [ "$(grep -c "SATD entry" "$out/run_bad_ecb.log")" != 1 ] || ! grep -q "SATD entry 7:" "$out/run_bad_ecb.log"; then
  echo "datapath: the bench failed the wrong eCb figure for another reason, see $out/run_bad_ecb.log"
  failures=$((failures + 1))
else
  echo "datapath: the bench rejects a vector file with a wrong eCb figure"
fi

# plant a bug in a copy of the RTL and expect a failure
plant() {
  local name=$1 original=$2 replacement=$3
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp "${rtl[@]}" "$out/$name/"
  if ! grep -qF "$original" "$out/$name/cpe_datapath.sv"; then
    echo "datapath: the line for $name is gone"
    return 1
  fi
  python3 - "$out/$name/cpe_datapath.sv" "$original" "$replacement" <<'EOF'
import sys
path, original, replacement = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(original, replacement, 1))
EOF
  build "$name" 2 "$out/$name"/*.sv || return 1
  if simulate "$name" "$out/obj_$name/sim" +vectors="$out/vectors/lanes2_seed1"; then
    echo "datapath: the bench passed $name"
    return 1
  fi
  echo "datapath: the bench catches $name"
}

# take the late Cr figure a cycle early
plant planted \
  "res_satd_cr <= lane_satd[0];" \
  "res_satd_cr <= done_satd[0];" || failures=$((failures + 1))

# take the second issue's Cr coefficients from the kept cycle
plant planted_error \
  "coefficient_cr[i] = late_joint ? lane_coefficient[0][i] : kept_coefficient[1][i];" \
  "coefficient_cr[i] = kept_coefficient[1][i];" || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "datapath: $failures checks failed"
  echo "datapath: FAIL"
  exit 1
fi
echo "datapath: PASS"
