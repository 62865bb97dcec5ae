# Filler cells in every free site

# The main route (5_2_route to 6_1_fill), the ECO's (6_3_eco_route to
# 6_4_eco_fill) or its last round's (6_6_hold_route to 6_7_hold_fill)
set stage_input $::env(BUILD_DIR)/$::env(FILL_FROM).odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set reports $build/reports

# Fill every free site
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies

if { [catch { check_placement -verbose -report_file_name $reports/$::env(FILL_TO)_check.rpt } error] } {
  stage_fail "placement is not legal: $error"
}

finish_stage $::env(FILL_TO)
