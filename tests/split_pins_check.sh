#!/bin/bash
# Test of scripts/split_supply_pins.py on the small LEF of
# tests/cases/split_pins: the two M7 supply straps of 27 um come out as five
# abutting segments each, the M6 shape and the signal pin stay whole, every
# other line is unchanged, a coordinate off the 1 nm grid fails, and the
# validation fails on straps left whole.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/split_pins
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

python3 scripts/split_supply_pins.py $cases/block.lef $work/out.lef --pitch 5.4 || status=1
cat > $work/validate.py <<'PY'
import re, sys
src = open(sys.argv[1]).read().splitlines()
out = open(sys.argv[2]).read().splitlines()
def rects(lines, pin, layer):
    found, cur, lay = [], None, None
    for line in lines:
        w = line.split()
        if w[:1] == ["PIN"]: cur = w[1]
        elif w[:1] == ["LAYER"]: lay = w[1]
        elif w[:1] == ["RECT"] and cur == pin and lay == layer:
            found.append(tuple(round(float(v) * 1000) for v in w[1:5]))
    return found
ok = True
for pin, x in (("VDD", 2000), ("VSS", 7400)):
    parts = rects(out, pin, "M7")
    if len(parts) != 5 or parts[0][1] != 1000 or parts[-1][3] != 28000 or \
            any(a[3] != b[1] for a, b in zip(parts, parts[1:])) or any(p[0] != x for p in parts):
        print(f"FAIL: {pin} M7 segments {parts}"); ok = False
if rects(out, "VSS", "M6") != rects(src, "VSS", "M6") or rects(out, "a", "M7") != rects(src, "a", "M7"):
    print("FAIL: a shape that is not an M7 supply strap changed"); ok = False
if [l for l in src if "RECT" not in l] != [l for l in out if "RECT" not in l]:
    print("FAIL: a line other than a RECT changed"); ok = False
sys.exit(0 if ok else 1)
PY
python3 $work/validate.py $cases/block.lef $work/out.lef || status=1
# The validation itself fails on a LEF whose straps were left whole
if python3 $work/validate.py $cases/block.lef $cases/block.lef > $work/whole.log; then
  echo "FAIL: the validation passed straps left whole"; status=1
else
  echo "expected failure: $(head -1 $work/whole.log)"
fi
if python3 scripts/split_supply_pins.py $cases/off_grid.lef $work/bad.lef > $work/bad.log 2>&1; then
  echo "FAIL: a coordinate off the grid was accepted"; status=1
else
  echo "expected failure: $(grep FAIL $work/bad.log)"
fi
[ $status = 0 ] && echo "PASS: split_supply_pins"
exit $status
