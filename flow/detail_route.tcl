# Detailed routing

# The main route (5_1_grt to 5_2_route), the ECO's (6_2_eco to
# 6_3_eco_route) or its last round's (6_5_hold to 6_6_hold_route)
set stage_input $::env(BUILD_DIR)/$::env(ROUTE_FROM).odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set reports $build/reports

# The ECO's last round passes a routed database on when it changes nothing
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" &&
       [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
if { $unrouted == 0 } {
  puts "every signal net has its wires: nothing to route"
  finish_stage $::env(ROUTE_TO)
  exit
}

if { ![grt::have_routes] } {
  stage_fail "the database has no global routes"
}

# The last ECO round's route keeps the wires of the nets that the round
# left alone. The router rips up wires next to new routes, and a ripped-up
# net whose wire had been kept can find no access point at a pin: the
# route stopped on an SRAM pin (DRT-1231, run r32), so the nets on macro
# pins are routed again too. ECO_CLEAR_UM, if above 0, also routes again
# every net with a pin on a cell within that distance (in x and in y) of a
# pin of an unrouted net: at 4 um, against a stop on a scan enable pin
# 3 um from new hold cells in a trial on the first round's change, it
# routed 9,273 nets where the macro pins alone gave 1,216, and the final
# stage read hold -1.1 ps at FF where the round had repaired to +2 ps
# (run r32). ROUTE_FULL = 1 routes every signal net again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_CLEAR_UM) * $dbu)}]
set spots [dict create]
if { $reach > 0 } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL" &&
         [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend spots [expr {$x / $reach}],[expr {$y / $reach}] [list $x $y]
      }
    }
  }
}
proc near_change { inst } {
  global spots reach
  if { $reach <= 0 } {
    return 0
  }
  lassign [$inst getLocation] x y
  set bx [expr {$x / $reach}]
  set by [expr {$y / $reach}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set bin [expr {$bx + $dx}],[expr {$by + $dy}]
      if { ![dict exists $spots $bin] } {
        continue
      }
      foreach spot [dict get $spots $bin] {
        if { abs([lindex $spot 0] - $x) <= $reach && abs([lindex $spot 1] - $y) <= $reach } {
          return 1
        }
      }
    }
  }
  return 0
}
set kept 0
set cleared 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set clear $::env(ROUTE_FULL)
  foreach iterm [$net getITerms] {
    if { $clear } {
      break
    }
    set inst [$iterm getInst]
    set clear [expr {[[$inst getMaster] isBlock] || [near_change $inst]}]
  }
  if { $clear } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  } else {
    incr kept
  }
}
puts "routing [expr {$unrouted + $cleared}] nets, keeping the wires of $kept"

# The seed is fixed so that a run repeats at the same thread count
# The layers come from set_routing_layers when the database is read
detailed_route \
  -output_drc $reports/$::env(ROUTE_TO)_drc.rpt \
  -or_seed 42 \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $reports/5_2_antennas.rpt

set violations [detailed_route_num_drvs]
puts "router violations: $violations"

finish_stage $::env(ROUTE_TO)
