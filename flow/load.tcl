# Session setup

set_thread_count $::env(NUM_CORES)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeregfile_128x64}
set stage_start [clock seconds]

proc stage_fail { message } {
  puts "FAIL: $message"
  exit 1
}

# Fail on a macro outside the core or nearer another than the spacing
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spacing [expr {round($::env(MACRO_SPACING) * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      stage_fail "[$inst getName] lies outside the core"
    }
    foreach other $macros {
      if { $other == $inst } {
        continue
      }
      set other_box [$other getBBox]
      set dx [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
      set dy [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
      if { max($dx, $dy) < $spacing } {
        stage_fail "[$inst getName] and [$other getName] are closer than $::env(MACRO_SPACING) um"
      }
    }
  }
  puts "[llength $macros] macros inside the core and at least $::env(MACRO_SPACING) um apart"
}

# Fail on a supply pin without a net or a grid that does not reach a pin
proc check_supplies { args } {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if { [llength $floating] } {
    stage_fail "[llength $floating] supply pins are not connected: [lrange $floating 0 9]"
  }
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net {*}$args } error] } {
      stage_fail "grid check of $net: $error"
    }
  }
}

# Registers that the handoff ports reach through logic alone: forward from
# north_data, north_valid and south_ready to D pins, and backward from
# south_data, south_valid and north_ready to register outputs
proc is_register { inst } {
  return [string match *DF* [[$inst getMaster] getName]]
}
proc handoff_registers { } {
  set block [ord::get_db_block]
  set found {}
  foreach {direction patterns} {
    forward {north_data* north_valid south_ready}
    backward {south_data* south_valid north_ready}
  } {
    set queue {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if { [string match $pattern [$bterm getName]] && [$bterm getNet] != "NULL" } {
          lappend queue [$bterm getNet]
        }
      }
    }
    array unset seen
    for { set depth 0 } { $depth < 40 && [llength $queue] } { incr depth } {
      set next {}
      foreach net $queue {
        if { [info exists seen([$net getId])] } {
          continue
        }
        set seen([$net getId]) 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if { [$master isBlock] } {
            continue
          }
          set forward_pin [expr {$direction == "forward" && [$iterm isInputSignal]}]
          set backward_pin [expr {$direction == "backward" && [$iterm isOutputSignal]}]
          if { !$forward_pin && !$backward_pin } {
            continue
          }
          if { [is_register $inst] } {
            if { $forward_pin && [[$iterm getMTerm] getName] != "D" } {
              continue
            }
            lappend found $inst
            continue
          }
          foreach other [$inst getITerms] {
            if { ($forward_pin && [$other isOutputSignal]) ||
                 ($backward_pin && [$other isInputSignal]) } {
              if { [$other getNet] != "NULL" } {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set queue $next
    }
    if { [llength $queue] } {
      stage_fail "the $direction trace from the handoff ports did not end in 40 levels"
    }
  }
  # Sort by name, since an object's own string holds its address, which
  # changes from run to run: sorted so, the tree builder's ties fell in
  # another order on another run (run r18)
  set by_name [dict create]
  foreach inst $found {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $by_name]] { dict get $by_name $name }]
}

# Buffers in front of each D pin that still misses hold at the fast corner
# after repair_timing, which leaves a few (RSZ-0064). One buffer goes in at
# a time until hold is met, or until the pin's setup slack at the slow
# corner could not pay for another. Plain buffers, because a delay cell
# costs about 2.5 times its fast delay at the slow corner.
proc pin_slack { pin delay corner } {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}
proc mend_hold { limit } {
  set paths [find_timing_paths -path_delay min -scenes fast -slack_max 0 \
    -group_path_count $limit -endpoint_path_count 1]
  # Keep pin names: the path ends go stale once the netlist changes
  set names {}
  foreach path $paths {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set closed 0
  foreach name $names {
    set pin [get_pins $name]
    for { set i 0 } { $i < 12 } { incr i } {
      if { [pin_slack $pin min fast] >= 0 } {
        break
      }
      if { [pin_slack $pin max slow] < 40 } {
        puts "mend_hold: [get_full_name $pin] left at [format %.1f [pin_slack $pin min fast]] ps, setup slack [format %.1f [pin_slack $pin max slow]] ps"
        incr closed
        break
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name mend_hold_$::mend_hold_count -net_name mend_hold_net_$::mend_hold_count
      incr ::mend_hold_count
    }
  }
  puts "mend_hold: [llength $names] endpoints, $::mend_hold_count buffers in all, $closed left for setup"
}
set ::mend_hold_count 0

# Worst setup and hold slack of each group at each corner
proc report_corner_slacks { corners } {
  foreach corner $corners {
    foreach delay {max min} {
      puts "corner $corner, [expr {$delay == "max" ? "setup" : "hold"}]:"
      report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1
    }
  }
  report_tns -digits 1
}

# Rename nets that share an instance's name, which a Verilog netlist and a
# SPEF can't hold (the scan_en buffers name their nets after themselves)
proc rename_clashing_nets { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if { [$block findInst [$net getName]] != "NULL" } {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "renamed $renamed nets that shared an instance's name"
}

proc finish_stage { name } {
  global build stage_start
  write_db $build/$name.odb
  puts "$name: written in [expr {[clock seconds] - $stage_start}] s"
}

# Read the corners: the slow one alone until placement, and the fast one
# too from the clock tree on, for hold. The SRAMs have one view, which
# serves both corners.
if { ![info exists stage_corners] } {
  set stage_corners {slow}
}
array set corner_tag {slow SS fast FF typical TT}
source $platform/liberty_suppressions.tcl
define_corners {*}$stage_corners
foreach corner $stage_corners {
  foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_$corner_tag($corner)_nldm_2*.lib*]] {
      # The platform's lists leave out a later SIMPLE RVT view at FF whose
      # arcs differ from the other corners'
      if { ![string match *_250407.lib* $lib] } {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# Read the netlist or the previous stage
if { [file extension $stage_input] == ".v" } {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
  read_verilog $stage_input
  link_design cpe
} else {
  read_db $stage_input
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
puts "read $stage_input"

set_dont_use $::env(LAYOUT_DONT_USE)
set_dont_use $::env(SLVT_CELLS)

# Set the wire model
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Read the constraints, failing on any warning, and check the setup.
# built is 1 once the clock tree stands, so that port budgets count from the
# registers' mean clock arrival.
proc read_constraints { built } {
  set ::clock_tree_built $built
  foreach sdc $::env(CPE_SDC) {
    sta::redirect_string_begin
    set sdc_failed [catch { read_sdc $sdc } sdc_error]
    set sdc_messages [sta::redirect_string_end]
    puts -nonewline $sdc_messages
    if { $sdc_failed } {
      stage_fail "reading $sdc: $sdc_error"
    }
    if { [regexp -line {^\[(WARNING|ERROR)[^\n]*} $sdc_messages first] } {
      stage_fail "$sdc matched nothing or did not read cleanly ($first)"
    }
    puts "read $sdc"
  }

  # Fail on unconstrained endpoints, unclocked registers and the like
  if { [info exists ::stage_skip_setup_check] && $::stage_skip_setup_check } {
    return
  }
  sta::redirect_string_begin
  check_setup -verbose
  set setup_messages [sta::redirect_string_end]
  if { [string trim $setup_messages] != "" } {
    puts $setup_messages
    stage_fail "check_setup is not clean"
  }
}

# Read the constraints when the stage times paths
if { [info exists stage_timing] && $stage_timing } {
  read_constraints [expr {[info exists stage_tree_built] && $stage_tree_built}]
}
