# Final database, DEF, netlist and parasitics, with timing on extracted wires

# The ECO's last filled database, or another stage given as FINAL_FROM
set final_from 6_7_hold_fill
if { [info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) != "" } {
  set final_from $::env(FINAL_FROM)
}
set stage_input $::env(BUILD_DIR)/$final_from.odb
set stage_corners {slow fast}
# The constraints are read once the extracted wires are in (below)
set stage_timing 0
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set reports $build/reports

global_connect
check_supplies
if { [catch { check_placement -verbose -report_file_name $reports/6_final_check.rpt } error] } {
  stage_fail "placement is not legal: $error"
}

rename_clashing_nets

# The database and the DEF come before extraction, which drops the router's
# patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# ASAP7 has one set of extraction rules, which serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# Time the extracted wires at each corner. The extraction alone leaves the
# timer on pin loads only, which read 75 ps better than sign-off in run r06.
foreach corner $stage_corners {
  read_spef -corner $corner $build/6_final.spef
}

# The constraints come after the SPEF, so that the port budgets count from
# the register nearest the mean clock arrival on the extracted wires, as in
# sign-off (flow/eco.tcl)
read_constraints 1
set_propagated_clock [all_clocks]
report_corner_slacks $stage_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/6_final_hold.rpt
puts "6_final: written in [expr {[clock seconds] - $stage_start}] s"
