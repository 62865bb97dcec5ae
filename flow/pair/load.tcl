# Pair session setup

set_thread_count 4
set build $::env(PAIR_DIR)
set views $::env(PAIR_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set stage_start [clock seconds]
file mkdir $build/reports

proc stage_fail { message } {
  puts "FAIL: $message"
  exit 1
}

proc finish_stage { name } {
  global build stage_start
  write_db $build/$name.odb
  puts "$name: written in [expr {[clock seconds] - $stage_start}] s"
}

proc microns { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Check for the copies' views
foreach view [list $views/cpe.lef $views/cpe_ss.lib] {
  if { ![file exists $view] } {
    stage_fail "$view is missing: make the block's views first"
  }
}

# Read the corners, the slow one alone unless the stage asks for others.
# The RVT buffers are read only for the ports' driving cell in the
# constraints.
if { ![info exists stage_corners] } {
  set stage_corners {slow}
}
array set corner_tag {slow SS fast FF typical TT}
array set view_tag {slow ss fast ff typical tt}
source $platform/liberty_suppressions.tcl
define_corners {*}$stage_corners
foreach corner $stage_corners {
  set libs [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_$corner_tag($corner)_nldm_2*.lib*]
  lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$corner_tag($corner)_nldm_2*.lib*]
  foreach lib [lsort $libs] {
    read_liberty -corner $corner $lib
  }
  # The copies' late view for max analysis and their early view for min
  foreach {side view} [list -max $views/cpe_$view_tag($corner).lib -min $views/cpe_$view_tag($corner)_early.lib] {
    if { ![file exists $view] } {
      stage_fail "$view is missing"
    }
    read_liberty -corner $corner $side $view
  }
}

# Read the netlist or the previous stage
if { [file extension $stage_input] == ".v" } {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $views/cpe.lef
  read_verilog $stage_input
  link_design cpe_pair
} else {
  read_db $stage_input
  set_routing_layers -signal M2-M7 -clock M6-M7
}
puts "read $stage_input"
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7*}
source $platform/setRC.tcl

# Read the constraints of one mode, failing on any warning
proc read_constraints { } {
  set ::clock_tree_built 1
  foreach sdc $::env(PAIR_SDC) {
    sta::redirect_string_begin
    set failed [catch { read_sdc $sdc } message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if { $failed } {
      stage_fail "reading $sdc: $message"
    }
    if { [regexp -line {^\[(WARNING|ERROR)[^\n]*} $output first] } {
      stage_fail "$sdc did not read cleanly ($first)"
    }
    puts "read $sdc"
  }
  set_propagated_clock [all_clocks]
}

if { [info exists stage_timing] && $stage_timing } {
  read_constraints
}
