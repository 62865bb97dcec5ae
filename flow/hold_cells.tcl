# Hold delay cells sized to the need
#
# repair_timing -hold takes one delay cell for every repair, the one with
# the most delay for its area: HB4xp67 (0.102 um2, about 30 ps at FF and
# 55 ps at SS), where most endpoints lack a few ps. HB1xp67 (0.058 um2)
# gives about 11 ps at FF. size_hold_cells gives each cell of a list the
# smallest of HOLD_CELLS that leaves the hold slack through its output at
# the margin or more, at every corner loaded, without taking the setup
# slack through it under the setup margin, or the hold slack at the driver
# of its input, which its other loads share, under the hold margin (or
# either under its own, if that is less). A cell that no size brings to
# the margin takes the size with the most hold slack that keeps setup.
# With allow_smaller 0, a cell is only made larger, and only if it is
# short of the margin. The caller updates the placement and the wires.
#
# The slacks read after each swap are not the last word: in run r19's last
# ECO round, the block's worst hold read -0.3 ps once five new cells were
# sized, where each check had passed (run r25). Every caller therefore
# ends with repair_timing -hold, which mends what the sizing left.

# HOLD_CELLS from the smallest to the largest
proc hold_cell_masters { } {
  set masters {}
  foreach name $::env(HOLD_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if { $master == "NULL" } {
      stage_fail "hold cell $name is not in the library"
    }
    lappend masters [list [expr {[$master getWidth] * [$master getHeight]}] $name]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $masters] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Every instance of a hold cell
proc hold_cells { } {
  set masters [hold_cell_masters]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $masters [[$inst getMaster] getName]] >= 0 } {
      lappend cells $inst
    }
  }
  return $cells
}

# Hold and setup slack through a cell's output, and hold slack at the
# driver of its input, which also covers the driver's other loads: a
# smaller cell loads the driver less and speeds those up
proc hold_cell_slacks { inst } {
  set name [$inst getName]
  set output [sta::find_pin "$name/Y"]
  set input_net [[$inst findITerm A] getNet]
  if { $output == "NULL" || $input_net == "NULL" } {
    stage_fail "no timing pin or input net at $name"
  }
  set driver ""
  foreach iterm [$input_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if { $driver == "" } {
    foreach bterm [$input_net getBTerms] {
      set driver [get_ports -quiet [$bterm getName]]
    }
  }
  if { $driver == "" || $driver == "NULL" } {
    stage_fail "no driver of the input of $name"
  }
  set values [list [get_property $output slack_min] [get_property $output slack_max] \
    [get_property $driver slack_min]]
  foreach value $values {
    if { ![string is double -strict $value] } {
      stage_fail "no slack at $name or its driver: '$value'"
    }
  }
  return $values
}

proc size_hold_cells { cells hold_margin setup_margin allow_smaller } {
  set masters [hold_cell_masters]
  set block [ord::get_db_block]
  set smaller 0
  set larger 0
  set short 0
  set area_before 0
  set area_after 0
  foreach inst $cells {
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    set index_before [lsearch -exact $masters $original]
    if { $index_before < 0 } {
      stage_fail "$name is no hold cell ($original)"
    }
    set area_before [expr {$area_before + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    lassign [hold_cell_slacks $inst] hold_before setup_before driver_before
    set candidates $masters
    if { !$allow_smaller } {
      set candidates [lrange $masters $index_before end]
    }
    if { $allow_smaller || $hold_before < $hold_margin } {
      set floor [expr {min($setup_margin, $setup_before)}]
      set driver_floor [expr {min($hold_margin, $driver_before)}]
      set choice ""
      set fallback $original
      set fallback_hold $hold_before
      foreach master $candidates {
        if { $master != [[$inst getMaster] getName] } {
          replace_cell $name $master
        }
        lassign [hold_cell_slacks $inst] hold setup driver_hold
        if { $setup < $floor || $driver_hold < $driver_floor } {
          continue
        }
        if { $hold >= $hold_margin } {
          set choice $master
          break
        }
        if { $hold > $fallback_hold } {
          set fallback $master
          set fallback_hold $hold
        }
      }
      if { $choice == "" } {
        set choice $fallback
        incr short
      }
      if { $choice != [[$inst getMaster] getName] } {
        replace_cell $name $choice
      }
    }
    set index_after [lsearch -exact $masters [[$inst getMaster] getName]]
    if { $index_after < $index_before } {
      incr smaller
    } elseif { $index_after > $index_before } {
      incr larger
    }
    set area_after [expr {$area_after + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts [format "hold cells sized: %d cells, %d smaller, %d larger, %d short of the margin, %.1f um2 before, %.1f after" \
    [llength $cells] $smaller $larger $short [expr {$area_before / $dbu2}] [expr {$area_after / $dbu2}]]
}
