# Detailed placement and timing repair

set stage_input $::env(BUILD_DIR)/3_3_gpl.odb
set stage_timing 1
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set reports $build/reports
estimate_parasitics -placement

# Buffer every port at its pin
# buffer_ports leaves out the clocks and the inputs under case analysis.
# Those two inputs get their buffer from insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach name {scan_en test_mode} {
  set box [[$block findBTerm $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] -location $location \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# Repair slew, capacitance and fanout in LVT
set_max_fanout $::env(MAX_FANOUT) [current_design]
source $::env(PROJECT_ROOT)/flow/repeaters.tcl
repair_design_small_buffers 1 -slew_margin $::env(SLEW_MARGIN)

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup, SLVT allowed
# Only the worst violating endpoints (REPAIR_TNS_PERCENT) are worked on, to
# keep the stage near ten minutes at this size.
unset_dont_use $::env(SLVT_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT)
detailed_placement
optimize_mirroring

# Check placement, macros and supplies
if { [catch { check_placement -verbose -report_file_name $reports/3_4_place_check.rpt } error] } {
  stage_fail "placement is not legal: $error"
}
check_macros
global_connect
check_supplies

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/3_4_place_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1

# Count cells, utilization and the SLVT share
set cells 0
set slvt 0
set buffers 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if { [$master isBlock] || [$master getName] == $::env(TAP_CELL) } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  if { [string match BUF* [$master getName]] } {
    incr buffers
  }
}
set core [$block getCoreArea]
puts [format "cells: %d (without buffers %d), SLVT: %d (%.1f%%)" \
  $cells [expr {$cells - $buffers}] $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "utilization: %.2f%% (cells, taps and macros over the core)" \
  [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]

finish_stage 3_4_place
