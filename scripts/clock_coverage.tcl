# Clock coverage of one mode

set mode $::env(COVERAGE_MODE)
set corner slow
if { [info exists ::env(COVERAGE_CORNER)] && $::env(COVERAGE_CORNER) != "" } {
  set corner $::env(COVERAGE_CORNER)
}

# Check the inputs
foreach file [concat [list $::env(COVERAGE_INPUT)] $::env(CPE_SDC)] {
  if { ![file exists $file] } {
    puts "FAIL: $file is missing"
    exit 1
  }
}

# Load the netlist or database with the mode's constraints
# check_setup is left out here, since an unclocked register is what this
# check counts and the bad input must reach the count.
set stage_input $::env(COVERAGE_INPUT)
set stage_corners [list $corner]
set stage_timing 1
set stage_skip_setup_check 1
source $::env(PROJECT_ROOT)/flow/load.tcl
set_propagated_clock [all_clocks]

# Tell a finite arrival from the timer's INF and -INF
proc finite { value } {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Sort the register clock pins by the clocks that reach them
# A pin counts as clocked only if both edges arrive, early and late. A gate
# whose SE is held by case analysis passes the falling edge alone, and the
# pin still lists the clock.
set pins [all_registers -clock_pins]
if { [llength $pins] == 0 } {
  puts "FAIL: no register clock pins in $stage_input"
  exit 1
}
set reached [dict create]
foreach clock [all_clocks] {
  dict set reached [get_name $clock] 0
}
set unclocked {}
foreach pin $pins {
  set names [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  set arrived 1
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    if { ![finite [get_property $pin $property]] } {
      set arrived 0
      break
    }
  }
  if { [llength $names] == 0 || !$arrived } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict incr reached [join $names +]
}

# Report the counts
puts "coverage $mode $corner: [llength $pins] register clock pins in [file tail $stage_input]"
dict for {name count} $reached {
  puts "coverage $mode $corner: $name reaches $count"
}
puts "coverage $mode $corner: no clock at [llength $unclocked]"
if { [llength $unclocked] } {
  puts "FAIL: [llength $unclocked] of [llength $pins] register clock pins have no clock in $mode, among them [lrange [lsort $unclocked] 0 4]"
  exit 1
}
puts "PASS: every one of [llength $pins] register clock pins has a clock in $mode"
