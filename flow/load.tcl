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

proc finish_stage { name } {
  global build stage_start
  write_db $build/$name.odb
  puts "$name: written in [expr {[clock seconds] - $stage_start}] s"
}

# Read the slow corner
source $platform/liberty_suppressions.tcl
define_corners slow
foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty -corner slow $lib
  }
}
foreach master $sram_masters {
  read_liberty -corner slow $platform/lib/NLDM/$master.lib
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

# Read the constraints when the stage times paths
if { [info exists stage_timing] && $stage_timing } {
  set ::clock_tree_built 0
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
  sta::redirect_string_begin
  check_setup -verbose
  set setup_messages [sta::redirect_string_end]
  if { [string trim $setup_messages] != "" } {
    puts $setup_messages
    stage_fail "check_setup is not clean"
  }
}
