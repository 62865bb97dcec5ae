#!/bin/bash
# Netlist reset simulation check on small and routed bad inputs
set -u
cd "$(dirname "$0")/.."

routed=${1:-build/cpe/6_final.v}
old_netlist=build/cpe_r06/6_final.v
work=build/reset_netlist/check
mkdir -p $work
status=0

# List the control outputs that a run's log shows as X or Z
unknown_outputs() {
  awk '/^reset sim: [a-z_]+ +[01xz] +[01xz] +[0-9]+ of / { if ($6 > 0) print $3 }' $1 | sort
}

# Write a small cpe netlist of hold flops with synchronous reset
# Every control output is the state of one SDFH flop whose D is the AND of
# its own state and the reset. The optional argument names an output whose
# AND gate takes a tie-high cell in place of the reset.
small_netlist() {
  local cut=${1:-}
  cat << 'EOF'
module cpe (clk, rst_n, hclk, hresetn,
    s_luma_tdata, s_luma_tvalid, s_luma_tready, s_luma_tlast,
    s_nbr_tdata, s_nbr_tvalid, s_nbr_tready, s_nbr_tlast,
    s_src_tdata, s_src_tvalid, s_src_tready, s_src_tlast,
    ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready,
    ahb_hrdata, ahb_hreadyout, ahb_hresp,
    m_cand_tdata, m_cand_tvalid, m_cand_tready, m_cand_tlast,
    m_pred_tdata, m_pred_tvalid, m_pred_tready, m_pred_tlast,
    north_data, north_valid, north_ready, south_data, south_valid, south_ready,
    scan_en, test_mode, scan_in, scan_out);
 input clk, rst_n, hclk, hresetn;
 input [79:0] s_luma_tdata, s_nbr_tdata, s_src_tdata;
 input s_luma_tvalid, s_luma_tlast, s_nbr_tvalid, s_nbr_tlast, s_src_tvalid, s_src_tlast;
 output s_luma_tready, s_nbr_tready, s_src_tready;
 input ahb_hsel, ahb_hwrite, ahb_hready;
 input [11:0] ahb_haddr;
 input [1:0] ahb_htrans;
 input [2:0] ahb_hsize;
 input [31:0] ahb_hwdata;
 output [31:0] ahb_hrdata;
 output ahb_hreadyout, ahb_hresp;
 output [63:0] m_cand_tdata;
 output m_cand_tvalid, m_cand_tlast, m_pred_tvalid, m_pred_tlast;
 input m_cand_tready, m_pred_tready;
 output [159:0] m_pred_tdata;
 input [63:0] north_data;
 input north_valid, south_ready;
 output north_ready, south_valid;
 output [63:0] south_data;
 input scan_en, test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 TIEHIx1_ASAP7_75t_L tie_high (.H(high));
 TIELOx1_ASAP7_75t_L tie_low (.L(scan_out[0]));
 ICGx1_ASAP7_75t_SL clock_gate (.CLK(clk), .ENA(high), .SE(test_mode), .GCLK(clk_gated));
 TAPCELL_ASAP7_75t_L tap_0 ();
 FILLER_ASAP7_75t_L filler_0 ();
 FILLERxp5_ASAP7_75t_SL filler_1 ();
EOF
  local output clock reset index=0
  for output in s_luma_tready s_nbr_tready s_src_tready m_cand_tvalid m_cand_tlast m_pred_tvalid \
    m_pred_tlast north_ready south_valid ahb_hreadyout ahb_hresp; do
    case $output in
      ahb_*) clock=hclk reset=hresetn ;;
      m_*) clock=clk_gated reset=rst_n ;;
      *) clock=clk reset=rst_n ;;
    esac
    [ "$output" = "$cut" ] && reset=high
    echo " AND2x2_ASAP7_75t_SL reset_gate_$index (.A($output), .B($reset), .Y(next_$index));"
    echo " SDFHx1_ASAP7_75t_L state_$index (.CLK($clock), .D(next_$index), .SE(scan_en), .SI(scan_in[$index]), .QN(state_n_$index));"
    echo " INVx1_ASAP7_75t_SL drive_$index (.A(state_n_$index), .Y($output));"
    index=$((index + 1))
  done
  echo "endmodule"
}

# Cut the flop behind a routed netlist's output from its reset logic
# The output is traced back through inverters and buffers to an SDFH flop,
# whose D then takes the flop's own QN, so no reset reaches it.
cut_routed() {
  python3 - "$@" << 'PYTHON'
import re
import sys

source, target, output = sys.argv[1:4]
text = open(source).read()
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:[^;])*?)\);", re.M)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
drivers = {}
for match in statement.finditer(text):
    if match.group(1) in ("module", "input", "output", "wire"):
        continue
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    for name in ("Y", "QN"):
        if name in pins:
            drivers[pins[name]] = (match, pins)

net = output
for _ in range(8):
    if net not in drivers:
        sys.exit(f"no driver found for {net}")
    match, pins = drivers[net]
    cell = match.group(1)
    if cell.startswith("SDFH"):
        break
    if not re.match(r"(INV|BUF|HB|CKINV)", cell):
        sys.exit(f"{output} is driven through {cell} {match.group(2)}, not a flop")
    net = pins["A"]
