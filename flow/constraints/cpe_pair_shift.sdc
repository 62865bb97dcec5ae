# cpe_pair scan shift mode

# Clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Test pins
# Hold scan_en high and leave test_mode free, as each copy's own shift mode
# does, so that every flop shifts its chain and the copies' clock gates keep
# their clock.
set_case_analysis 1 [get_ports scan_en]

# Tied outputs of the copies
# cpe ties ahb_hresp to OKAY and the unused top bits of m_cand_tdata and
# south_data to 0, so its view has no arc to those pins. They are held at 0
# here, or the pair ports behind them would show as unconstrained.
set tied_pins [get_pins {u_row0/ahb_hresp u_row1/ahb_hresp}]
for {set bit 51} {$bit < 64} {incr bit} {
    lappend tied_pins [get_pins "u_row0/m_cand_tdata\[$bit\]"] [get_pins "u_row1/m_cand_tdata\[$bit\]"]
}
for {set bit 40} {$bit < 64} {incr bit} {
    lappend tied_pins [get_pins "u_row0/south_data\[$bit\]"] [get_pins "u_row1/south_data\[$bit\]"]
}
set_case_analysis 0 $tied_pins

# cpe ties ahb_hreadyout high, since its slave never inserts wait states
set_case_analysis 1 [get_pins {u_row0/ahb_hreadyout u_row1/ahb_hreadyout}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Output loads
set_load 5 [all_outputs]

# The pair has no registers of its own, so each port counts from the clock
# arrival at the registers of the copy it serves. That is the copy's clock
# pin plus the insertion delay that the copy's view gives. Every port gets
# 40% of the tester period outside, as in the shift mode of cpe.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] cpe_pair_budget.tcl]

# West streams
foreach {copy side} {u_row0 a u_row1 b} {
    copy_budget input $copy clk 4000 0 [get_ports "s_*_tdata_$side* s_*_tvalid_$side s_*_tlast_$side"]
    copy_budget output $copy clk 4000 0 [get_ports "s_*_tready_$side"]
}

# East streams
foreach {copy side} {u_row0 a u_row1 b} {
    copy_budget output $copy clk 4000 0 [get_ports "m_*_tdata_$side* m_*_tvalid_$side m_*_tlast_$side"]
    copy_budget input $copy clk 4000 0 [get_ports "m_*_tready_$side"]
}

# North handoff of u_row0 and south handoff of u_row1
# The copies outside the pair may be clocked up to 80 ps apart from these,
# so the handoff keeps the hold split of cpe: inputs may change 60 ps
# before the mean clock arrival of the copy, outputs no earlier than 20 ps after.
copy_budget input u_row0 clk 4000 -60 [get_ports {north_data* north_valid}]
copy_budget output u_row0 clk 4000 -20 [get_ports north_ready]
copy_budget output u_row1 clk 4000 -20 [get_ports {south_data* south_valid}]
copy_budget input u_row1 clk 4000 -60 [get_ports south_ready]

# AHB-Lite slaves
foreach {copy side} {u_row0 a u_row1 b} {
    copy_budget input $copy hclk 4000 0 [get_ports "ahb_hsel_$side ahb_haddr_$side* ahb_htrans_$side* ahb_hwrite_$side ahb_hsize_$side* ahb_hwdata_$side* ahb_hready_$side"]
    copy_budget output $copy hclk 4000 0 [get_ports "ahb_hrdata_$side* ahb_hreadyout_$side ahb_hresp_$side"]
}

# hresetn is shared and released on hclk. It is budgeted against u_row0,
# whose view is the same as that of u_row1.
copy_budget input u_row0 hclk 4000 0 [get_ports hresetn]

# test_mode is shared and static while shifting, budgeted the same way on clk
copy_budget input u_row0 clk 4000 0 [get_ports test_mode]

# Scan ports, chain 15 on hclk and chains 0 to 14 on clk
foreach {copy side} {u_row0 a u_row1 b} {
    set core_scan_in {}
    set core_scan_out {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend core_scan_in [get_ports "scan_in_$side\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out_$side\[$chain\]"]
    }
    copy_budget input $copy clk 4000 0 $core_scan_in
    copy_budget output $copy clk 4000 0 $core_scan_out
    copy_budget input $copy hclk 4000 0 [get_ports "scan_in_$side\[15\]"]
    copy_budget output $copy hclk 4000 0 [get_ports "scan_out_$side\[15\]"]
}

# Core reset
# rst_n is asynchronous and reaches only the reset synchronizers inside the
# copies. Its input delay only ties it to clk for the tools. The maximum
# delay keeps its wire within one core period, and hold is not checked
# because each synchronizer takes the change on whichever edge follows.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
