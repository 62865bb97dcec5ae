# Detailed routing

# The main route (5_1_grt to 5_2_route), the ECO's (6_2_eco to
# 6_3_eco_route) or its last round's (6_5_hold to 6_6_hold_route)
set stage_input $::env(BUILD_DIR)/$::env(ROUTE_FROM).odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set reports $build/reports

# The ECO's last round passes a routed database on when it changes nothing
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" &&
       [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
if { $unrouted == 0 } {
  puts "every signal net has its wires: nothing to route"
  finish_stage $::env(ROUTE_TO)
  exit
}

if { ![grt::have_routes] } {
  stage_fail "the database has no global routes"
}

# The seed is fixed so that a run repeats at the same thread count
# The layers come from set_routing_layers when the database is read
detailed_route \
  -output_drc $reports/$::env(ROUTE_TO)_drc.rpt \
  -or_seed 42 \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $reports/5_2_antennas.rpt

set violations [detailed_route_num_drvs]
puts "router violations: $violations"

finish_stage $::env(ROUTE_TO)
