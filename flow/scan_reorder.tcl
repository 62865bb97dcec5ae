# Scan chains ordered by the clock tree, once the tree is built
#
# Sourced by flow/cts_repair.tcl after the tree. flow/scan.tcl stitches each
# chain by rough placement, before the tree exists, so that consecutive
# flops of a chain often hang on different leaf nets. Their QN-to-SI paths
# then carry the skew between two leaves, and hold repair puts delay cells
# on them: in run r12, 1,266 of the 2,223 hold cells sat on paths into SI
# pins. This keeps each chain's flops and its first and last flop, and
# orders the others leaf by leaf, the leaf groups in the order of a walk
# over the clock tree: the groups below one clock net follow each other, so
# that where a chain crosses from one leaf to another the two share the
# deepest common parent, and the common path takes the derate off the
# check. Among the subtrees of one net the chain runs from the later
# arriving to the earlier. Inside a group the flops follow a
# nearest-neighbour walk. The chain list build/.../scan_chains.txt is
# written again with the new order. The arrivals need propagated clocks
# and wire estimates.

proc reorder_leaf_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    stage_fail "[$inst getName] has no clock net"
  }
  return [$net getName]
}

# Nearest-neighbour walk over a list of instances from point x, y
proc reorder_walk { insts x y } {
  set order {}
  while { [llength $insts] } {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if { $best < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  return $order
}

# Read the chains that flow/scan.tcl wrote
proc reorder_read_chains { path } {
  set block [ord::get_db_block]
  if { [catch { open $path r } file] } {
    stage_fail "cannot read the chain list $path"
  }
  set chains {}
  set headers {}
  set chain {}
  while { [gets $file line] >= 0 } {
    if { [string match "#*" $line] } {
      continue
    }
    if { [regexp {^chain (\d+) } $line -> index] } {
      if { [llength $headers] } {
        lappend chains $chain
      }
      lappend headers $line
      set chain {}
    } elseif { [regexp {^\s+(\d+) (\S+)$} $line -> position name] } {
      if { $position != [llength $chain] } {
        stage_fail "chain list $path: position $position out of order"
      }
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        stage_fail "chain list $path: no instance $name"
      }
      lappend chain $inst
    } elseif { [string trim $line] != "" } {
      stage_fail "chain list $path: unparsed line '$line'"
    }
  }
  close $file
  if { [llength $headers] } {
    lappend chains $chain
  }
  if { [llength $chains] != $::env(SCAN_CHAINS) } {
    stage_fail "chain list $path holds [llength $chains] chains, not $::env(SCAN_CHAINS)"
  }
  return [list $headers $chains]
}

proc reorder_crossings { chain } {
  set count 0
  for { set index 1 } { $index < [llength $chain] } { incr index } {
    if { [reorder_leaf_of [lindex $chain $index]] != [reorder_leaf_of [lindex $chain [expr {$index - 1}]]] } {
      incr count
    }
  }
  return $count
}

# Clock nets from the root down to a leaf net: each net's driver is a
# clock buffer, an inverter or a clock gate (its CLK input), up to the net
# of a port
array set reorder_path {}
proc reorder_path_of { leaf } {
  global reorder_path
  if { [info exists reorder_path($leaf)] } {
    return $reorder_path($leaf)
  }
  set block [ord::get_db_block]
  set net [$block findNet $leaf]
  set path [list $leaf]
  for { set level 0 } { [$net getBTermCount] == 0 } { incr level } {
    if { $level >= 64 } {
      stage_fail "the clock path of $leaf is deeper than 64 levels"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        break
      }
    }
    if { $driver == "NULL" } {
      stage_fail "clock net [$net getName] above $leaf has no driver"
    }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] } {
          set input $iterm
          break
        }
      }
    }
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      stage_fail "clock driver [$driver getName] above $leaf has no input net"
    }
    set net [$input getNet]
    set path [linsert $path 0 [$net getName]]
  }
  set reorder_path($leaf) $path
  return $path
}

