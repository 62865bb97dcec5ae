# Timing ECO on the routed block
#
# The first round (6_1_fill to 6_2_eco) repairs slew, setup and hold on the
# main route's extraction. The last round (ECO_MODE hold, 6_4_eco_fill to
# 6_5_hold) reads the extraction of the first round's route and repairs
# what it shows over the limits: slew and capacitance, then hold misses to
# HOLD_FIX_MARGIN. With none, it passes the database on with its wires, and
# the next stages leave it as it is. The first round's route can move a
# register's clock by several ps and lengthen a net: run r19 missed hold
# at FF by 1.9 ps in the final stage on an endpoint that the first round's
# extraction had put at +6.9 ps, over its margin, and slew at two pins by
# up to 13.3 ps.
set eco_hold_only [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) == "hold"}]
if { $eco_hold_only } {
  set eco_from 6_4_eco_fill
  set eco_to 6_5_hold
} else {
  set eco_from 6_1_fill
  set eco_to 6_2_eco
}
set stage_input $::env(BUILD_DIR)/$eco_from.odb
set stage_corners {slow fast}
# The constraints are read once the extracted wires are in (below)
set stage_timing 0
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set reports $build/reports

# Record each instance's master and place
set before [dict create]
foreach inst [$block getInsts] {
  if { ![string match FILLER* [[$inst getMaster] getName]] } {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# The global routes of the main flow stay in the database. The router
# reroutes only the nets that the repairs create or change, and the detailed
# route follows the kept guides of all others, which held slack within 7 ps
# of the first route on another block (signoff help closing, asap7 at size).
# The fillers go before the router reads its routes: asked for them first
# (grt::have_routes), it kept the fillers' pins and lost three nets' routes
# to a pin (RSZ-0074, run r09).
remove_fillers
set guided 0
foreach net [$block getNets] {
  if { [llength [$net getGuides]] } {
    incr guided
  }
}
if { $guided == 0 } {
  stage_fail "the routed database has no global routes to keep"
}
puts "$guided nets keep their global routes"

# Set the incremental router's grid
# The router takes the kept nets' detailed wires as blockages and then
# withholds the layer adjustment's share of the tracks that they leave. At
# GRT_ADJUSTMENT that kept back 30% of the free M2 tracks of run r14's
# route (0.70 million gcell tracks left of 1.00 million) on top of wires
# that already hold the detailed router's own overhead, which the main
# route's reserve stands for. ECO_GRT_ADJUSTMENT gives the changed nets the
# tracks that are free.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ECO_GRT_ADJUSTMENT)
if { [catch { global_route -start_incremental } error] } {
  stage_fail "incremental global routing: $error"
}

# Time the extracted wires, as sign-off does
# The extraction runs in a session of its own (flow/extract.tcl): run in
# this one, it left three nets' global routes short of a pin, and the
# repairs stopped on them (RSZ-0074, run r09).
rename_clashing_nets

# Record the pins of each routed signal net, so that the detailed route can
# keep the wires of the nets that the ECO leaves alone
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
puts "[dict size $pins_before] routed signal nets recorded"
foreach corner $stage_corners {
  read_spef -corner $corner $build/$eco_from.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before the SPEF, with
# no wire on the tree, they picked a register 17 ps before the mean at SS
# with both corners loaded and one 9 ps after it with the slow corner
# alone, so that this stage read +14.1 ps where sign-off read -4.8 ps on the
# m_cand_tready paths and left them to the hold buffers (run r09). Read
# after the SPEF, the pick lies within 3 ps of the mean at SS and at FF, as
# sign-off's does.
read_constraints 1
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Move registers off inner tree nets
# The tree builder left u_core.u_egress.m_pred_tdata[123] on a net that
# feeds leaf buffers, 20 ps ahead of every other register at SS and most
# of the 81.9 ps of skew (run r10). Each register on a net that also feeds
# a clock buffer moves to the net of the nearest leaf buffer of its tree.
proc is_clock_buffer { inst } {
  return [string match clkbuf_* [$inst getName]]
}
set moved_sinks 0
set moved_sink_names {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set feeds_buffer 0
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [is_clock_buffer $inst] } {
      set feeds_buffer 1
    } elseif { [is_register $inst] } {
      lappend sinks $iterm
    }
  }
  if { $driver == "" || ![is_clock_buffer $driver] || !$feeds_buffer || ![llength $sinks] } {
    continue
  }
  if { ![regexp {^clkbuf_(?:leaf_\d+|\d+(?:_\d+)*(?:__f)?)_(.+)$} [$driver getName] -> tree] } {
    stage_fail "no tree in the clock buffer name [$driver getName]"
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach leaf [$block getInsts] {
      if { ![string match clkbuf_leaf_*_$tree [$leaf getName]] } {
        continue
      }
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if { $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    if { $best == "" } {
      stage_fail "no leaf buffer of $tree for [$inst getName]"
    }
    set leaf_net [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    puts [format "moved %s from %s to %s, %.1f um from %s" [$inst getName] [$net getName] \
      [$leaf_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$best getName]]
    incr moved_sinks
    lappend moved_sink_names [$inst getName]
  }
}
puts "$moved_sinks registers moved off inner tree nets"

# Balance the handoff leaves
# The 83 handoff registers spread 12.3 ps at SS against 10, because the
# leaf clk_handoff_leaf_north_1 ran 9 ps ahead of the other three (run
# r10). Each leaf takes the buffer, from the sizes and thresholds below,
# that gives the least spread at SS, where it is widest, leaf after leaf,
# in passes until a pass changes nothing (ten at most). On r10 one pass
# brought the spread to 6.0, 4.8 and 3.8 ps at SS, TT and FF. On run r20's
# route, whose tree differs from r14's in the two north handoff nets, one
# pass over sizes from BUFx8 up left 10.6 ps, and the final extraction read
# 11.0 ps. With the weaker sizes BUFx6f and BUFx4f, four passes took the
# 11.5 ps of that route's ECO input to 5.0 ps in a probe (run r20).
set handoff_clock_pins {}
foreach inst [handoff_registers] {
  lappend handoff_clock_pins [sta::find_pin "[$inst getName]/CLK"]
}
proc handoff_spread { } {
  set low 1e30
  set high -1e30
  foreach pin $::handoff_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [expr {$high - $low}]
}
set leaf_masters {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
puts [format "handoff spread before balancing: %.1f ps" [handoff_spread]]
# The last round leaves the tree as the first round's route has it
if { !$eco_hold_only } {
  for { set pass 1 } { $pass <= 10 } { incr pass } {
    foreach leaf [get_cells clk_handoff_leaf_*] {
      set best [get_property $leaf ref_name]
      set best_spread [handoff_spread]
      foreach master $leaf_masters {
        replace_cell $leaf $master
        set spread [handoff_spread]
        if { $spread < $best_spread - 0.05 } {
          set best $master
          set best_spread $spread
        }
      }
      replace_cell $leaf $best
    }
    set spread [handoff_spread]
    puts [format "handoff balancing pass %d: spread %.1f ps" $pass $spread]
    if { $pass > 1 && $spread >= $last_spread - 0.05 } {
      break
    }
    set last_spread $spread
  }
  foreach leaf [get_cells clk_handoff_leaf_*] {
    puts "[get_full_name $leaf]: [get_property $leaf ref_name]"
  }
}

# The last round expands the input port paths that miss setup
# (flow/port_eco.tcl), before the estimate below, for the same reason as
# the clock edits
source $::env(PROJECT_ROOT)/flow/port_eco.tcl
set port_eco_endpoints 0
set port_eco_new_nets {}
set port_eco_changed_nets {}
if { $eco_hold_only } {
  set port_eco_endpoints [port_eco_run]
}

# Estimate every net on its global route, then read the SPEF over it once
# more, so that the repairs estimate every net they create or change on its
# new global route. Without the estimate they fell back to wire-load
# models, on which the hold buffers cost 34 ps of setup (run r09). The
# clock edits above come before it, since the repairs refuse to start on
# nets that edits made after it leave without parasitics (EST-0104, run
# r11). The moved registers' two nets keep their SPEF of before the move
# until the final extraction.
#
# A net whose kept global route misses one of its pins gets no estimate
# for that pin (EST-0026), and the slew repair stops on it (RSZ-0074): in
# run r33 the first round's incremental route left 16 such nets, each on
# one of its hold cells, and the last round, then estimating on global
# routes too, stopped on one. Should the first round's estimate meet such
# nets, it routes them again globally and estimates again; a missing route
# after three passes stops the stage.

# The router routes a net again when its pins change: each listed net has
# one of its loads taken off and put back. grt::add_net_to_route alone left
# net30718's route as it was (run r33).
proc route_again { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
      grt::add_net_to_route $net
      return
    }
  }
  stage_fail "net [$net getName] has no load to route it again by"
}

proc estimate_on_routes { nets } {
  set block [ord::get_db_block]
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    if { [llength $nets] } {
      foreach name $nets {
        set net [$block findNet $name]
        if { $net == "NULL" } {
          stage_fail "no net $name to route again"
        }
        route_again $net
      }
      if { [catch { global_route -end_incremental {*}$::env(GRT_ARGS) } error] } {
        stage_fail "global routing of [llength $nets] nets: $error"
      }
      if { [catch { global_route -start_incremental } error] } {
        stage_fail "incremental global routing: $error"
      }
      puts "[llength $nets] nets routed again globally: [lrange $nets 0 19]"
    }
    utl::teeStringBegin
    estimate_parasitics -global_routing
    set messages [utl::teeStringEnd]
    set missing [dict create]
    foreach {line name} [regexp -all -line -inline {EST-0026\].* in net (\S+)\.$} $messages] {
      dict set missing $name 1
    }
    if { [regexp -line {EST-0026\].*$} [regsub -all -line {EST-0026\].* in net \S+\.$} $messages ""]] } {
      stage_fail "an EST-0026 message without a net name"
    }
    set nets [dict keys $missing]
    if { ![llength $nets] } {
      puts "every net's global route reaches its pins"
      return
    }
    puts "pass $pass: [llength $nets] nets with a global route that misses a pin"
  }
  stage_fail "[llength $nets] nets still miss a pin after three global routes: [lrange $nets 0 9]"
}

