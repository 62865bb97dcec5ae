# Scan insertion

set stage_input $::env(BUILD_DIR)/2_4_pdn.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set async_ports {rst_n}

# Get the net of a port, making one if the port has none
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    stage_fail "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Get the net of an instance pin, making one if the pin has none
proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Follow a clock net back through buffers, inverters and clock gates to
# the port that drives it
proc clock_port { net } {
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(BUF|INV|HB)} $master] } {
          set next [[$inst findITerm A] getNet]
        } elseif { [string match ICG* $master] } {
          set next [[$inst findITerm CLK] getNet]
        }
      }
    }
    set net $next
  }
  return none
}

# Find the flops and their clocks
# Clocks are looked up once a net, since a clock net has thousands of pins.
set flops {}
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx\d_ASAP7_75t_} $master_name] } {
    lappend flops $inst
  } elseif { [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name] } {
    lappend unscannable "[$inst getName] ($master_name)"
  }
}
if { [llength $unscannable] } {
  stage_fail "[llength $unscannable] registers without a scan twin: [lrange $unscannable 0 9]"
}
set clock_of [dict create]
set clock_of_net [dict create]
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    stage_fail "[$inst getName] has no clock"
  }
  if { ![dict exists $clock_of_net [$net getName]] } {
    dict set clock_of_net [$net getName] [clock_port $net]
  }
  set clock [dict get $clock_of_net [$net getName]]
  if { $clock ni {clk hclk} } {
    stage_fail "[$inst getName] is clocked from neither clk nor hclk"
  }
  dict set clock_of [$inst getName] $clock
}