# Levels from each of two leaves up to their deepest common clock net
proc reorder_levels_apart { leaf_a leaf_b } {
  set path_a [reorder_path_of $leaf_a]
  set path_b [reorder_path_of $leaf_b]
  set common 0
  foreach a $path_a b $path_b {
    if { $a != $b } {
      break
    }
    incr common
  }
  if { $common == 0 } {
    return -1
  }
  return [expr {max([llength $path_a], [llength $path_b]) - $common}]
}

# Late clock arrival of a leaf at the slow corner: that of one of its flops
array set reorder_arrival {}
proc reorder_arrival_of { inst } {
  global reorder_arrival
  set leaf [reorder_leaf_of $inst]
  if { ![info exists reorder_arrival($leaf)] } {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if { [llength $pin] != 1 } {
      stage_fail "no timing pin for [$inst getName]/CLK"
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      stage_fail "no clock arrival at [$inst getName]/CLK: '$arrival'"
    }
    set reorder_arrival($leaf) $arrival
  }
  return $reorder_arrival($leaf)
}

# Leaf groups in the order of a walk over the clock tree: the groups below
# one clock net follow each other, so that consecutive groups share the
# deepest common parent. Among the subtrees of one net, the one that holds
# the first flop's leaf comes first and the one that holds the last flop's
# leaf last; the others follow by falling mean arrival, so that a chain
# crosses from the later-arriving subtree to the earlier one.
proc reorder_tree_walk { node depth leaves first_leaf last_leaf } {
  # Leaves below this node, grouped by the child net on their path
  array set children {}
  set order {}
  foreach leaf $leaves {
    set path [reorder_path_of $leaf]
    if { [llength $path] == $depth + 1 } {
      # The node itself is this leaf
      lappend order $leaf
      continue
    }
    lappend children([lindex $path [expr {$depth + 1}]]) $leaf
  }
  set keyed {}
  foreach child [array names children] {
    set sum 0.0
    foreach leaf $children($child) {
      set sum [expr {$sum + $::reorder_leaf_arrival($leaf)}]
    }
    set mean [expr {$sum / [llength $children($child)]}]
    set rank 1
    if { [lsearch -exact $children($child) $first_leaf] >= 0 } {
      set rank 0
    } elseif { [lsearch -exact $children($child) $last_leaf] >= 0 } {
      set rank 2
    }
    lappend keyed [list $rank [expr {-$mean}] $child]
  }
  set keyed [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]]
  foreach item $keyed {
    set child [lindex $item 2]
    lappend order {*}[reorder_tree_walk $child [expr {$depth + 1}] $children($child) $first_leaf $last_leaf]
  }
  return $order
}

proc reorder_chain { chain } {
  global reorder_leaf_arrival
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set middle [lrange $chain 1 end-1]
  array set groups {}
  foreach inst $middle {
    lappend groups([reorder_leaf_of $inst]) $inst
  }
  set first_leaf [reorder_leaf_of $first]
  set last_leaf [reorder_leaf_of $last]
  # The walk starts from the root of the chain's clock
  set roots {}
  foreach leaf [array names groups] {
    set reorder_leaf_arrival($leaf) [reorder_arrival_of [lindex $groups($leaf) 0]]
    lappend roots [lindex [reorder_path_of $leaf] 0]
  }
  set roots [lsort -unique $roots]
  if { [llength $roots] != 1 } {
    stage_fail "a chain's flops hang on [llength $roots] clock roots: $roots"
  }
  set leaf_order [reorder_tree_walk [lindex $roots 0] 0 [lsort [array names groups]] $first_leaf $last_leaf]
  if { [llength $leaf_order] != [array size groups] } {
    stage_fail "the tree walk visited [llength $leaf_order] of [array size groups] leaf groups"
  }
  set order [list $first]
  lassign [$first getLocation] x y
  foreach leaf $leaf_order {
    if { $leaf == $last_leaf && $leaf != [lindex $leaf_order 0] && $leaf == [lindex $leaf_order end] } {
      # Walk the last group backwards from the last flop, so it ends there
      lassign [$last getLocation] lx ly
      set walk [lreverse [reorder_walk $groups($leaf) $lx $ly]]
    } else {
      set walk [reorder_walk $groups($leaf) $x $y]
    }
    lappend order {*}$walk
    lassign [[lindex $walk end] getLocation] x y
  }
  lappend order $last
  if { [llength $order] != [llength $chain] } {
    stage_fail "reordering lost flops: [llength $order] of [llength $chain]"
  }
  return $order
}

