# Pins

set stage_input $::env(BUILD_DIR)/2_1_floorplan.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set margin $::env(CORE_MARGIN)
set pin_length 0.5

# List the ports that match the patterns, in pattern order, bus bits ascending
proc ports_of { patterns } {
  set ordered {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $ordered $name] < 0 } {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        regsub {\[\d+\]$} $name {} base
        lappend matches [list $base $bit $name]
      }
    }
    foreach item [lsort -index 0 [lsort -integer -index 1 $matches]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# Snap a coordinate to a routing track of a layer
proc on_track { value layer } {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { [[[[ord::get_db] getTech] findLayer $layer] getDirection] == "HORIZONTAL" } {
    set pattern [$grid getGridPatternY 0]
  } else {
    set pattern [$grid getGridPatternX 0]
  }
  lassign $pattern origin count step
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

# Spread pins evenly from top to bottom on a side edge, layers alternating
proc place_side { names x low high } {
  global pin_length
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set width [expr {$layer == "M4" ? 0.024 : 0.032}]
    set y [on_track [expr {$high - ($index + 0.5) * $step}] $layer]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $pin_length $width] -force_to_die_boundary
    incr index
  }
  puts [format "%d pins from y %.2f to %.2f, %.3f um apart" $count $low $high $step]
}

set middle [on_track [expr {$die_height / 2}] M4]
set gap 2.0
set low [expr {$margin + 1.0}]
set high [expr {$die_height - $margin - 1.0}]

# Place the core clock at mid-height on M4
place_pin -pin_name clk -layer M4 -location [list 0 $middle] \
  -pin_size [list $pin_length 0.024] -force_to_die_boundary
puts [format "clk at y %.3f" $middle]

# Place the west streams above the clock
set west_upper [ports_of {s_luma_* s_nbr_* s_src_*}]
place_side $west_upper 0 [expr {$middle + $gap}] $high

# Place resets, test and AHB pins below it
set west_lower [ports_of {rst_n hclk hresetn scan_en test_mode scan_in* ahb_*}]
place_side $west_lower 0 $low [expr {$middle - $gap}]

# Place the east streams and scan outputs
set east [ports_of {m_pred_* m_cand_* scan_out*}]
place_side $east $die_width $low $high

# Place north and south pins on M5, centred, bit for bit on the same x
set north [ports_of {north_data* north_valid north_ready}]
set pitch 0.48
set count [llength $north]
set centre [expr {$die_width / 2}]
set index 0
foreach name $north {
  set x [on_track [expr {$centre + ($index - ($count - 1) / 2.0) * $pitch}] M5]
  regsub {^north} $name south partner
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  place_pin -pin_name $partner -layer M5 -location [list $x 0] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  incr index
}
puts [format "%d north and %d south pins centred at x %.2f, %.2f um apart" $count $count $centre $pitch]

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  stage_fail "ports without a pin: [lrange $unplaced 0 20]"
}

finish_stage 2_2_pins
