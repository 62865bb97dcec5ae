# Port slacks of the routed block or of its Liberty view

set side $::env(LIB_SIDE)
set corner $::env(LIB_CORNER)
set out_file $::env(LIB_OUT)

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

# Ports of the block, from the netlist's module header
proc read_ports { netlist } {
  if { [catch { open $netlist } handle] } {
    fail "cannot read $netlist"
  }
  set ports {}
  set in_module 0
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*module\s+cpe\s*\(} $line] } {
      set in_module 1
      continue
    }
    if { !$in_module } {
      continue
    }
    if { [regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);} $line -> direction range name] } {
      lappend ports [list $direction $range [string trim $name]]
    } elseif { [regexp {^\s*(wire|[A-Za-z][A-Za-z0-9_]*\s+[\\A-Za-z_])} $line] && [llength $ports] } {
      break
    }
  }
  close $handle
  if { [llength $ports] < 20 } {
    fail "only [llength $ports] ports read from $netlist"
  }
  return $ports
}

if { $side == "block" } {
  set stage_input $::env(LIB_DB)
  set stage_corners [list $corner]
  set stage_timing 1
  set stage_tree_built 1
  source $::env(PROJECT_ROOT)/flow/load.tcl
  set_propagated_clock [all_clocks]
  if { $::env(LIB_SPEF) == "" } {
    puts "no SPEF: wires estimated from placement"
    estimate_parasitics -placement
  } elseif { [catch { read_spef $::env(LIB_SPEF) } error] } {
    fail "reading $::env(LIB_SPEF): $error"
  }
} elseif { $side == "model" } {
  # The late view for max analysis, the early one for min
  foreach {side_flag name} {-max LIB_FILE -min LIB_EARLY_FILE} {
    if { ![info exists ::env($name)] || [catch { read_liberty $side_flag $::env($name) } error] } {
      fail "reading the $name view: [expr {[info exists error] ? $error : "not given"}]"
    }
  }

  # Wrap the view in a top of the same ports
  set wrapper [file rootname $out_file].wrapper.v
  set handle [open $wrapper w]
  set ports [read_ports $::env(LIB_NETLIST)]
  set names {}
  foreach port $ports {
    lappend names [lindex $port 2]
  }
  puts $handle "module cpe_view_top ([join $names {, }]);"
  set connections {}
  foreach port $ports {
    lassign $port direction range name
    puts $handle "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  puts $handle "  cpe u_view ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design cpe_view_top
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name hclk -period 2000 [get_ports hclk]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_load 5 [all_outputs]

  # The view gives the insertion delay as clock tree path arcs, which only
  # a propagated clock reads
  set_propagated_clock [all_clocks]

  # Derate as a top does. That reaches the view's clock-to-output arcs,
  # which are nominal, but not its checks, which carry the block's derates.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
} else {
  fail "LIB_SIDE must be block or model"
}

# Zero budgets at the ports. A new delay replaces the constraints' own,
# reference pin included.
set_clock_uncertainty 0 [all_clocks]
set hclk_ports {}
foreach port [get_ports {ahb_* hresetn scan_in[15] scan_out[15]}] {
  lappend hclk_ports [get_name $port]
}
set skipped {clk hclk rst_n scan_en test_mode}
set ports {}
foreach port [all_inputs] {
  lappend ports [list [get_name $port] $port input]
}
foreach port [all_outputs] {
  lappend ports [list [get_name $port] $port output]
}
set ports [lsort -index 0 $ports]
foreach entry $ports {
  lassign $entry name port direction
  if { [lsearch -exact $skipped $name] >= 0 } {
    continue
  }
  set clock [expr {[lsearch -exact $hclk_ports $name] >= 0 ? "hclk" : "clk"}]
  if { $direction == "input" } {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Fail if a port still counts from a register's clock pin
set sdc_file [file rootname $out_file].sdc
write_sdc -no_timestamp $sdc_file
set handle [open $sdc_file]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin} [read $handle]]
close $handle
if { $referenced } {
  fail "$referenced port delays still have a reference pin, see $sdc_file"
}

# Worst setup and hold slack of every port
set handle [open $out_file w]
set lines 0
foreach entry $ports {
  lassign $entry name port direction
  if { [lsearch -exact $skipped $name] >= 0 } {
    continue
  }
  set option [expr {$direction == "input" ? "-from" : "-to"}]
  set row [list $name]
  foreach delay {max min} {
    set paths [find_timing_paths $option $port -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      lappend row none
    } else {
      lappend row [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  puts $handle [join $row "\t"]
  incr lines
}
close $handle
puts "$side at $corner: $lines ports written to $out_file"
