#!/bin/bash
# Scan shift simulation of a cpe netlist
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=${1:?usage: scripts/scan_sim.sh NETLIST [CHAIN_LIST] [NAME]}
chain_list=${2:-build/cpe/scan_chains.txt}
name=${3:-scan}
work=build/scan_sim
run=$work/$name
mkdir -p $run

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chain_list" ] || fail "no chain list $chain_list"

# Model the kit's cells from the SS Liberty of the three threshold flavours
# The clock gate has no Liberty function that Yosys reads, so its
# behavioural model in tb/models stands in, as do the SRAM models.
cells=$work/cells.v
kit_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
if [ ! -s $cells ]; then
  echo "scan sim: modelling the cells from Liberty"
  libraries=""
  for group in AO INVBUF OA SEQ SIMPLE; do
    for flavour in LVT SLVT RVT; do
      library=$(ls $kit_lib/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib* 2> /dev/null | grep -v _250407 | head -1)
      [ -n "$library" ] || fail "no SS Liberty for $group $flavour under $kit_lib"
      libraries="$libraries read_liberty -ignore_miss_func $library;"
    done
  done
  yosys -q -l $work/cells.log -p "$libraries write_verilog -noattr $cells.tmp" > /dev/null ||
    fail "Yosys could not read the Liberty (see $work/cells.log)"
  mv $cells.tmp $cells
fi
models="tb/models/ICGx1_ASAP7_75t_SL.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
  tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv"

# Check the netlist against the chain list and stub the cells without pins
python3 scripts/scan_sim_prepare.py --netlist $netlist --chains $chain_list --models $cells $models \
  --stubs $run/stubs.v --table $run/chains.txt --copy $run/netlist.v || exit 1

# Compile
echo "scan sim: compiling with Icarus"
start=$SECONDS
iverilog -g2012 -o $run/cpe_scan_tb.vvp -s cpe_scan_tb tb/cpe_scan_tb.sv $run/netlist.v $cells $run/stubs.v $models \
  > $run/compile.log 2>&1 || fail "Icarus could not compile the netlist (see $run/compile.log)"
echo "scan sim: compiled in $((SECONDS - start)) s"

# Shift and judge on the bench's verdict line
start=$SECONDS
timeout ${SCAN_SIM_TIMEOUT:-1800} stdbuf -oL vvp -n $run/cpe_scan_tb.vvp +chains=$run/chains.txt 2>&1 |
  tee $run/sim.log | grep --line-buffered '^scan sim:\|^SCAN'
status=${PIPESTATUS[0]}
echo "scan sim: simulated in $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "vvp exited with status $status (see $run/sim.log)"
verdict=$(grep '^SCAN ' $run/sim.log | tail -1)
case "$verdict" in
  "SCAN PASS"*) exit 0 ;;
  "SCAN FAIL"*) exit 1 ;;
  *) fail "the bench gave no verdict (see $run/sim.log)" ;;
esac