# Mark synchronizer first stages
# A first stage samples an asynchronous port or a flop of the other clock,
# through at most a few gates (the synchronizers' own reset muxes). Cones
# are walked forward from the few sources: the asynchronous ports and every
# hclk flop, and backward from every hclk flop.
proc is_register { inst } {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

proc fanout_registers { net depth } {
  set found {}
  set nets [list $net]
  for { set level 0 } { $level < $depth } { incr level } {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          if { [[$iterm getMTerm] getName] == "D" } {
            lappend found $inst
          }
        } elseif { ![[$inst getMaster] isBlock] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc fanin_registers { net depth } {
  set found {}
  set nets [list $net]
  for { set level 0 } { $level < $depth } { incr level } {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          lappend found $inst
        } elseif { ![[$inst getMaster] isBlock] } {
          foreach input [$inst getITerms] {
            if { [$input isInputSignal] && [$input getNet] != "NULL" } {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set first_stages {}
foreach port $async_ports {
  foreach inst [fanout_registers [port_net $port] 4] {
    lappend first_stages [$inst getName]
  }
}
foreach inst $flops {
  if { [dict get $clock_of [$inst getName]] != "hclk" } {
    continue
  }
  foreach target [fanout_registers [[$inst findITerm QN] getNet] 4] {
    if { [dict exists $clock_of [$target getName]] && [dict get $clock_of [$target getName]] == "clk" } {
      lappend first_stages [$target getName]
    }
  }
  foreach source [fanin_registers [[$inst findITerm D] getNet] 4] {
    if { [dict exists $clock_of [$source getName]] && [dict get $clock_of [$source getName]] == "clk" } {
      lappend first_stages [$inst getName]
    }
  }
}
set first_stages [lsort -unique $first_stages]
puts "flops: [llength $flops], crossing first stages: [llength $first_stages]"
foreach name $first_stages {
  puts "  $name"
}

# Swap every flop for its scan twin
# SDFH has only QN, like DFFHQN, so the functional output keeps its polarity.
set scan_enable [port_net scan_en]
set scan_flops {}
foreach inst $flops {
  set name [$inst getName]
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [pin_net $inst QN]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $scan_enable
  lappend scan_flops $scan_inst
}
global_connect
puts "swapped [llength $scan_flops] flops for scan twins"

# Place roughly to find where the flops go
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)

# Order a set of flops west to east in a band, snaking over three strips
proc snake { items } {
  set count [llength $items]
  set by_y [lsort -real -index 2 $items]
  set ordered {}
  set strips 3
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set part [lsort -real -index 1 [lrange $by_y $first $last]]
    if { $strip % 2 } {
      set part [lreverse $part]
    }
    lappend ordered {*}$part
  }
  return $ordered
}

# Keep a synchronizer first stage off the end of a chain
proc fix_end { chain } {
  global first_stages
  for { set index [expr {[llength $chain] - 1}] } { $index >= 0 } { incr index -1 } {
    if { [lindex $chain $index 0] ni $first_stages } {
      break
    }
  }
  set last [expr {[llength $chain] - 1}]
  if { $index < $last } {
    set keep [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  return $chain
}

# Split the flops into chains
# clk flops fill the first chains in bands of equal count, south to north.
# hclk flops make the last chain.
set clk_items {}
set hclk_items {}
foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  set item [list [$inst getName] $x $y]
  if { [dict get $clock_of [$inst getName]] == "clk" } {
    lappend clk_items $item
  } else {
    lappend hclk_items $item
  }
}
set clk_chains [expr {$chain_count - 1}]
set clk_items [lsort -real -index 2 $clk_items]
set chains {}
for { set band 0 } { $band < $clk_chains } { incr band } {
  set first [expr {$band * [llength $clk_items] / $clk_chains}]
  set last [expr {($band + 1) * [llength $clk_items] / $clk_chains - 1}]
  lappend chains [fix_end [snake [lrange $clk_items $first $last]]]
}
lappend chains [fix_end [snake $hclk_items]]

# Check the balance
set lengths {}
foreach chain [lrange $chains 0 end-1] {
  lappend lengths [llength $chain]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set hclk_length [llength [lindex $chains end]]
puts "clk chains: $clk_chains of $shortest to $longest flops, hclk chain: $hclk_length flops"
if { $shortest == 0 || ($longest - $shortest) > 0.02 * $longest } {
  stage_fail "clk chains differ by more than 2%"
}
if { $hclk_length > $shortest } {
  stage_fail "the hclk chain is longer than the clk chains"
}

# Stitch scan_in to the first SI, each QN to the next SI and the last QN
# to scan_out
set report [open $build/scan_chains.txt w]
puts $report "# Generated by flow/scan.tcl"
puts $report "# SDFH has only QN, so every stage inverts. Flop k of a chain holds scan_in"
puts $report "# inverted k times, and scan_out is scan_in inverted once per flop."
for { set index 0 } { $index < $chain_count } { incr index } {
  set chain [lindex $chains $index]
  set clock [dict get $clock_of [lindex $chain 0 0]]
  puts $report "chain $index clock $clock length [llength $chain] in scan_in\[$index\] out scan_out\[$index\]"
  set previous [port_net scan_in\[$index\]]
  set position 0
  foreach item $chain {
    set inst [$block findInst [lindex $item 0]]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "  $position [lindex $item 0]"
    incr position
  }

  set out_port [$block findBTerm scan_out\[$index\]]
  set old_net [$out_port getNet]
  $out_port disconnect
  if { $old_net != "NULL" && [$old_net getBTermCount] == 0 } {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous
}
close $report
puts "wrote $build/scan_chains.txt"

# Put a buffer at the centre of some loads, between them and a net
proc buffer_loads { name master source_net loads } {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $source_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# Buffer scan_en
# Left as one net of 20,000 pins, its estimated wire tree stalls every
# timing update in repair. No buffer of the tree drives more loads than the
# fanout limit of repair (MAX_FANOUT): a leaf buffer takes that many
# consecutive flops of a chain, a branch buffer that many leaves, and a
# buffer for each chain drives its branches. With leaves of 32 flops, the
# repair on global routes, where scan_en is no longer held by case
# analysis, split all 756 leaf nets again with 1,915 buffers (run r14).
set leaf_master [$db findMaster BUFx2_ASAP7_75t_L]
set branch_master [$db findMaster BUFx4_ASAP7_75t_L]
set group_size $::env(MAX_FANOUT)
set buffers 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set chain [lindex $chains $index]
  set leaf_inputs {}
  for { set first 0 } { $first < [llength $chain] } { incr first $group_size } {
    set loads {}
    foreach item [lrange $chain $first [expr {$first + $group_size - 1}]] {
      lappend loads [[$block findInst [lindex $item 0]] findITerm SE]
    }
    lappend leaf_inputs [buffer_loads scan_en_${index}_[llength $leaf_inputs] $leaf_master $scan_enable $loads]
  }
  set branch_inputs {}
  for { set first 0 } { $first < [llength $leaf_inputs] } { incr first $group_size } {
    lappend branch_inputs [buffer_loads scan_en_${index}_b[llength $branch_inputs] $branch_master $scan_enable \
      [lrange $leaf_inputs $first [expr {$first + $group_size - 1}]]]
  }
  if { [llength $branch_inputs] > $group_size } {
    stage_fail "chain $index needs more than $group_size scan_en branches"
  }
  buffer_loads scan_en_$index $branch_master $scan_enable $branch_inputs
  incr buffers [expr {[llength $leaf_inputs] + [llength $branch_inputs] + 1}]
}
global_connect
puts "scan_en: $buffers buffers, $chain_count on the port"

check_supplies -floorplanning

finish_stage 2_5_scan
