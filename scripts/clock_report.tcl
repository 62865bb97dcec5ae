# Clock insertion, skew and handoff register spread at one corner and mode
#
# Environment:
#   CLOCK_DB      database with the clock tree
#   CLOCK_CORNER  slow, typical or fast
#   CLOCK_MODE    name printed with the figures (func or shift)
#   CPE_SDC       the mode's constraint files
#   CLOCK_SPEF    optional SPEF of that corner; without it wires are estimated
#                 from placement
#   CLOCK_LIMITS  insertion, skew and handoff spread limits in ps
#                 (default "350 80 10", from the plan's Clocks and resets)
#   CLOCK_REPORT  file that gets one line per figure
#
# Insertion is the latest clock arrival at a register clock pin of clk,
# skew the spread of those arrivals, and the handoff spread that of the
# registers that take north_data, north_valid and south_ready or drive
# south_data, south_valid and north_ready. SRAM clock pins are reported
# beside, as are hclk's registers (skew only). Any figure over its limit, a
# missing register group or a failed read exits 1.

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set stage_input $::env(CLOCK_DB)
set stage_corners [list $corner]
set stage_timing 1
set stage_tree_built 1
# The arrivals need clocks only: endpoints that a mode leaves unconstrained
# do not matter here
set stage_skip_setup_check 1
source $::env(PROJECT_ROOT)/flow/load.tcl

set limits {350 80 10}
if { [info exists ::env(CLOCK_LIMITS)] } {
  set limits $::env(CLOCK_LIMITS)
}
if { [llength $limits] != 3 } {
  stage_fail "CLOCK_LIMITS needs three figures, not '$limits'"
}
lassign $limits insertion_limit skew_limit handoff_limit

set_propagated_clock [all_clocks]
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  if { [catch { read_spef $::env(CLOCK_SPEF) } error] } {
    stage_fail "reading $::env(CLOCK_SPEF): $error"
  }
  set wires "SPEF $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

# Latest rising-edge clock arrival at a pin, in ps
proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] } {
    stage_fail "no clock arrival at [get_full_name $pin] ($value)"
  }
  return [expr {double($value)}]
}

# Clock pins of the registers of one clock, and of the macros
set register_pins {}
set macro_pins {}
set hclk_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_property $cell ref_name]
  if { ![string match *DF* $lib_cell] } {
    continue
  }
  set clocks [get_property $pin clocks]
  set names {}
  foreach c $clocks {
    lappend names [get_name $c]
  }
  if { [lsearch -exact $names clk] >= 0 } {
    lappend register_pins $pin
  } elseif { [lsearch -exact $names hclk] >= 0 } {
    lappend hclk_pins $pin
  }
}
foreach pin [concat [get_pins -hierarchical */clk] [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
  set cell [get_cells -of_objects $pin]
  if { [string match fake* [get_property $cell ref_name]] } {
    lappend macro_pins $pin
  }
}
if { [llength $register_pins] == 0 || [llength $hclk_pins] == 0 || [llength $macro_pins] == 0 } {
  stage_fail "found [llength $register_pins] clk registers, [llength $hclk_pins] hclk registers and [llength $macro_pins] SRAM clock pins"
}

proc spread { pins } {
  set low 1e30
  set high -1e30
  set low_pin ""
  set high_pin ""
  foreach pin $pins {
    set a [arrival $pin]
    if { $a < $low } {
      set low $a
      set low_pin [get_full_name $pin]
    }
    if { $a > $high } {
      set high $a
      set high_pin [get_full_name $pin]
    }
  }
  return [list $low $high $low_pin $high_pin]
}

# Handoff registers
set handoff_pins {}
foreach inst [handoff_registers] {
  lappend handoff_pins [sta::find_pin "[$inst getName]/CLK"]
}
set handoff_pins [lsort -unique $handoff_pins]
# The south output register (41 flops), the recorded north_ready and the
# north input register (41 flops) make 83
if { [llength $handoff_pins] < 83 } {
  stage_fail "found only [llength $handoff_pins] handoff registers"
}

set failures 0
set lines {}
proc figure { name value limit where } {
  upvar failures failures lines lines corner corner mode mode
  if { $limit == "" } {
    set verdict "-"
  } elseif { $value <= $limit } {
    set verdict "pass"
  } else {
    set verdict "FAIL"
    incr failures
  }
  set line [format "%-6s %-5s %-18s %7.1f ps  limit %5s  %s  %s" $corner $mode $name $value \
    [expr {$limit == "" ? "-" : $limit}] $verdict $where]
  puts $line
  lappend lines $line
}

lassign [spread $register_pins] low high low_pin high_pin
figure clk_insertion $high $insertion_limit $high_pin
figure clk_insertion_min $low "" $low_pin
figure clk_skew [expr {$high - $low}] $skew_limit "[llength $register_pins] registers"
lassign [spread $macro_pins] mlow mhigh mlow_pin mhigh_pin
figure sram_clock_min $mlow "" $mlow_pin
figure sram_clock_max $mhigh "" $mhigh_pin
lassign [spread $hclk_pins] hlow hhigh hlow_pin hhigh_pin
figure hclk_insertion $hhigh "" $hhigh_pin
figure hclk_skew [expr {$hhigh - $hlow}] $skew_limit "[llength $hclk_pins] registers"
lassign [spread $handoff_pins] slow_a shigh_a slow_pin shigh_pin
figure handoff_spread [expr {$shigh_a - $slow_a}] $handoff_limit \
  "[llength $handoff_pins] registers, $slow_pin to $shigh_pin"

if { [info exists ::env(CLOCK_REPORT)] } {
  set out [open $::env(CLOCK_REPORT) w]
  puts $out "# $stage_input, $wires"
  puts $out [join $lines "\n"]
  close $out
}
if { $failures } {
  puts "FAIL: $failures clock figures over their limits at $corner, $mode"
  exit 1
}
puts "clock figures within their limits at $corner, $mode"
