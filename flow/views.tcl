# Liberty view of cpe at one corner

# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output. The constraints are the functional mode's
# without set_driving_cell, which write_timing_model would count into every
# arc.
set corner $::env(VIEW_CORNER)
set stage_input $::env(VIEW_DB)
set stage_corners [list $corner]
set stage_timing 1
set stage_tree_built 1
source $::env(PROJECT_ROOT)/flow/load.tcl

array set view_tag {slow ss typical tt fast ff}
set views $::env(VIEWS_DIR)
file mkdir $views
set view_file $views/cpe_$view_tag($corner).lib
set model_file $view_file.model

set_propagated_clock [all_clocks]

proc read_wires { } {
  if { $::env(VIEW_SPEF) == "" } {
    puts "no SPEF: wires estimated from placement"
    estimate_parasitics -placement
  } elseif { [catch { read_spef $::env(VIEW_SPEF) } error] } {
    stage_fail "reading $::env(VIEW_SPEF): $error"
  }
}

# Write the model before anything is timed on the wires. write_timing_model
# takes the set_load off the outputs while it times them, but a net reduced
# earlier in the session keeps the load it was reduced with, and the
# clock-to-output tables then count the 5 fF twice.
read_wires
write_timing_model -library_name cpe_$view_tag($corner) -cell_name cpe $model_file
puts "wrote the model to $model_file"