else:
    sys.exit(f"no flop found within 8 cells of {output}")

body = match.group(0)
connection = re.search(r"\.D\(([^()]*)\)", body)
cut = body[:connection.start(1)] + pins["QN"] + body[connection.end(1):]
print(f"{output}: flop {match.group(2).strip()} D {pins['D']} replaced by its QN {pins['QN']}")
open(target, "w").write(text[:match.start()] + cut + text[match.end():])
PYTHON
}

# Run the netlist mode on a netlist that must fail with X or Z on the given outputs
check_unknown() {
  local name=$1 description=$2 bad_netlist=$3
  shift 3
  echo "reset netlist check: $description, expected to fail on $*"
  if scripts/reset_sim.sh netlist $bad_netlist $name > $work/$name.out 2>&1; then
    echo "  FAIL: the check passed"
    status=1
    return
  fi
  local log=build/reset_netlist/$name.log
  if [ ! -f $log ] || ! grep -q '^RESET FAIL: .* X or Z after reset' $log; then
    echo "  FAIL: the check failed for another reason"
    tail -3 $work/$name.out
    status=1
    return
  fi
  local unknown expected missed
  unknown=$(unknown_outputs $log)
  expected=$(printf '%s\n' "$@" | sort)
  missed=$(comm -23 <(echo "$expected") <(echo "$unknown"))
  if [ -n "$missed" ]; then
    echo "  FAIL: X or Z on $(echo $unknown), not on $(echo $missed)"
    status=1
  else
    echo "  failed with X or Z on $(echo $unknown), as it should ($(grep -o 'simulated in .*' $work/$name.out))"
  fi
}

# Run the netlist mode on an input that must stop it before any verdict
check_unreadable() {
  local name=$1 description=$2 reason=$3 bad_netlist=$4
  echo "reset netlist check: $description, expected to fail"
  if scripts/reset_sim.sh netlist $bad_netlist $name > $work/$name.out 2>&1; then
    echo "  FAIL: the check passed"
    status=1
  elif grep -q "^RESET FAIL: $reason" $work/$name.out; then
    echo "  $(grep '^RESET FAIL' $work/$name.out | head -1), as it should"
  else
    echo "  FAIL: the check failed for another reason"
    tail -3 $work/$name.out
    status=1
  fi
}

# Pass the small netlist with every reset connected
echo "reset netlist check: small netlist with every reset connected, expected to pass"
small_netlist > $work/small_good.v
if scripts/reset_sim.sh netlist $work/small_good.v check_small_good > $work/check_small_good.out 2>&1; then
  echo "  passed"
else
  echo "  FAIL: the check failed"
  tail -3 $work/check_small_good.out
  status=1
fi

# Fail the small netlist with one reset cut
small_netlist m_cand_tvalid > $work/small_cut.v
check_unknown check_small_cut "small netlist with the reset of m_cand_tvalid cut" $work/small_cut.v m_cand_tvalid

# Stop on a missing netlist, a cell without a model, a netlist that does
# not compile and a run that ends before the verdict
check_unreadable check_missing "missing netlist" "no netlist" $work/absent.v
sed 's/AND2x2_ASAP7_75t_SL reset_gate_3 /AND2x9_ASAP7_75t_SL reset_gate_3 /' $work/small_good.v > $work/small_unknown_cell.v
check_unreadable check_unknown_cell "cell AND2x9_ASAP7_75t_SL, which has no model" "cannot model the cells" \
  $work/small_unknown_cell.v
head -n -1 $work/small_good.v > $work/small_truncated.v
check_unreadable check_truncated "netlist without its endmodule" "Icarus could not compile" $work/small_truncated.v
sed 's/^endmodule$/ initial #20 $finish;\nendmodule/' $work/small_good.v > $work/small_early_finish.v
check_unreadable check_early_finish "netlist that ends the run at 20 ns" "the bench gave no verdict" \
  $work/small_early_finish.v

# Fail the routed netlist of r06, whose RTL left both tlast outputs without reset
if [ -f $old_netlist ]; then
  check_unknown check_r06 "routed netlist of r06" $old_netlist m_cand_tlast m_pred_tlast
else
  echo "reset netlist check: routed netlist of r06 not run, $old_netlist is not there"
fi

# Fail the routed netlist with the flop behind m_cand_tvalid cut from its reset
if [ -f $routed ]; then
  echo "reset netlist check: cutting the reset of m_cand_tvalid in $routed"
  if cut_routed $routed $work/routed_cut.v m_cand_tvalid > $work/cut.out 2>&1; then
    sed 's/^/  /' $work/cut.out
    check_unknown check_routed_cut "routed netlist with the reset of m_cand_tvalid cut" $work/routed_cut.v m_cand_tvalid
  else
    echo "  FAIL: could not cut the reset of m_cand_tvalid"
    tail -3 $work/cut.out
    status=1
  fi
elif [ $# -gt 0 ]; then
  echo "reset netlist check: FAIL: no $routed to cut a reset in"
  status=1
else
  echo "reset netlist check: routed netlist with a reset cut not run, $routed is not there"
fi

exit $status
