# Timing repair after the clock tree

set stage_input $::env(BUILD_DIR)/4_1_cts.odb
set stage_corners {slow fast}
set stage_timing 1
set stage_tree_built 1
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set reports $build/reports

# The port budgets count from the registers' mean clock arrival.
# scan_en is left free so that hold repair covers the chains.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains by the clock tree, before any repair
source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl
reorder_scan_chains $build/scan_chains.txt
global_connect
estimate_parasitics -placement
report_corner_slacks $stage_corners

# Repair setup on the worst endpoints
# Hold waits for global routes. On placement wires it asked for 6,233
# delay buffers (2.2% of the area) in run r08, where the routed wires of
# r06 had needed few.
unset_dont_use $::env(SLVT_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS_PERCENT)
detailed_placement
optimize_mirroring
estimate_parasitics -placement

if { [catch { check_placement -verbose -report_file_name $reports/4_2_repair_check.rpt } error] } {
  stage_fail "placement is not legal: $error"
}
global_connect
check_supplies

write_db $build/4_2_repair.odb
report_corner_slacks $stage_corners
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/4_2_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/4_2_repair_hold.rpt
puts "4_2_repair: written in [expr {[clock seconds] - $stage_start}] s"