# The last round estimates on placement instead. On the global routes that
# the first round's incremental route leaves, the repairs in run r33 found
# net after net whose route they could not follow from its driver to its
# loads (RSZ-0074, 23 nets within three minutes, among them nets of the
# main route's repairs that the first round had not changed), though the
# first round had repaired on the main route's guides without one. The last
# round changes few nets, and each one's SPEF is read over the estimate.
if { $eco_hold_only } {
  estimate_parasitics -placement
} else {
  estimate_on_routes {}
}
foreach corner $stage_corners {
  read_spef -corner $corner $build/$eco_from.spef
}

# The expansions load the nets that they select by, and other endpoints of
# the same port can then fall under the margin: in run r33 in_ctu[6] lost
# 13 ps to the selector of in_ctu[7] and missed by 2.7 ps in sign-off. The
# step runs again on this estimate, twice at most, and each pass that
# expands estimates again.
if { $eco_hold_only && $port_eco_endpoints > 0 } {
  for { set pass 2 } { $pass <= 3 } { incr pass } {
    puts "port ECO, pass $pass, on the estimate"
    set expanded [port_eco_run]
    if { $expanded == 0 } {
      break
    }
    incr port_eco_endpoints $expanded
    estimate_parasitics -placement
    foreach corner $stage_corners {
      read_spef -corner $corner $build/$eco_from.spef
    }
  }
}

