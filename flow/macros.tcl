# Macro placement

set stage_input $::env(BUILD_DIR)/2_2_pins.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set halo $::env(MACRO_HALO)
set spacing $::env(MACRO_SPACING)
set site_width 0.054

# Find the two instances of a macro, the lower name first
proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  if { [llength $found] != 2 } {
    stage_fail "expected two instances of $master_name, found [llength $found]"
  }
  set ordered {}
  foreach item [lsort -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Rules, from the west-to-east data flow:
# - HIST0/1 and LINE0/1 sit against the north edge, HIST to the west and
#   LINE centred. CTX0/1 and SRC0/1 sit against the south edge, CTX to
#   the west and SRC to the east.
# - The two macros of a pair stand back to back, MACRO_SPACING apart. The
#   western one is R0 and the eastern one MY, so that each M4 pin edge faces
#   the logic beside the pair.
# - Pairs, and the core edge in front of a pin edge, stay at least
#   MACRO_SPACING apart. A pair that would break this slides east, and the
#   last pair slides west from the east edge.
set north [list \
  [list HIST fakeregfile_128x64 0.25] \
  [list LINE fakeram_256x64 0.5]]
set south [list \
  [list CTX fakeram7_128x64 0.25] \
  [list SRC fakeram_256x128 0.75]]

foreach edge {north south} {
  set pairs [set $edge]
  set previous_end $core_left
  set placements {}
  foreach pair $pairs {
    lassign $pair label master_name fraction
    lassign [instances_of $master_name] west_inst east_inst
    set master [$west_inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set pair_width [expr {2 * $width + $spacing}]
    set left [expr {$core_left + $fraction * $core_width - $pair_width / 2}]
    set left [expr {max($left, $previous_end + $spacing)}]
    lappend placements [list $label $west_inst $east_inst $left $width $height]
    set previous_end [expr {$left + $pair_width}]
  }

  # Slide the last pair back from the east edge
  set last [lindex $placements end]
  lassign $last label west_inst east_inst left width height
  set limit [expr {$core_right - $spacing - (2 * $width + $spacing)}]
  if { $left > $limit } {
    set left $limit
    lset placements end 3 $left
  }
  set previous_end [expr {$core_left}]
  foreach placement $placements {
    lassign $placement label west_inst east_inst left width height
    if { $left < $previous_end + $spacing - 1e-6 } {
      stage_fail "$label pair does not fit on the $edge edge"
    }
    set previous_end [expr {$left + 2 * $width + $spacing}]
  }

  foreach placement $placements {
    lassign $placement label west_inst east_inst left width height
    if { $edge == "north" } {
      set y [expr {$core_top - $height}]
    } else {
      set y $core_bottom
    }
    set x [expr {$core_left + round(($left - $core_left) / $site_width) * $site_width}]
    set east_x [expr {$core_left + round(($x + $width + $spacing - $core_left) / $site_width) * $site_width}]
    foreach inst [list $west_inst $east_inst] orient {R0 MY} position [list $x $east_x] {
      $inst setOrient $orient
      $inst setLocation [expr {round($position * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      odb::dbBox_create $inst \
        [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
        [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
      puts [format "%-4s %-40s %-4s at (%.3f, %.3f)" $label [$inst getName] $orient $position $y]
    }
  }
}

check_macros

finish_stage 2_3_macros
