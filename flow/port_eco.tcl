# Shannon expansion of input port paths short of setup
#
# In run r33 the port path from s_luma_tvalid to the luma skid buffer's
# ready register missed setup by 8.6 ps at SS on the extraction of the
# ECO's route. The register and the port sit at the west edge, 218 um up
# the core, and the path ran 170 um south to the downsampler's row-end
# chain (seven OR levels, placed beside its counters) and 170 um back,
# through eight wire buffers; the ECO's setup repair gave up on it
# (RSZ-0062). The RTL computes that register's next value from this
# beat's push, so that the port's ready comes from a register.
#
# For each endpoint whose worst setup path starts at an input port and
# falls under ECO_SETUP_MARGIN, this step builds the register's next value
# twice, once for each value of a net S on the port's path, and selects
# between the two with S next to the register:
#
#     D = S ? F(S = 1) : F(S = 0)
#
# S is a net that every path from the port's buffered net to D passes
# through, the one whose driver stands nearest the register (below). The
# two copies take the cells of the cone between S and D at their places,
# with S fixed: a cell whose output the fixed inputs settle becomes that
# constant (its Liberty function is evaluated on every value of its other
# inputs), and a cell that still depends on others keeps its master, with
# each fixed input on a tie cell of its own. The former cone cells that
# then drive nothing are removed. The port's path then ends at S, an
# inverter and an AO22 cell; the copies read the cone's other inputs. The
# change keeps the function: the step simulates the new cone against the
# old one on 1,024 random values of its inputs and both values of S, and
# stops on a difference. PORT_ECO_PLANT = swap swaps the selector's data
# inputs, to see that simulation fail.
#
# The last round runs the step on the extraction of the first round's
# route, and again on the estimate after it (flow/eco.tcl), for endpoints
# of the port that the first expansions moved under the margin.

proc port_eco_function { master pin } {
  set lib_pins [get_lib_pins -quiet */$master/$pin]
  if { ![llength $lib_pins] } {
    stage_fail "port ECO: no Liberty pin $master/$pin"
  }
  set function [[lindex $lib_pins 0] function]
  if { $function == "" } {
    stage_fail "port ECO: $master/$pin has no function"
  }
  if { [string first ' $function] >= 0 ||
       ([string first ^ $function] >= 0 && [regexp {[*+]} $function]) } {
    stage_fail "port ECO: function $function of $master/$pin is not read here"
  }
  return $function
}

# Evaluate a Liberty function on a dict of pin values
proc port_eco_eval { function values } {
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
  set expression [string map {* & + |} $expression]
  set rest [regsub -all {\[dict get \$values [A-Za-z_][A-Za-z0-9_]*\]} $expression ""]
  if { ![regexp {^[()!&|^ 01]*$} $rest] } {
    stage_fail "port ECO: function $function is not read here"
  }
  return [expr [subst -nobackslashes -novariables $expression] ? 1 : 0]
}

proc port_eco_output { inst } {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    }
  }
  if { [llength $outputs] != 1 } {
    stage_fail "port ECO: [$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

proc port_eco_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc port_eco_is_stop { inst } {
  set master [$inst getMaster]
  return [expr {[is_register $inst] || [$master isBlock] || [string match ICG* [$master getName]] ||
    [string match TIE* [$master getName]]}]
}

proc port_eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The combinational cells from net S forward and from net D backward
proc port_eco_cone { s_net d_net } {
  set forward [dict create]
  set queue [list $s_net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [port_eco_is_stop $inst] || [dict exists $forward [$inst getName]] } {
        continue
      }
      dict set forward [$inst getName] $inst
      lappend queue [[port_eco_output $inst] getNet]
    }
  }
  set backward [dict create]
  set queue [list $d_net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [port_eco_driver $net]
    if { $inst == "" || [port_eco_is_stop $inst] || [dict exists $backward [$inst getName]] } {
      continue
    }
    dict set backward [$inst getName] $inst
    foreach iterm [port_eco_inputs $inst] {
      lappend queue [$iterm getNet]
    }
  }
  set cone {}
  dict for {name inst} $forward {
    if { [dict exists $backward $name] } {
      lappend cone $inst
    }
  }
  # Order the cone from S to D
  set ordered {}
  set done [dict create]
  set left $cone
  while { [llength $left] } {
    set next {}
    set progress 0
    foreach inst $left {
      set ready 1
      foreach iterm [port_eco_inputs $inst] {
        set driver [port_eco_driver [$iterm getNet]]
        if { $driver != "" && [lsearch -exact $cone $driver] >= 0 && ![dict exists $done [$driver getName]] } {
          set ready 0
        }
      }
      if { $ready } {
        lappend ordered $inst
        dict set done [$inst getName] 1
        set progress 1
      } else {
        lappend next $inst
      }
    }
    if { !$progress } {
      stage_fail "port ECO: the cone from [$s_net getName] to [$d_net getName] has a loop"
    }
    set left $next
  }
  return $ordered
}

