# Floorplan

set stage_input $::env(BUILD_DIR)/1_synth.v
source $::env(PROJECT_ROOT)/flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Measure the netlist
set cell_area 0.0
set buffer_area 0.0
set buffer_count 0
set macro_area 0.0
set macro_count 0
set macro_heights 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    set macro_heights [expr {$macro_heights + double([$master getHeight]) / $dbu}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if { [string match BUF* $name] } {
    set buffer_area [expr {$buffer_area + $area}]
    incr buffer_count
  }
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt] } {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flop_count
  }
}
set cell_count [expr {[llength [$block getInsts]] - $macro_count}]
puts [format "cells: %d, %.1f um2" $cell_count $cell_area]
puts [format "cells without buffers: %d, %.1f um2" [expr {$cell_count - $buffer_count}] [expr {$cell_area - $buffer_area}]]
puts [format "macros: %d, %.1f um2" $macro_count $macro_area]
puts [format "flops: %d, scan twins add %.1f um2" $flop_count $scan_growth]

# Remove the synthesis buffers
# ABC strings chains of BUFx2 along high-fanout nets, ten loads to a link,
# which cost up to 900 ps. Repair builds proper trees once cells are placed.
remove_buffers
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "cells after buffer removal: %d, %.1f um2" \
  [expr {[llength [$block getInsts]] - $macro_count}] $cell_area]

# Size the core
# The area counts cells as they will be placed (without the synthesis
# buffers and with flops as their scan twins), macros and taps. Taps follow
# the core, so the size is found by iteration. Every row segment ends in two
# end caps, and each macro splits the rows beside it. Inner taps stand in
# every other row, one per twice the distance.
set tap [$db findMaster $::env(TAP_CELL)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_area [expr {$placed_area / $utilization}]
for { set pass 0 } { $pass < 4 } { incr pass } {
  set width [expr {sqrt($core_area / $aspect)}]
  set rows [expr {$aspect * $width / $row_height}]
  set segments [expr {$rows + ($macro_heights + $macro_count * $::env(MACRO_HALO)) / $row_height}]
  set taps [expr {2 * $segments + $rows / 2 * floor($width / (2 * $::env(TAP_DISTANCE)))}]
  set core_area [expr {($placed_area + $taps * $tap_area) / $utilization}]
}

# Round the height to 2.16 um, a multiple of both the row height and the M4
# pitch, so that macros flush with the north edge keep their pins on tracks.
# Of the nearby heights and widths, take the pair that strays least from the
# targets, each error taken against its tolerance (1 point, 1%).
set height_step 2.16
set used_area [expr {$core_area * $utilization}]
set best 1e9
foreach height [list \
  [expr {floor(sqrt($core_area * $aspect) / $height_step) * $height_step}] \
  [expr {ceil(sqrt($core_area * $aspect) / $height_step) * $height_step}]] {
  set exact_area [expr {round($core_area / $height / $site_width)}]
  set exact_aspect [expr {round($height / $aspect / $site_width)}]
  for { set sites [expr {min($exact_area, $exact_aspect)}] } { $sites <= max($exact_area, $exact_aspect) } { incr sites } {
    set width [expr {$sites * $site_width}]
    set utilization_error [expr {abs(100.0 * $used_area / ($width * $height) - $::env(CORE_UTILIZATION))}]
    set aspect_error [expr {100.0 * abs($height / $width / $aspect - 1.0)}]
    set error [expr {max($utilization_error, $aspect_error)}]
    if { $error < $best } {
      set best $error
      set derived_width $width
      set derived_height $height
    }
  }
}
puts [format "taps: about %.0f, %.1f um2" $taps [expr {$taps * $tap_area}]]
puts [format "derived core: %.3f x %.3f um at %s%% and height/width %s" \
  $derived_width $derived_height $::env(CORE_UTILIZATION) $aspect]

set core_width $derived_width
set core_height $derived_height
if { $::env(CORE_WIDTH) != "" } {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
  puts [format "committed core: %.3f x %.3f um" $core_width $core_height]
}
set utilization_now [expr {100.0 * ($placed_area + $taps * $tap_area) / ($core_width * $core_height)}]
puts [format "expected utilization: %.2f%%" $utilization_now]

# Build the die and rows
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts [format "die: %.3f x %.3f um" $die_width $die_height]

# Give every tie pin its own cell
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set tie_cell [lindex [get_lib_cells [file dirname $tie]] 0]
  set tie_lib [get_name [get_property $tie_cell library]]
  repair_tie_fanout -separation 0 $tie_lib/$tie
}

finish_stage 2_1_floorplan
