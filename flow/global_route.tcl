# Global routing, antenna check and timing repair on routed wires

set stage_input $::env(BUILD_DIR)/4_2_repair.odb
set stage_corners {slow fast}
set stage_timing 1
set stage_tree_built 1
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set reports $build/reports

# Hold repair covers the scan chains too
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Layers: signals on M2 to M7, clocks from M4 up. Each layer keeps a share of
# its tracks for the detailed router (GRT_ADJUSTMENT).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_ADJUSTMENT)

pin_access
proc route_or_fail { args } {
  global build
  if { [catch { global_route {*}$args } error] } {
    write_db $build/5_1_grt_failed.odb
    stage_fail "global routing: $error (database in 5_1_grt_failed.odb)"
  }
}
route_or_fail -congestion_report_file $reports/5_1_congestion.rpt -verbose {*}$::env(GRT_ARGS)

estimate_parasitics -global_routing
puts "before repair on global routes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair slew and capacitance, then setup and hold, on global-route wires
set_max_fanout $::env(MAX_FANOUT) [current_design]
source $::env(PROJECT_ROOT)/flow/repeaters.tcl
repair_design_small_buffers 1 -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt {*}$::env(GRT_ARGS)

estimate_parasitics -global_routing
unset_dont_use $::env(SLVT_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(GRT_REPAIR_TNS_PERCENT)
# The delay cells (HB*, barred with the other *xp* cells) serve hold alone
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 10
# Each new delay cell then takes the smallest size that leaves the ECO's
# hold margin on this estimate (flow/hold_cells.tcl), and the repair runs
# once more on what the sizing left
source $::env(PROJECT_ROOT)/flow/hold_cells.tcl
size_hold_cells [hold_cells] $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) 1
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 10
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt {*}$::env(GRT_ARGS)

# ASAP7's technology LEF has no antenna rules; the check runs all the same
check_antennas -report_file $reports/5_1_antennas.rpt

if { [catch { check_placement -verbose -report_file_name $reports/5_1_grt_check.rpt } error] } {
  stage_fail "placement is not legal: $error"
}
global_connect
check_supplies

estimate_parasitics -global_routing
write_db $build/5_1_grt.odb
report_corner_slacks $stage_corners
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/5_1_grt_hold.rpt

finish_stage 5_1_grt