puts "before the ECO, on extracted wires"
report_corner_slacks $stage_corners
report_check_types -max_slew -max_capacitance -violators
if { $eco_hold_only } {
  set worst_hold [sta::worst_slack -min]
  if { [catch { list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] } counts] } {
    stage_fail "counting slew and capacitance violations: $counts"
  }
  lassign $counts slew_violations cap_violations
  set found [format "worst hold %.1f ps, %d slew and %d capacitance violations" $worst_hold \
    $slew_violations $cap_violations]
  set worst_setup [sta::worst_slack -max]
  append found [format ", worst setup %.1f ps, %d port paths expanded" $worst_setup $port_eco_endpoints]
  if { $worst_hold >= 0 && $slew_violations == 0 && $cap_violations == 0 && $worst_setup >= 0 &&
       $port_eco_endpoints == 0 } {
    puts "on the extraction of the ECO's route, $found: the database goes on unchanged"
    finish_stage $eco_to
    exit
  }
  puts "on the extraction of the ECO's route, $found: repaired"
}

# Repair slew and capacitance, then setup and hold, and setup again
# The hold buffers on the port paths take setup slack, so setup is repaired
# once more, leaving the hold buffers in place, and hold checked after it.
#
# Slew is also repaired on wire length: no buffer drives more than 100 um.
# The input port buffers stand at their pins, and some of their nets run
# up to 167 um along the west edge on M3 to loads at the far end. The ECO's
# route of those nets, among its new cells near the edge, came out with up
# to 40% more wire capacitance than the first route, and their far loads
# went from 191 and 217 ps to 321 and 324 ps at SS against the 320 ps limit
# (runs r11 and r11b), while the repairs had seen them far inside it on the
# first route's extraction. A buffer every 100 um at most bounds what a
# reroute can add. On run r09's route this limit buffers 247 nets with 265
# buffers, 68 of them port buffer nets (repeaters made in the database
# instead, before the estimate, stopped it with EST-0005 or EST-0104).
set eco_max_wire_length 100
source $::env(PROJECT_ROOT)/flow/repeaters.tcl
unset_dont_use $::env(SLVT_CELLS)
set_max_fanout $::env(MAX_FANOUT) [current_design]
# Hold: a delay cell of global routing that falls short of the margin on
# the extracted wires first takes a larger size, which costs less area than
# a new cell. Each new cell then takes the smallest size that leaves the
# margin (flow/hold_cells.tcl), and the repair runs once more on what the
# sizing left.
source $::env(PROJECT_ROOT)/flow/hold_cells.tcl
proc new_hold_cells { before } {
  set cells {}
  foreach inst [hold_cells] {
    if { ![dict exists $before [$inst getName]] } {
      lappend cells $inst
    }
  }
  return $cells
}

