# Pair taps and power grid

set stage_input $::env(PAIR_DIR)/2_2_pins.odb
source $::env(PROJECT_ROOT)/flow/pair/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set copy_box [[$block findInst u_row1] getBBox]
set copy_left [microns [$copy_box xMin]]
set copy_right [microns [$copy_box xMax]]
set copy_bottom [microns [$copy_box yMin]]
set copy_top [microns [[[$block findInst u_row0] getBBox] yMax]]

# Round to the 4 nm grid
proc snap { value } {
  return [expr {round($value * 250.0) / 250.0}]
}

# Cut the rows at the copies and insert taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $::env(PAIR_TAP_CELL) \
  -endcap_master $::env(PAIR_TAP_CELL) \
  -halo_width_x 0 \
  -halo_width_y 0

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place one M7 pair in the middle of the west and of the east strip. The
# pitch spans the copies in whole steps, so the straps between fall on the
# copies and are cut there; over the north and south strips they are stubs.
set m7_width 0.544
set m7_spacing 0.3
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set west_start [snap [expr {($core_x + $copy_left - $m7_pair) / 2.0}]]
set east_start [expr {($copy_right + $die_width - $core_x - $m7_pair) / 2.0}]
set m7_steps 20
set m7_pitch [snap [expr {($east_start - $west_start) / $m7_steps}]]
set east_start [expr {$west_start + $m7_steps * $m7_pitch}]
puts [format "M7 pairs at x %.3f and %.3f, pitch %.3f" $west_start $east_start $m7_pitch]

# Place M8 pairs every 1.44 um, with one pair inside the south strip and one
# inside the north strip. Straps under 0.5 um wide may stand 0.04 um apart
# and pdngen wants 1.36 um a pair, so the pairs cover two thirds of M8.
set m8_width 0.48
set m8_spacing 0.2
set m8_pitch 1.44
set m8_pair [expr {2 * $m8_width + $m8_spacing}]
set south_low [expr {$core_y + 0.1}]
set south_high [expr {$copy_bottom - $m8_pair - 0.1}]
set north_low [expr {$copy_top + 0.1}]
set north_high [expr {$die_height - $core_y - $m8_pair - 0.1}]
set m8_start ""
for { set start $south_low } { $start <= $south_high } { set start [expr {$start + 0.004}] } {
  set steps [expr {ceil(($north_low - $start) / $m8_pitch)}]
  if { $start + $steps * $m8_pitch <= $north_high } {
    set m8_start [snap $start]
    break
  }
}
if { $m8_start == "" } {
  stage_fail "no M8 pitch of $m8_pitch um puts a pair in both the north and the south strip"
}
puts [format "M8 pairs from y %.3f, pitch %.3f" $m8_start $m8_pitch]

# Centre the bump array on the die, and set the M9 straps so that each
# 16 um bump pad covers two straps of its net, 2 um and 6 um from its centre
set bump_pitch $::env(PAIR_BUMP_PITCH)
set pad 16.0
set bump_columns [expr {int(floor(($die_width - $pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $pad) / $bump_pitch)) + 1}]
set bump_x [snap [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]]
set bump_y [snap [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]]
# M9 straps of 3 um, the widest that keep the 1 um that wide M9 needs at
# an 8 um pitch. With 0.48 um M8 straps every 2.4 um and 1.6 um M9 straps,
# the grid dropped 2.8% once the copies drew their own power (run r10).
set m9_width 3.0
set m9_pitch 8.0
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m9_start [expr {fmod($bump_x - 2.0 - $core_x + 10 * $m9_pitch, $m9_pitch)}]
puts [format "bumps: %d x %d from (%.3f, %.3f), %.0f um apart" $bump_columns $bump_rows $bump_x $bump_y $bump_pitch]

# Build the grid. Each stripe's offset is the centre of its first strap,
# which is VDD.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {$west_start + $m7_width / 2 - $core_x}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$m8_start + $m8_width / 2 - $core_y}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_start
add_pdn_connect -grid core -layers {M1 M2}

# Space the cuts of every stack and array 78 nm apart (114 nm on V8),
# because pdngen's default arrays break the deck's cut spacing above M6
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join M8 to the copies' M7 supply pins
define_pdn_grid -name copies -voltage_domains CORE -macro -cells cpe
add_pdn_connect -grid copies -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

