# cpe functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Test pins
# Hold scan_en and test_mode low, so that the scan muxes pass functional
# data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros get 10% instead of 5%, because the kit models them at the
# typical corner only.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Output loads
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# West streams
set west_inputs [get_ports {s_luma_tdata* s_luma_tvalid s_luma_tlast s_nbr_tdata* s_nbr_tvalid s_nbr_tlast s_src_tdata* s_src_tvalid s_src_tlast}]
set west_outputs [get_ports {s_luma_tready s_nbr_tready s_src_tready}]
set_input_delay {*}$core_outside -max 400 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 400 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East streams
set east_outputs [get_ports {m_cand_tdata* m_cand_tvalid m_cand_tlast m_pred_tdata* m_pred_tvalid m_pred_tlast}]
set east_inputs [get_ports {m_cand_tready m_pred_tready}]
set_output_delay {*}$core_outside -max 500 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs
set_input_delay {*}$core_outside -max 500 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs

# North and south handoff
set handoff_inputs [get_ports {north_data* north_valid south_ready}]
set handoff_outputs [get_ports {south_data* south_valid north_ready}]
set_input_delay {*}$core_outside -max 550 $handoff_inputs
set_output_delay {*}$core_outside -max 550 $handoff_outputs

# Abutted copies may be clocked up to 80 ps apart, and the hold budget
# splits that skew between the two sides of the handoff. Our outputs must
# not change until 20 ps after our mean clock arrival, and our inputs may
# change 60 ps before it, which hold repair at the input registers covers.
# The wrap store of the column meets the same output contract.
set_output_delay {*}$core_outside -min -20 $handoff_outputs
set_input_delay {*}$core_outside -min -60 $handoff_inputs

# AHB-Lite slave, with hresetn released on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_outside -max 800 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 800 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan ports, chain 15 on hclk and chains 0 to 14 on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ahb_outside -max 800 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_outside -max 800 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[15]}]

# Core reset
# rst_n is asynchronous and reaches only the first stage of cpe_reset_sync.
# Its input delay only ties it to clk for the tools. The maximum delay keeps
# its wire within one core period, and hold is not checked because the
# synchronizer takes the change on whichever edge follows.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Configuration crossing
# The clk to hclk paths are the request toggle and two status bits into
# their cpe_sync first stages, and the core's taken row count, which the
# fabric reads only in the cycle in which the request leaves its
# synchronizer, two hclk cycles after the count last changed. The bound
# keeps the wires short, and hold is not checked because the second stage
# absorbs an early change and the count is stable long before and after.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The hclk to clk paths are the acknowledge toggle into its cpe_sync and the
# holding register into the core copy. The holding register is written
# before the acknowledge toggles, and the core loads it only once that
# toggle has passed its synchronizer. One core period bounds both, and
# neither needs hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