# A cone as data: for each cell its master, its output net's name and each
# input pin's net name
proc port_eco_record { cone } {
  set record {}
  foreach inst $cone {
    set pins {}
    foreach iterm [port_eco_inputs $inst] {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
    set output [port_eco_output $inst]
    lappend record [list [[$inst getMaster] getName] [[$output getMTerm] getName] \
      [[$output getNet] getName] $pins]
  }
  return $record
}

# Value of a net name: from the leaves, or from the recorded cone
proc port_eco_simulate_record { record leaves } {
  set values $leaves
  foreach cell $record {
    lassign $cell master out_pin out_net pins
    set inputs [dict create]
    foreach {pin net} $pins {
      if { ![dict exists $values $net] } {
        stage_fail "port ECO: the recorded cone reads $net, which is no leaf"
      }
      dict set inputs $pin [dict get $values $net]
    }
    dict set values $out_net [port_eco_eval [port_eco_function $master $out_pin] $inputs]
  }
  return $values
}

# Value of a net of the database, from the leaves, through cells
proc port_eco_simulate_db { net leaves memo_name } {
  upvar 1 $memo_name memo
  set name [$net getName]
  if { [dict exists $leaves $name] } {
    return [dict get $leaves $name]
  }
  if { [info exists memo($name)] } {
    return $memo($name)
  }
  set inst [port_eco_driver $net]
  if { $inst == "" } {
    stage_fail "port ECO: net $name of the new cone has no driver and is no leaf"
  }
  set master [[$inst getMaster] getName]
  if { [port_eco_is_stop $inst] && ![string match TIE* $master] } {
    stage_fail "port ECO: the new cone reaches [$inst getName] through $name, which is no leaf"
  }
  set output [port_eco_output $inst]
  set inputs [dict create]
  foreach iterm [port_eco_inputs $inst] {
    dict set inputs [[$iterm getMTerm] getName] [port_eco_simulate_db [$iterm getNet] $leaves memo]
  }
  set value [port_eco_eval [port_eco_function $master [[$output getMTerm] getName]] $inputs]
  set memo($name) $value
  return $value
}

proc port_eco_place { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_eco_tie { value x y orient } {
  set block [ord::get_db_block]
  incr ::port_eco_count
  set master [expr {$value ? $::port_eco_tie_high : $::port_eco_tie_low}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_eco_tie_$::port_eco_count]
  port_eco_place $inst $x $y $orient
  set net [odb::dbNet_create $block port_eco_tie_net_$::port_eco_count]
  [port_eco_output $inst] connect $net
  lappend ::port_eco_new_nets [$net getName]
  return $net
}

# Build the cone again with S fixed at value; returns the net or the
# constant (0 or 1) that then drives D
proc port_eco_copy { cone s_net value tag } {
  set block [ord::get_db_block]
  set fixed [dict create [$s_net getName] $value]
  set copies [dict create]
  foreach inst $cone {
    set output [port_eco_output $inst]
    set out_pin [[$output getMTerm] getName]
    set master [[$inst getMaster] getName]
    set function [port_eco_function $master $out_pin]
    # Settle the output, if the fixed inputs decide it
    set free {}
    set known [dict create]
    foreach iterm [port_eco_inputs $inst] {
      set pin [[$iterm getMTerm] getName]
      set net_name [[$iterm getNet] getName]
      if { [dict exists $fixed $net_name] } {
        dict set known $pin [dict get $fixed $net_name]
      } else {
        lappend free $pin
      }
    }
    set results {}
    for { set i 0 } { $i < (1 << [llength $free]) } { incr i } {
      set values $known
      for { set k 0 } { $k < [llength $free] } { incr k } {
        dict set values [lindex $free $k] [expr {($i >> $k) & 1}]
      }
      lappend results [port_eco_eval $function $values]
    }
    set results [lsort -unique $results]
    set out_name [[$output getNet] getName]
    if { [llength $results] == 1 } {
      dict set fixed $out_name [lindex $results 0]
      continue
    }
    # Otherwise a copy of the cell
    incr ::port_eco_count
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set copy [odb::dbInst_create $block [$inst getMaster] port_eco_${tag}_$::port_eco_count]
    port_eco_place $copy $x $y $orient
    lappend ::port_eco_new_insts $copy
    foreach iterm [port_eco_inputs $inst] {
      set pin [[$iterm getMTerm] getName]
      set net_name [[$iterm getNet] getName]
      if { [dict exists $fixed $net_name] } {
        set net [port_eco_tie [dict get $fixed $net_name] $x $y $orient]
      } elseif { [dict exists $copies $net_name] } {
        set net [dict get $copies $net_name]
      } else {
        set net [$iterm getNet]
      }
      [$copy findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block port_eco_net_$::port_eco_count]
    lappend ::port_eco_new_nets [$net getName]
    [port_eco_output $copy] connect $net
    dict set copies $out_name $net
  }
  set d_name [[[port_eco_output [lindex $cone end]] getNet] getName]
  if { [dict exists $fixed $d_name] } {
    return [dict get $fixed $d_name]
  }
  return [dict get $copies $d_name]
}

# The net S that the expansion selects by
#
# Every path from the port's buffered net P to D passes through S, so that
# the port reaches D only through S and the selector. Of the nets that
# qualify (P itself and cone cells' outputs other than D), S is the one
# whose driver stands nearest the register, and of equals the one nearest
# D. In run r33 S was always P: the selector at u_front.u_downsampler's
# in_ctu[7] hung a 170 um branch on P, beside the port, and the port's
# other paths through P lost up to 13 ps. Its nearest qualifying net there
# is the row-end chain's push net at the downsampler, after the wire
# buffers. Any S keeps the function, since the copies read every other
# input as before; S only decides which path the selector shortens.
proc port_eco_dominates { p_net s_net d_net cone } {
  if { $s_net == $p_net } {
    return 1
  }
  set in_cone [dict create]
  foreach inst $cone {
    dict set in_cone [$inst getName] 1
  }
  set seen [dict create [$p_net getName] 1]
  set queue [list $p_net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == $d_net } {
      return 0
    }
    if { $net == $s_net } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![dict exists $in_cone [$inst getName]] } {
        continue
      }
      set out [[port_eco_output $inst] getNet]
      if { ![dict exists $seen [$out getName]] } {
        dict set seen [$out getName] 1
        lappend queue $out
      }
    }
  }
  return 1
}

