# Global placement

set stage_input $::env(BUILD_DIR)/2_5_scan.odb
set stage_timing 1
source $::env(PROJECT_ROOT)/flow/load.tcl

# Place from the rough scan placement, timing-driven except in CI
# The placer's own buffering and sizing are dropped, so that the placed
# area is the netlist's and repair is left to the next stage.
set timing_driven {}
if { $::env(GPL_TIMING_DRIVEN) } {
  set timing_driven {-timing_driven -keep_resize_below_overflow 0}
}
global_placement {*}$timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

check_macros

# Report timing on estimated wires
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

finish_stage 3_3_gpl