# A repair that builds a buffer tree on a net whose global route misses a
# pin stops (RSZ-0074), with or without an EST-0026 message before it. In
# run r33, with the last round on global-route estimates, net30718 stopped
# it again after it had been routed again (each of its pins crosses a
# gcell boundary, its guides reach one of each pin's gcells, and the router
# gave it the same route again); the cause was not found. Should a repair stop so,
# the net is left to the detailed route as it is: the repair runs again
# with the net dont_touch, up to 40 nets, and the stage lifts dont_touch
# after its repairs and names the nets in its log. A repair that stops
# otherwise stops the stage.
set untouched_nets {}
proc with_routes_mended { command } {
  set block [ord::get_db_block]
  for { set attempt 1 } { $attempt <= 40 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { uplevel 1 $command } error]
    set messages [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { ![regexp {RSZ-0074\][^\n]* and net '([^']+)'} $messages -> name] } {
      stage_fail "$command: $error"
    }
    set net [$block findNet $name]
    if { $net == "NULL" } {
      stage_fail "$command: RSZ-0074 on net $name, which is not in the database"
    }
    if { [lsearch -exact $::untouched_nets $name] >= 0 } {
      stage_fail "$command: RSZ-0074 again on net $name, which is dont_touch"
    }
    $net setDoNotTouch 1
    lappend ::untouched_nets $name
    puts "net $name left as routed (RSZ-0074); [lindex $command 0] runs again"
  }
  stage_fail "$command: still RSZ-0074 after 40 nets left as routed"
}

