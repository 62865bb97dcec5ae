# Threshold-voltage swaps on the routed database
#
# Each line of VT_SWAP_LIST names an instance and the master it takes: the
# same cell in another flavour, with the same size and pin shapes, so that
# the wires stay as they are and only the GDS changes. The stage reads
# VT_SWAP_FROM.odb and writes VT_SWAP_TO.odb, both in the build folder, and
# reports slack on the extraction VT_SWAP_SPEF.spef. Run it with make tcl
# SCRIPT=flow/vt_swap.tcl and the four names in the environment, then the
# final stage with FINAL_FROM set to VT_SWAP_TO.

set stage_input $::env(BUILD_DIR)/$::env(VT_SWAP_FROM).odb
set stage_corners {slow fast}
set stage_timing 0
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Pin shapes of a master, by pin name
proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set lines [split [read [open $::env(VT_SWAP_LIST)]] "\n"]
set swaps 0
foreach line $lines {
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  if { [llength $line] != 2 } {
    stage_fail "vt swap: line '$line' is not an instance and a master"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    stage_fail "vt swap: no instance $name"
  }
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    stage_fail "vt swap: no master $master_name"
  }
  set former [$inst getMaster]
  if { [$former getWidth] != [$master getWidth] || [$former getHeight] != [$master getHeight] ||
       [pin_shapes $former] != [pin_shapes $master] } {
    stage_fail "vt swap: $master_name differs from [$former getName] in size or pin shapes"
  }
  puts "vt swap: $name from [$former getName] to $master_name"
  $inst swapMaster $master
  incr swaps
}
if { $swaps == 0 } {
  stage_fail "vt swap: $::env(VT_SWAP_LIST) lists no swap"
}

# Timing on the former extraction, with both corners
foreach corner $stage_corners {
  read_spef -corner $corner $::env(BUILD_DIR)/$::env(VT_SWAP_SPEF).spef
}
read_constraints 1
set_propagated_clock [all_clocks]
report_corner_slacks $stage_corners
puts "vt swap: $swaps instances"
finish_stage $::env(VT_SWAP_TO)