# Remove the M7 stubs and their stacks over the handoff pins in the north
# and south strips. Their M3 to M6 landing pads sit in the pins' M5 columns
# next to the copies' edges, where the router could not reach the pins
# without breaking spacing. The rails there are fed from the stubs on
# either side.
set band_left 1e9
set band_right -1e9
foreach inst_name {u_row0 u_row1} {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if { [string match {north_*} [[$iterm getMTerm] getName]] || [string match {south_*} [[$iterm getMTerm] getName]] } {
      set band_left [expr {min($band_left, [microns [[$iterm getBBox] xMin]])}]
      set band_right [expr {max($band_right, [microns [[$iterm getBBox] xMax]])}]
    }
  }
}
set band_left [expr {$band_left - 1.0}]
set band_right [expr {$band_right + 1.0}]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set layer [[[$box getBlockVia] getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if { $layer ni {M2 M3 M4 M5 M6 M7} || ($layer == "M2" && ![$box isVia]) } {
        continue
      }
      set x0 [microns [$box xMin]]
      set x1 [microns [$box xMax]]
      set y0 [microns [$box yMin]]
      set y1 [microns [$box yMax]]
      if { $x1 < $band_left || $x0 > $band_right || ($y0 >= $copy_bottom && $y1 <= $copy_top) } {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts [format "removed %d stub and stack shapes from x %.3f to %.3f in the north and south strips" \
  $removed $band_left $band_right]

# Check that each strip has both nets on M7 and, north and south, on M8
proc shapes_in { net layer x0 y0 x1 y1 } {
  set found 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != $layer } {
        continue
      }
      if { [microns [$box xMin]] >= $x0 && [microns [$box xMax]] <= $x1 &&
           [microns [$box yMin]] >= $y0 && [microns [$box yMax]] <= $y1 } {
        incr found
      }
    }
  }
  return $found
}
foreach {strip layer x0 y0 x1 y1} [list \
    west M7 0 0 $copy_left $die_height \
    east M7 $copy_right 0 $die_width $die_height \
    south M8 0 0 $die_width $copy_bottom \
    north M8 0 $copy_top $die_width $die_height] {
  foreach net {VDD VSS} {
    if { [shapes_in $net $layer $x0 $y0 $x1 $y1] == 0 } {
      stage_fail "the $strip strip has no $net strap on $layer"
    }
  }
}
puts "each strip has its VDD and VSS straps"

foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning -dont_require_terminals } error] } {
    stage_fail "grid check of $net: $error"
  }
}

# Write the feed points, three along each M9 strap under each bump pad
set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set points {}
  for { set row 0 } { $row < $bump_rows } { incr row } {
    for { set column 0 } { $column < $bump_columns } { incr column } {
      if { (($row + $column) % 2 == 0) != ($net == "VDD") } {
        continue
      }
      set x [expr {$bump_x + $column * $bump_pitch}]
      set y [expr {$bump_y + $row * $bump_pitch}]
      set straps 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
            continue
          }
          set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
          if { abs($centre - $x) > $pad / 2 } {
            continue
          }
          incr straps
          foreach step {-6 0 6} {
            set point_y [expr {$y + $step}]
            if { $point_y > [microns [$box yMin]] && $point_y < [microns [$box yMax]] } {
              lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
            }
          }
        }
      }
      if { $straps < 2 } {
        stage_fail [format "the %s bump at (%.3f, %.3f) covers %d straps" $net $x $y $straps]
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "$net: [llength $points] feed points"
}
close $sources

# Compare the points with those that signoff/cpe_pair.toml gives
proc source_lines { file } {
  set channel [open $file]
  set lines {}
  set inside 0
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^sources\.} $line] } {
      set inside 1
    }
    if { $inside } {
      lappend lines [string trim $line]
    }
    if { $inside && $line == "\]" } {
      set inside 0
    }
  }
  close $channel
  return $lines
}
if { [source_lines $build/power_sources.toml] == [source_lines $::env(PROJECT_ROOT)/signoff/cpe_pair.toml] } {
  puts "power.sources in signoff/cpe_pair.toml match this grid"
} else {
  puts "note: power.sources in signoff/cpe_pair.toml differ from $build/power_sources.toml; copy them over"
}

finish_stage 2_3_pdn