if { !$eco_hold_only } {
  repair_design_small_buffers 0 -slew_margin $::env(ECO_SLEW_MARGIN) -max_wire_length $eco_max_wire_length
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
  unset_dont_use $::env(HOLD_CELLS)
  size_hold_cells [hold_cells] $::env(HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) 0
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  size_hold_cells [new_hold_cells $before] $::env(HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) 1
  set_dont_use $::env(HOLD_CELLS)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp \
    -skip_buffer_removal
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  size_hold_cells [new_hold_cells $before] $::env(HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) 1
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  set_dont_use $::env(HOLD_CELLS)
} else {
  # The last round repairs slew and capacitance, setup if it still misses,
  # then hold to its own margin
  with_routes_mended { repair_design_small_buffers 0 -slew_margin $::env(ECO_SLEW_MARGIN) \
    -max_wire_length $eco_max_wire_length }
  if { [sta::worst_slack -max] < 0 } {
    with_routes_mended { repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_buffer_removal }
  }
  unset_dont_use $::env(HOLD_CELLS)
  size_hold_cells [hold_cells] $::env(HOLD_FIX_MARGIN) $::env(ECO_SETUP_MARGIN) 0
  with_routes_mended { repair_timing -hold -hold_margin $::env(HOLD_FIX_MARGIN) -max_buffer_percent 1 }
  size_hold_cells [new_hold_cells $before] $::env(HOLD_FIX_MARGIN) $::env(ECO_SETUP_MARGIN) 1
  with_routes_mended { repair_timing -hold -hold_margin $::env(HOLD_FIX_MARGIN) -max_buffer_percent 1 }
  set_dont_use $::env(HOLD_CELLS)
}
foreach name $untouched_nets {
  [$block findNet $name] setDoNotTouch 0
}
puts "[llength $untouched_nets] nets left out of the repairs for RSZ-0074: $untouched_nets"

# Slew once more, since the hold buffers drive nets that the first repair
# never saw: 5 pins over the limit at SS after run r09's ECO, all on nets
# that it changed after its slew repair
if { !$eco_hold_only } {
  repair_design_small_buffers 0 -slew_margin $::env(ECO_SLEW_MARGIN) -max_wire_length $eco_max_wire_length
}
puts "after the repairs, extracted and estimated wires"
report_corner_slacks $stage_corners
report_check_types -max_slew -max_capacitance -violators

# Find the new, resized and moved cells
proc changed_insts { before } {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] ||
         [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] ||
         [lindex [dict get $before $name] 1] != [$inst getLocation] } {
      dict set changed $name $inst
    }
  }
  return $changed
}

# Legalize the new and resized cells alone
set locked {}
set changed [changed_insts $before]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $changed [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed [changed_insts $before]
if { [catch { check_placement -verbose -report_file_name $reports/${eco_to}_check.rpt } error] } {
  stage_fail "placement is not legal: $error"
}
global_connect
check_supplies

# Record the change
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach inst [dict values $changed] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    dict incr counts added
  } elseif { [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
    dict incr counts resized
  } else {
    dict incr counts moved
  }
}
foreach name [dict keys $before] {
  if { [$block findInst $name] == "NULL" } {
    dict incr counts removed
  }
}
puts "ECO cells: $counts, clock sinks moved: $moved_sinks"

# Name what lies in each congested gcell of a router report: the ECO's new
# or resized cells, the moved clock sinks, macros and clock nets
proc explain_congestion { report changed sinks } {
  if { ![file exists $report] } {
    puts "congestion: the router wrote no report"
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set gcells 0
  set layers [dict create]
  set with_new 0
  set with_sink 0
  set with_macro 0
  set with_clock 0
  set nets {}
  set handle [open $report]
  set kind ""
  set comment ""
  while { [gets $handle line] >= 0 } {
    if { [regexp {violation type: (.*)$} $line -> kind] } {
      set comment ""
      continue
    }
    if { [regexp {comment: (.*)$} $line -> comment] } {
      continue
    }
    if { [regexp {srcs:(.*)$} $line -> sources] } {
      set nets [regsub -all {net:} $sources ""]
      continue
    }
    if { ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer] } {
      continue
    }
    if { $layer == "-" } {
      set layer "all layers"
    }
    incr gcells
    dict incr layers $layer
    set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    set new {}
    foreach inst [dict values $changed] {
      lassign [$inst getLocation] x y
      if { $x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3] } {
        lappend new [$inst getName]
      }
    }
    set sink_here {}
    foreach name $sinks {
      lassign [[$block findInst $name] getLocation] x y
      if { $x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3] } {
        lappend sink_here $name
      }
    }
    set macro_here {}
    foreach inst $macros {
      set bbox [$inst getBBox]
      if { [$bbox xMin] < [lindex $box 2] && [$bbox xMax] > [lindex $box 0] &&
           [$bbox yMin] < [lindex $box 3] && [$bbox yMax] > [lindex $box 1] } {
        lappend macro_here [$inst getName]
      }
    }
    set clock_nets {}
    foreach name $nets {
      set net [$block findNet $name]
      if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
        lappend clock_nets $name
      }
    }
    incr with_new [expr {[llength $new] > 0}]
    incr with_sink [expr {[llength $sink_here] > 0}]
    incr with_macro [expr {[llength $macro_here] > 0}]
    incr with_clock [expr {[llength $clock_nets] > 0}]
    if { $gcells <= 20 } {
      puts [format "congestion: %s on %s at (%.2f %.2f)-(%.2f %.2f), %s, %d nets, new cells %s, moved sinks %s, macros %s, clock nets %s" \
        $kind $layer $x0 $y0 $x1 $y1 $comment [llength $nets] [llength $new] [llength $sink_here] \
        [llength $macro_here] [llength $clock_nets]]
      puts "  nets: [lrange $nets 0 7]"
    }
  }
  close $handle
  if { $gcells == 0 } {
    puts "congestion: no gcell could be read from $report"
    return
  }
  set by_layer {}
  foreach layer [lsort [dict keys $layers]] {
    lappend by_layer "$layer [dict get $layers $layer]"
  }
  puts "congestion: $gcells gcells ([join $by_layer {, }]); $with_new hold new or resized cells,\
    $with_sink a moved clock sink, $with_macro a macro, $with_clock a clock net"
}