# Read the wires again, since the model's timing left the output nets
# reduced without their load
read_wires
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Read the model's arcs: the clock of each pin, its check tables, and the
# load axis, values and capacitance of its clock-to-output tables
proc read_model { file } {
  set handle [open $file]
  set arcs {}
  set pin ""
  set type ""
  set table ""
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
      set table ""
    } elseif { [regexp {^\s*bus\(} $line] } {
      set pin ""
    } elseif { $pin != "" && [regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance] } {
      dict set arcs $pin capacitance $capacitance
    } elseif { [regexp {related_pin : "([^"]+)";} $line -> clock] } {
      dict set arcs $pin clock $clock
    } elseif { [regexp {timing_type : (\w+);} $line -> type] } {
      if { ![regexp {^(setup_rising|hold_rising|rising_edge|(min|max)_clock_tree_path)$} $type] } {
        close $handle
        stage_fail "$pin has a $type arc, which the view writer does not handle"
      }
    } elseif { [regexp {^\s*(\w+)\([^"]*\)\s*\{$} $line -> table] } {
      if { $type == "rising_edge" && [string match cell_* $table] } {
        dict set arcs $pin delays $table {}
      } elseif { [regexp {^(setup|hold)_rising$} $type] && [string match *_constraint $table] } {
        dict set arcs $pin checks $type,[lindex [split $table _] 0] {}
      } else {
        set table ""
      }
    } elseif { [string match cell_* $table] && [regexp {index_1\("([^"]+)"\)} $line -> axis] } {
      dict set arcs $pin delays $table axis [split [string map {" " ""} $axis] ,]
    } elseif { [string match cell_* $table] && [regexp {values\("([^"]+)"\)} $line -> values] } {
      dict set arcs $pin delays $table values [split [string map {" " ""} $values] ,]
    }
  }
  close $handle
  return $arcs
}

# Value of a table at a load, linear between and beyond its points, as the
# timer reads it
proc table_value { axis values load } {
  set last [expr {[llength $axis] - 1}]
  for { set i 0 } { $i < $last - 1 && $load > [lindex $axis [expr {$i + 1}]] } { incr i } {
  }
  lassign [lrange $axis $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set arcs [read_model $model_file]
foreach port [concat [all_inputs] [all_outputs]] {
  set model_port([get_name $port]) $port
}

# Time every port from the clock pin, with no budget and no uncertainty, as
# the model does
set_clock_uncertainty 0 [all_clocks]
dict for {pin arc} $arcs {
  if { ![dict exists $arc clock] } {
    continue
  }
  if { [dict exists $arc checks] } {
    set_input_delay 0 -clock [dict get $arc clock] $model_port($pin)
  } else {
    set_output_delay 0 -clock [dict get $arc clock] $model_port($pin)
  }
}

proc worst_path { args } {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  return [lindex $paths 0]
}

# Measure each check with the derates, which write_timing_model leaves out.
# A top derates the view's delay arcs but not its checks, so the checks
# carry the block's derates and the delay arcs stay nominal. The margin is
# that of the worst path, taken as the model takes it.
set checks 0
dict for {pin arc} $arcs {
  if { ![dict exists $arc checks] } {
    continue
  }
  foreach check [dict keys [dict get $arc checks]] {
    lassign [split $check ,] type edge
    set delay [expr {$type == "setup_rising" ? "max" : "min"}]
    set end [worst_path -${edge}_from $model_port($pin) -path_delay $delay]
    if { $end == "" } {
      stage_fail "the model has a $type $edge check at $pin, but no path from it was found"
    }
    set data [$end data_arrival_time]
    set clock [$end target_clk_delay]
    if { $delay == "max" } {
      set margin [expr {$data - $clock + [$end margin]}]
    } else {
      set margin [expr {$clock - $data + [$end margin]}]
    }
    dict set arcs $pin checks $check [sta::time_sta_ui $margin]
    incr checks
  }
}
puts "measured $checks checks with the derates"

# Measure each clock-to-output without the derates, at the constraints' load.
# The model's tables hold the driving cell alone beyond the load it was
# timed with, which leaves out the wire's resistance into the load (32 ps
# at scan_out[14] at SS in run r06). Each table is moved to the arrival
# measured at that load.
# The block's earliest arrival at an output runs 8 to 26 ps (5%) shorter
# than its latest, beyond the derates, because min analysis takes the
# cells' smaller pin capacitance, on the clock tree too (run r09). One arc
# can't carry both, and a timer keeps only one of two equal arcs, so an
# early view of its own (cpe_ss_early.lib and so on) carries arcs moved to
# the earliest arrival, for a top to read for min analysis.
unset_timing_derate
set delays 0
dict for {pin arc} $arcs {
  if { ![dict exists $arc delays] } {
    continue
  }
  set port $model_port($pin)
  set load [expr {[dict get $arc capacitance] + [sta::capacitance_sta_ui \
    [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]}]
  foreach table [dict keys [dict get $arc delays]] {
    set edge [lindex [split $table _] 1]
    set axis [dict get $arcs $pin delays $table axis]
    set values [dict get $arcs $pin delays $table values]
    foreach {delay key} {max shift min early} {
      set end [worst_path -${edge}_to $port -path_delay $delay]
      if { $end == "" } {
        stage_fail "the model has a $table arc at $pin, but no $delay path to it was found"
      }
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      dict set arcs $pin delays $table $key [expr {$arrival - [table_value $axis $values $load]}]
    }
    if { [dict get $arcs $pin delays $table early] > [dict get $arcs $pin delays $table shift] } {
      stage_fail "$pin $table: the earliest arrival lies after the latest"
    }
    incr delays
  }
}
puts "measured $delays clock-to-output arcs without the derates, latest and earliest"

# Values of one table line, moved by the measured change
proc moved_line { pin type table line key } {
  if { ![regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head old tail] } {
    return [list $line 0.0 ""]
  }
  if { [regexp {^(setup|hold)_rising$} $type] && [string match *_constraint $table] } {
    if { $key != "shift" } {
      stage_fail "$pin $type: the early view moves no check"
    }
    set new [dict get $::arcs $pin checks $type,[lindex [split $table _] 0]]
    return [list [format "%s%.5f%s" $head $new $tail] [expr {$new - $old}] checks]
  }
  if { $type == "rising_edge" && [string match cell_* $table] } {
    set change [dict get $::arcs $pin delays $table $key]
    set new {}
    foreach value [split [string map {" " ""} $old] ,] {
      lappend new [format %.5f [expr {$value + $change}]]
    }
    return [list "$head[join $new ,]$tail" $change delays]
  }
  return [list $line 0.0 ""]
}

# One timing group of a pin with its tables moved
proc moved_group { pin lines key } {
  global written largest
  set type ""
  set table ""
  set result {}
  foreach line $lines {
    if { [regexp {timing_type : (\w+);} $line -> type] } {
      set table ""
    } elseif { [regexp {^\s*(\w+)\([^"]*\)\s*\{$} $line -> table] } {
    } elseif { $table != "" && [regexp {^\s*values\(} $line] } {
      lassign [moved_line $pin $type $table $line $key] line change group
      if { $group != "" } {
        incr written
        if { abs($change) > abs([lindex $largest($group) 0]) } {
          set largest($group) [list $change "$pin $type $table $key"]
        }
      }
      set table ""
    }
    lappend result $line
  }
  return [list $type $result]
}

# Copy the model into the late and the early view with the measured values
set early_file $views/cpe_$view_tag($corner)_early.lib
set input [open $model_file]
set output [open $view_file w]
set early_output [open $early_file w]
set pin ""
set group_lines {}
set depth 0
set written 0
set largest(checks) {0.0 ""}
set largest(delays) {0.0 ""}
while { [gets $input line] >= 0 } {
  # Collect each timing group whole, to write it into both views
  if { $depth > 0 || [regexp {^\s*timing\(\)\s*\{} $line] } {
    lappend group_lines $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if { $depth > 0 } {
      continue
    }
    lassign [moved_group $pin $group_lines shift] type moved
    puts $output [join $moved "\n"]
    if { $type == "rising_edge" } {
      lassign [moved_group $pin $group_lines early] type moved
    }
    puts $early_output [join $moved "\n"]
    set group_lines {}
    continue
  }

  # Name the corner in the operating conditions too, after the nominal ones
  regexp {^\s*nom_temperature\s*:\s*([0-9.-]+);} $line -> nominal_temperature
  if { [regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+);} $line -> indent voltage] } {
    set conditions [format "%s_%sv_%sc" $view_tag($corner) [string map {. p} $voltage] \
      [expr {round($nominal_temperature)}]]
    append line "\n\n$indent" "operating_conditions ($conditions) \{\n" \
      "$indent  process : 1.0;\n" \
      "$indent  temperature : $nominal_temperature;\n" \
      "$indent  voltage : $voltage;\n" \
      "$indent\}\n" \
      "${indent}default_operating_conditions : $conditions;"
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  puts $output $line
  if { [regexp {^library \(cpe_\w+\) \{$} $line] } {
    set line "library (cpe_$view_tag($corner)_early) \{"
  }
  puts $early_output $line
}
close $input
close $output
close $early_output
if { $depth != 0 } {
  file delete $view_file $early_file
  stage_fail "the model ends inside a timing group"
}

if { $written != $checks + 2 * $delays } {
  file delete $view_file $early_file
  stage_fail "$written tables written for [expr {$checks + 2 * $delays}] measured"
}
file delete $model_file
foreach group {checks delays} {
  lassign $largest($group) change where
  puts [format "largest change to the %s: %+.1f ps (%s)" $group $change $where]
}
puts "wrote $view_file and $early_file"
