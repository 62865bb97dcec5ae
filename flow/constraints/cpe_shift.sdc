# cpe scan shift mode

# Clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Test pins
# Hold scan_en high, so that every flop shifts its chain. Leave test_mode
# free, because the timer passes no rising clock edge through a clock gate
# whose SE is held by case analysis. test_mode reaches only that SE pin.
set_case_analysis 1 [get_ports scan_en]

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

# Every port gets 40% of the tester period outside the block, counted from
# the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# Scan chains, chain 15 on hclk and chains 0 to 14 on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ahb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[15]}]

# Core streams
set core_inputs [get_ports {s_luma_tdata* s_luma_tvalid s_luma_tlast s_nbr_tdata* s_nbr_tvalid s_nbr_tlast s_src_tdata* s_src_tvalid s_src_tlast m_cand_tready m_pred_tready}]
set core_outputs [get_ports {s_luma_tready s_nbr_tready s_src_tready m_cand_tdata* m_cand_tvalid m_cand_tlast m_pred_tdata* m_pred_tvalid m_pred_tlast}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Test mode, static while shifting
set_input_delay {*}$core_outside -max 4000 [get_ports test_mode]
set_input_delay {*}$core_outside -min 0 [get_ports test_mode]

# North and south handoff
set handoff_inputs [get_ports {north_data* north_valid south_ready}]
set handoff_outputs [get_ports {south_data* south_valid north_ready}]
set_input_delay {*}$core_outside -max 4000 $handoff_inputs
set_output_delay {*}$core_outside -max 4000 $handoff_outputs

# The copy-to-copy clock skew does not depend on the mode, so the handoff
# keeps the hold split of the functional mode: outputs change no earlier
# than 20 ps after our mean clock arrival, inputs up to 60 ps before it.
set_output_delay {*}$core_outside -min -20 $handoff_outputs
set_input_delay {*}$core_outside -min -60 $handoff_inputs

# AHB-Lite slave, with hresetn released on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_outside -max 4000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 4000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Core reset
# rst_n is asynchronous and reaches only the first stage of cpe_reset_sync.
# Its input delay only ties it to clk for the tools. The maximum delay keeps
# its wire within one core period, and hold is not checked because the
# synchronizer takes the change on whichever edge follows.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Configuration crossing
# The clocks stay asynchronous while shifting, and the crossings keep the
# bounds of the functional mode, for the reasons given there: every clk to
# hclk path enters a cpe_sync first stage or is the taken row count, which
# the fabric reads only once the request has passed its synchronizer, so
# hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The hclk to clk paths are the acknowledge toggle into its cpe_sync and the
# holding register into the core copy. The holding register is written
# before the acknowledge toggles, and the core loads it only once that
# toggle has passed its synchronizer. One core period bounds both, and
# neither needs hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
