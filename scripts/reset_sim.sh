#!/bin/bash
# Four-state reset simulation on the RTL or a layout netlist
set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "RESET FAIL: $*"
  exit 1
}

# Pick the mode
mode=rtl
if [ "${1:-}" = netlist ]; then
  mode=netlist
  netlist=${2:-}
  [ -n "$netlist" ] || fail "usage: scripts/reset_sim.sh netlist NETLIST [NAME [PLUSARGS]]"
  shift 2
  name=${1:-$(basename "$(dirname "$(realpath -m "$netlist")")")}
  work=build/reset_netlist
else
  name=${1:-default}
  work=build/reset_sim
fi
shift $(( $# > 0 ? 1 : 0 ))
mkdir -p $work

# Collect the models and the bench
macros="fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 ICGx1_ASAP7_75t_SL"
models=""
for macro in $macros; do
  models="$models tb/models/$macro.sv"
done
for file in $models tb/cpe_reset_tb.sv; do
  [ -f $file ] || fail "missing $file"
done

if [ $mode = rtl ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/cpe.json"))["files"]))') ||
    fail "cannot read the file list of designs/cpe.json"
  for file in $rtl; do
    [ -f $file ] || fail "missing $file"
  done

  # Convert the RTL to plain Verilog and compile the bench, when a source is newer
  # Icarus cannot parse the unpacked array parameters of the RTL, so Yosys
  # writes a flat copy with every register left uninitialized. Processes are
  # lowered without ROMs to keep initial blocks out of the copy, and the RTL's
  # assertions are dropped because they fire on the unknown state before reset.
  netlist=$work/cpe_rtl.v
  image=$work/cpe_reset_tb.vvp
  if [ ! -s $image ] || [ -n "$(find $rtl $models tb/cpe_reset_tb.sv scripts/reset_sim.sh -newer $image 2>/dev/null)" ]; then
    echo "reset sim: converting the RTL with Yosys"
    blackboxes=""
    for macro in $macros; do
      blackboxes="$blackboxes --blackboxed-module $macro"
    done
    yosys -q -l $work/convert.log -p "
      read_slang --no-proc --top cpe $blackboxes $rtl $models
      hierarchy -top cpe
      proc -norom
      chformal -remove
      write_verilog -noattr $netlist" > /dev/null || fail "Yosys could not convert the RTL (see $work/convert.log)"
    if grep -q '^\s*initial\b' $netlist; then
      fail "the converted RTL initializes registers"
    fi

    echo "reset sim: compiling the bench with Icarus"
    iverilog -g2012 -o $image -s cpe_reset_tb $netlist tb/cpe_reset_tb.sv $models > $work/compile.log 2>&1 ||
      { rm -f $image; fail "Icarus could not compile the bench (see $work/compile.log)"; }
  fi
  log=$work/$name.log
  source_text="the RTL as converted by Yosys"
else
  for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
  done
  [ -s "$netlist" ] || fail "no netlist $netlist"
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  kit_files=""
  for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    [ -f $kit/asap7sc7p5t_$group.v ] || fail "missing the kit's cell models $kit/asap7sc7p5t_$group.v"
    kit_files="$kit_files $kit/asap7sc7p5t_$group.v"
  done
  run=$work/$name
  mkdir -p $run
  cells=$run/cells.v
  image=$run/cpe_reset_tb.vvp
  log=$work/$name.log

  # Write the cell models and compile, when the netlist or a model is newer
  # or the run's name was last used for another netlist
  source_list=$run/netlist.txt
  if [ ! -s $image ] || [ "$(cat $source_list 2>/dev/null)" != "$(realpath "$netlist")" ] ||
    [ -n "$(find $netlist $kit_files $models tb/cpe_reset_tb.sv scripts/reset_sim.sh -newer $image 2>/dev/null)" ]; then
    rm -f $image $source_list
    echo "reset sim: writing the cell models for $netlist"

    # The kit has Verilog models of its RVT cells only. The L and SL cells
    # have the same functions, so each one used is a renamed copy of its RVT
    # model. Cells without pins (fillers, taps) get empty modules. The SRAM
    # and clock gate models of tb/models replace the kit's.
    python3 - $netlist $cells $kit_files -- $macros << 'EOF' || fail "cannot model the cells of $netlist"
import re
import sys

arguments = sys.argv[1:]
split = arguments.index("--")
netlist, cells, kit_files = arguments[0], arguments[1], arguments[2:split]
local = set(arguments[split + 1:])

# list the cell types and whether any instance connects a pin
keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
pins = {}
with open(netlist) as lines:
    for line in lines:
        match = instance.match(line)
        if not match or match.group(1) in keywords:
            continue
        cell = match.group(1)
        pins[cell] = pins.get(cell, False) or not match.group(3).lstrip().startswith(")")
if not pins:
    sys.exit(f"no cell instances found in {netlist}")

# read the kit's modules and primitives
modules = {}
primitives = {}
for path in kit_files:
    text = open(path).read()
    for match in re.finditer(r"(?ms)^module\s+(\w+)\b.*?^endmodule\b", text):
        modules[match.group(1)] = match.group(0)
    for match in re.finditer(r"(?ms)^primitive\s+(\w+)\b.*?^endprimitive\b", text):
        primitives.setdefault(match.group(1), match.group(0))

# copy or stub each cell type
copied = []
stubbed = []
missing = []
for cell in sorted(pins):
    if cell in local:
        continue
    base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)
    if base in modules:
        copied.append(re.sub(r"^module\s+\w+", f"module {cell}", modules[base]))
    elif not pins[cell]:
        stubbed.append(cell)
    else:
        missing.append(cell)
if missing:
    sys.exit(f"no model for the cells {' '.join(missing)}")

with open(cells, "w") as out:
    out.write(f"// Cell models for {netlist}, written by scripts/reset_sim.sh from the kit's RVT models\n")
    out.write("`timescale 1ns/10ps\n`celldefine\n")
    for text in copied:
        out.write(text + "\n\n")
    for cell in stubbed:
        out.write(f"module {cell};\nendmodule\n\n")
    out.write("`endcelldefine\n\n")
    for text in primitives.values():
        out.write(text + "\n\n")
print(f"reset sim: {len(copied)} cell types from the kit, {len(stubbed)} without pins stubbed, "
      f"{len(pins) - len(copied) - len(stubbed)} from tb/models")
EOF

    # Compile the bench on the netlist
    # Icarus ignores the kit's specify blocks, so the netlist runs without delays.
    echo "reset sim: compiling the bench on $netlist with Icarus"
    start=$SECONDS
    timeout 300 iverilog -g2012 -o $image -s cpe_reset_tb tb/cpe_reset_tb.sv $netlist $cells $models \
      > $run/compile.log 2>&1 ||
      { rm -f $image; fail "Icarus could not compile the bench on $netlist (see $run/compile.log)"; }
    realpath "$netlist" > $source_list
    echo "reset sim: compiled in $((SECONDS - start)) s"
  fi
  source_text="a layout netlist with the kit's cell models"
fi

# Run and judge on the bench's verdict line
echo "reset sim: running $name${*:+ ($*)} on $netlist, $source_text"
start=$SECONDS
timeout 300 vvp -n $image "$@" > $log 2>&1
status=$?
grep '^reset sim:\|^RESET' $log
[ $mode = rtl ] || echo "reset sim: simulated in $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  fail "vvp exited with status $status (see $log)"
fi
verdict=$(grep '^RESET ' $log | tail -1)
case "$verdict" in
  "RESET PASS"*) exit 0 ;;
  "RESET FAIL"*) exit 1 ;;
  *) fail "the bench gave no verdict (see $log)" ;;
esac
