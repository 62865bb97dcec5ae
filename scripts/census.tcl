# Census of a placed or routed database by class
#
# CHECK_DB is the database. Prints, with their count and area:
#   - hold delay cells (masters HB*), split by whether their output reaches
#     a scan input (pin SI of a scan flop) through buffers and delay cells
#     alone ("scan-in") or not ("functional"), and by size;
#   - repair buffers by the names that the resizer gives them: fanout*,
#     load_slew* and wire* (the ECO's long-wire buffers among the last);
#   - cells and taps (fillers and macros left out) and the utilization of
#     cells, taps and macros over the core, as scripts/utilization.tcl
#     counts it.
# A report, not a check: it passes nothing and fails nothing, but exits 1
# when the database can't be read or holds no cells.

if { [catch { read_db $::env(CHECK_DB) } error] } {
  puts "FAIL reading $::env(CHECK_DB): $error"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

proc is_pass_through { master_name } {
  return [expr {[string match HB* $master_name] || [string match BUF* $master_name]}]
}

# Does the output of inst reach a pin SI of a scan flop through buffers and
# delay cells alone?
proc reaches_scan_in { inst } {
  set seen [dict create]
  set todo [list $inst]
  while { [llength $todo] > 0 } {
    set todo [lassign $todo current]
    if { [dict exists $seen [$current getName]] } { continue }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if { [$iterm getIoType] ne "OUTPUT" } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" } { continue }
      foreach load [$net getITerms] {
        if { [$load getIoType] ne "INPUT" } { continue }
        set load_inst [$load getInst]
        set load_master [[$load_inst getMaster] getName]
        if { [string match SDF* $load_master] && [[$load getMTerm] getName] eq "SI" } {
          return 1
        }
        if { [is_pass_through $load_master] } {
          lappend todo $load_inst
        }
      }
    }
  }
  return 0
}

array set count {}
array set area {}
foreach class {hold_scan hold_functional fanout load_slew wire cells} {
  set count($class) 0
  set area($class) 0.0
}
array set hold_size {}
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set a [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
  if { [string match FILLER* $master_name] } { continue }
  set used [expr {$used + $a}]
  if { [$master isBlock] } { continue }
  incr cells
  set area(cells) [expr {$area(cells) + $a}]
  incr count(cells)
  set name [$inst getName]
  set class ""
  if { [string match HB* $master_name] } {
    set class [expr {[reaches_scan_in $inst] ? "hold_scan" : "hold_functional"}]
    regexp {^(HB[0-9])} $master_name size
    if { ![info exists hold_size($size)] } { set hold_size($size) 0 }
    incr hold_size($size)
  } elseif { [string match fanout* $name] } {
    set class fanout
  } elseif { [string match load_slew* $name] } {
    set class load_slew
  } elseif { [string match wire* $name] } {
    set class wire
  }
  if { $class ne "" } {
    incr count($class)
    set area($class) [expr {$area($class) + $a}]
  }
}
if { $cells == 0 } {
  puts "FAIL: $::env(CHECK_DB) holds no cells"
  exit 1
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $um2}]

puts "census of $::env(CHECK_DB)"
foreach {class label} {
  hold_scan "hold delay cells on scan-in paths"
  hold_functional "hold delay cells on functional paths"
  fanout "fanout repair buffers (fanout*)"
  load_slew "slew repair buffers (load_slew*)"
  wire "wire repair buffers (wire*)"
  cells "cells and taps"
} {
  puts [format "%-40s %7d %10.1f um2" $label $count($class) $area($class)]
}
set sizes {}
foreach size [lsort [array names hold_size]] { lappend sizes "$size $hold_size($size)" }
puts "hold delay cells by size: [join $sizes {, }]"
puts [format "utilization: %.2f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]