proc port_eco_select_net { p_net buffer d_net register } {
  set cone [port_eco_cone $p_net $d_net]
  lassign [$register getLocation] rx ry
  lassign [$buffer getLocation] bx by
  set best $p_net
  set best_distance [expr {abs($bx - $rx) + abs($by - $ry)}]
  foreach inst $cone {
    set net [[port_eco_output $inst] getNet]
    if { $net == $d_net || ![port_eco_dominates $p_net $net $d_net $cone] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    # The cone is ordered from P to D, so that an equal distance later on
    # wins
    if { $distance <= $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "port ECO: [$register getName]/D selects by [$best getName], whose driver stands %.1f um from the register" \
    [expr {double($best_distance) / $dbu}]]
  return $best
}

# Expand one endpoint; returns the number of cells added less those removed
proc port_eco_expand { d_iterm port_name } {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set loads [$port_net getITerms]
  if { [llength $loads] != 1 || [llength [port_eco_inputs [[lindex $loads 0] getInst]]] != 1 } {
    stage_fail "port ECO: $port_name drives [llength $loads] pins, not one input buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set port_s_net [[port_eco_output $buffer] getNet]
  set d_net [$d_iterm getNet]
  set register [$d_iterm getInst]
  set s_net [port_eco_select_net $port_s_net $buffer $d_net $register]
  set cone [port_eco_cone $s_net $d_net]
  if { ![llength $cone] || [[port_eco_output [lindex $cone end]] getNet] != $d_net } {
    stage_fail "port ECO: no cone from [$s_net getName] to [$register getName]/D"
  }
  puts "port ECO: [$register getName]/D, [llength $cone] cells between [$s_net getName] and D"
  set record [port_eco_record $cone]
  set leaf_names [dict create]
  set made [dict create]
  foreach cell $record {
    dict set made [lindex $cell 2] 1
  }
  foreach cell $record {
    foreach {pin net} [lindex $cell 3] {
      if { ![dict exists $made $net] } {
        dict set leaf_names $net 1
      }
    }
  }
  set leaf_names [dict keys $leaf_names]
  set d_name [$d_net getName]
  set before_count [llength [$block getInsts]]

  # The two copies and the selector beside the register
  set high [port_eco_copy $cone $s_net 1 s1]
  set low [port_eco_copy $cone $s_net 0 s0]
  lassign [$register getLocation] rx ry
  set orient [$register getOrient]
  foreach name {high low} {
    set value [set $name]
    if { $value == 0 || $value == 1 } {
      set $name [port_eco_tie $value $rx $ry $orient]
    }
  }
  incr ::port_eco_count
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::port_eco_inverter] \
    port_eco_select_n_$::port_eco_count]
  set select [odb::dbInst_create $block [[ord::get_db] findMaster $::port_eco_select] \
    port_eco_select_$::port_eco_count]
  port_eco_place $inverter $rx $ry $orient
  port_eco_place $select $rx $ry $orient
  lappend ::port_eco_new_insts $inverter $select
  set s_n [odb::dbNet_create $block port_eco_select_n_net_$::port_eco_count]
  set new_d [odb::dbNet_create $block port_eco_select_net_$::port_eco_count]
  lappend ::port_eco_new_nets [$s_n getName] [$new_d getName]
  [$inverter findITerm A] connect $s_net
  [port_eco_output $inverter] connect $s_n
  if { [info exists ::env(PORT_ECO_PLANT)] && $::env(PORT_ECO_PLANT) == "swap" } {
    puts "port ECO: PORT_ECO_PLANT = swap, the selector's data inputs swapped"
    lassign [list $low $high] high low
  }
  [$select findITerm A1] connect $s_net
  [$select findITerm A2] connect $high
  [$select findITerm B1] connect $s_n
  [$select findITerm B2] connect $low
  [port_eco_output $select] connect $new_d
  $d_iterm disconnect
  $d_iterm connect $new_d
  lappend ::port_eco_changed_nets [$s_net getName]

  # Remove the former cone cells that drive nothing now
  set removed 0
  set candidates $cone
  set changed 1
  while { $changed } {
    set changed 0
    set kept {}
    foreach inst $candidates {
      set net [[port_eco_output $inst] getNet]
      if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        foreach iterm [port_eco_inputs $inst] {
          set in_net [$iterm getNet]
          $iterm disconnect
          if { [llength [$in_net getITerms]] == 0 && [llength [$in_net getBTerms]] == 0 } {
            odb::dbNet_destroy $in_net
          } else {
            lappend ::port_eco_changed_nets [$in_net getName]
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set changed 1
      } else {
        lappend kept $inst
      }
    }
    set candidates $kept
  }
  set added [expr {[llength [$block getInsts]] - $before_count + $removed}]
  puts "port ECO: [$register getName]/D: $added cells added, $removed former cone cells removed"

  # The new cone against the recorded one
  set failures 0
  expr {srand(20261228)}
  for { set trial 0 } { $trial < 1024 } { incr trial } {
    set leaves [dict create]
    foreach name $leaf_names {
      dict set leaves $name [expr {int(rand() * 2)}]
    }
    dict set leaves [$s_net getName] [expr {$trial & 1}]
    set old [dict get [port_eco_simulate_record $record $leaves] $d_name]
    array unset memo
    set new [port_eco_simulate_db $new_d $leaves memo]
    if { $old != $new } {
      incr failures
    }
  }
  if { $failures } {
    stage_fail "port ECO: the new cone of [$register getName]/D differs from the former on $failures of 1024 values"
  }
  puts "port ECO: [$register getName]/D equals the former cone on 1024 random values of its\
    [llength $leaf_names] inputs"
}

# Endpoints whose worst setup path starts at an input port and falls under
# the ECO's setup margin; returns how many were expanded. Names and lists
# carry over from one call to the next.
proc port_eco_run { } {
  if { ![info exists ::port_eco_count] } {
    set ::port_eco_count 0
    set ::port_eco_new_insts {}
    set ::port_eco_new_nets {}
    set ::port_eco_changed_nets {}
  }
  set ::port_eco_tie_high TIEHIx1_ASAP7_75t_L
  set ::port_eco_tie_low TIELOx1_ASAP7_75t_L
  set ::port_eco_inverter INVx2_ASAP7_75t_SL
  set ::port_eco_select AO22x1_ASAP7_75t_SL
  set block [ord::get_db_block]
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN)] {
    set start [get_property $path_end startpoint]
    set port [get_ports -quiet [get_full_name $start]]
    if { ![llength $port] || [get_property $port direction] != "input" } {
      continue
    }
    set end [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if { $end == "NULL" || [[$end getMTerm] getName] != "D" || ![is_register [$end getInst]] } {
      continue
    }
    # An endpoint that an earlier pass expanded is not expanded again
    set driver [port_eco_driver [$end getNet]]
    if { $driver != "" && [string match port_eco_select_* [$driver getName]] } {
      puts [format "port ECO: %s to %s, setup slack %.1f ps, expanded before" [get_full_name $port] \
        [[$end getInst] getName] [get_property $path_end slack]]
      continue
    }
    lappend ends [list $end [get_full_name $port] [get_property $path_end slack]]
  }
  if { [llength $ends] > 8 } {
    stage_fail "port ECO: [llength $ends] port paths under the margin; the step expands eight at most"
  }
  foreach entry $ends {
    lassign $entry end port slack
    puts [format "port ECO: %s to %s, setup slack %.1f ps" $port [[$end getInst] getName] $slack]
    port_eco_expand $end $port
  }
  puts "port ECO: [llength $ends] endpoints expanded"
  # A net that a later removal emptied is gone
  foreach list {::port_eco_new_nets ::port_eco_changed_nets} {
    set names {}
    foreach name [lsort -unique [set $list]] {
      if { [$block findNet $name] != "NULL" } {
        lappend names $name
      }
    }
    set $list $names
  }
  return [llength $ends]
}