# Route the changed nets
# The router rips up and reroutes the changed nets of congested gcells
# before it gives up. Should congestion remain, the stage names what lies in
# those gcells and routes every signal net again with the main route's
# settings, since the next stage routes every net in detail anyway. New
# guides cost timing that the repairs did not see: with the incremental
# route's failure forced on run r14's route, setup at SS read -8.5 ps on the
# new global routes where the kept guides read +8.1 ps (run r18).
file delete -force $reports/${eco_to}_congestion.rpt $reports/${eco_to}_congestion_all.rpt
if { [catch { global_route -end_incremental -verbose \
    -congestion_report_file $reports/${eco_to}_congestion.rpt {*}$::env(GRT_ARGS) } error] } {
  puts "incremental global routing left congestion: $error"
  explain_congestion $reports/${eco_to}_congestion.rpt $changed $moved_sink_names
  set rerouted 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(GRT_ADJUSTMENT)
  if { [catch { global_route -verbose -congestion_report_file $reports/${eco_to}_congestion_all.rpt \
      {*}$::env(GRT_ARGS) } error] } {
    explain_congestion $reports/${eco_to}_congestion_all.rpt $changed $moved_sink_names
    stage_fail "global routing of every net: $error"
  }
  puts "WARNING: routed every signal net again after the incremental route's congestion\
    ($rerouted nets had wires); the repairs saw the kept guides"
}

# Remove the wires that the next stage routes again. The first round
# changes cells all over the block (557 added and 37 resized in run r30),
# so it removes every signal wire and the next stage routes the whole
# block in detail along the guides. With the wires of unchanged nets kept
# there, the route stopped on a pin without an access point (DRT-1231),
# and taking off the wires near the 2,361 changed nets as well left almost
# none to keep (run r32). The last round (ECO_ROUTE incremental) removes
# only the wires of the nets that it changed, a net whose pins differ from
# before or that reaches a new, resized or moved cell, and its route takes
# more off around them (flow/detail_route.tcl). In run r32 the
# incremental global route had already removed the wires of every net
# that it rerouted, and this found none left.
set full [expr {!$eco_hold_only || $::env(ECO_ROUTE) == "full"}]
set kept 0
set removed_wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set touched [expr {$full || ![dict exists $pins_before [$net getName]] ||
    [dict get $pins_before [$net getName]] != [net_pins $net]}]
  if { !$touched } {
    foreach iterm [$net getITerms] {
      if { [dict exists $changed [[$iterm getInst] getName]] } {
        set touched 1
        break
      }
    }
  }
  if { $touched } {
    odb::dbWire_destroy [$net getWire]
    incr removed_wires
  } else {
    incr kept
  }
}
puts "wires removed from $removed_wires nets, kept on $kept"
set lost {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
       [llength [$net getGuides]] == 0 } {
    lappend lost [$net getName]
  }
}
if { [llength $lost] } {
  stage_fail "[llength $lost] nets have no global route: [lrange $lost 0 9]"
}

estimate_parasitics -global_routing
report_corner_slacks $stage_corners

finish_stage $eco_to
