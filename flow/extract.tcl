# Extraction of the routed block

# The main route's filled database (6_1_fill) or the ECO's (EXTRACT_FROM)
set extract_from 6_1_fill
if { [info exists ::env(EXTRACT_FROM)] && $::env(EXTRACT_FROM) != "" } {
  set extract_from $::env(EXTRACT_FROM)
}
set stage_input $::env(BUILD_DIR)/$extract_from.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

rename_clashing_nets
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$extract_from.spef
puts "$extract_from.spef: written in [expr {[clock seconds] - $stage_start}] s"