# Crossings of a chain by the levels from the two leaves to their deepest
# common clock net, and those whose capturing leaf arrives later than the
# launching one (with the sum of those differences in ps)
proc reorder_census { chain histogram_name } {
  upvar $histogram_name histogram
  for { set index 1 } { $index < [llength $chain] } { incr index } {
    set launch [lindex $chain [expr {$index - 1}]]
    set capture [lindex $chain $index]
    set leaf_a [reorder_leaf_of $launch]
    set leaf_b [reorder_leaf_of $capture]
    if { $leaf_a == $leaf_b } {
      continue
    }
    set levels [reorder_levels_apart $leaf_a $leaf_b]
    if { ![info exists histogram($levels)] } {
      set histogram($levels) 0
    }
    incr histogram($levels)
    set late [expr {[reorder_arrival_of $capture] - [reorder_arrival_of $launch]}]
    if { $late > 0 } {
      incr histogram(late)
      set histogram(late_ps) [expr {$histogram(late_ps) + $late}]
    }
  }
}

proc reorder_census_line { histogram_name } {
  upvar $histogram_name histogram
  set parts {}
  foreach levels [lsort -integer [lsearch -all -inline -not -glob [array names histogram] late*]] {
    lappend parts "$levels:$histogram($levels)"
  }
  return [format "by levels to the common parent %s; capture later than launch %d (%.0f ps in all)" \
    [join $parts " "] $histogram(late) $histogram(late_ps)]
}

# Remove a buffer or inverter chain left without loads, from its output net
proc reorder_sweep { net } {
  set block [ord::get_db_block]
  while { $net != "NULL" && [$net getBTermCount] == 0 } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $loads || $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return 0
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  return 1
}

proc reorder_scan_chains { path } {
  set block [ord::get_db_block]
  lassign [reorder_read_chains $path] headers chains
  set before 0
  set after 0
  set old_nets {}
  set new_chains {}
  array set census_before {late 0 late_ps 0.0}
  array set census_after {late 0 late_ps 0.0}
  foreach chain $chains {
    incr before [reorder_crossings $chain]
    reorder_census $chain census_before
    set order [reorder_chain $chain]
    incr after [reorder_crossings $order]
    reorder_census $order census_after
    # The first SI keeps its net; each later SI joins the QN net of the
    # flop before it
    for { set index 1 } { $index < [llength $order] } { incr index } {
      set si [[lindex $order $index] findITerm SI]
      set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
      if { $source == "NULL" } {
        stage_fail "[[lindex $order [expr {$index - 1}]] getName] has no QN net"
      }
      set old [$si getNet]
      if { $old != $source } {
        $si disconnect
        $si connect $source
        if { $old != "NULL" } {
          lappend old_nets [$old getName]
        }
      }
    }
    lappend new_chains $order
  }
  set swept 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      incr swept [reorder_sweep $net]
    }
  }
  set file [open $path w]
  puts $file "# Generated by flow/scan.tcl, reordered by clock tree in flow/scan_reorder.tcl"
  puts $file "# SDFH has only QN, so every stage inverts. Flop k of a chain holds scan_in"
  puts $file "# inverted k times, and scan_out is scan_in inverted once per flop."
  foreach header $headers chain $new_chains {
    puts $file $header
    set position 0
    foreach inst $chain {
      puts $file "  $position [$inst getName]"
      incr position
    }
  }
  close $file
  puts "scan chains by clock tree: $before leaf crossings before, $after after; $swept unloaded buffer nets removed"
  puts "crossings before: [reorder_census_line census_before]"
  puts "crossings after: [reorder_census_line census_after]"
}
