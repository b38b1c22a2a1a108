# Functional ECO

set flow_dir [file dirname [file normalize [info script]]]
# The stage starts from the start database, or again from its routed
# checkpoint, and times the written result in a session of its own, since
# the placement estimates of the edits would otherwise stand beside the
# extracted wires
set from [expr {[info exists ::env(LOGIC_ECO_FROM)] ? $::env(LOGIC_ECO_FROM) : ""}]
if {$from == "timing"} {
  set start_db $::env(RESULTS_DIR)/6_final.odb
} elseif {$from == "routed"} {
  set start_db $::env(RESULTS_DIR)/eco_logic_routed.odb
} elseif {$from == ""} {
  set start_db $::env(LOGIC_ECO_BASE)/6_final.odb
} else {
  error "eco logic: LOGIC_ECO_FROM is routed, timing or empty, not $from"
}
source $flow_dir/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source $flow_dir/modes.tcl
read_modes $::env(REPAIR_MODES)
source $flow_dir/scan.tcl
source $::env(LOGIC_ECO_PLAN)
set state_file $results/eco_logic_state.tcl
set dbu [$block getDefUnits]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    error "eco logic: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "eco logic: no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Move a pin to a net and note both nets as touched
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco logic: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old != "NULL"} {
    if {$old == $net} {
      return
    }
    set ::touched([$old getName]) 1
    $iterm disconnect
  }
  $iterm connect $net
  set ::touched([$net getName]) 1
}

# Signal loads of a net, antenna diodes aside
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc get_value {name default} {
  upvar $name value
  if {[info exists value]} {
    return $value
  }
  return $default
}

# Core-side net of the pad on a port
proc pad_net {port pin} {
  set bterm [$::block findBTerm $port]
  if {$bterm == "NULL"} {
    error "eco logic: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "pad"} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "eco logic: no pad on port $port"
}

proc clock_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "CLK" && [[[$iterm getInst] getMaster] findMTerm Q] != "NULL"} {
      return 1
    }
  }
  return 0
}

if {$from == ""} {
  estimate_parasitics -placement
  set start_violations [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  global_route -start_incremental

  # Remove the swept gates and the removed registers. A clock net that
  # loses a flop is noted, so that a new flop can take its place.
  array set touched {}
  array set lost_sink {}
  set opened {}
  foreach name $eco_remove {
    set inst [find_inst $name]
    set box [$inst getBBox]
    lappend opened [list [$box yMin] [$box yMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set touched([$net getName]) 1
      if {[[$iterm getMTerm] getName] == "CLK" && [[$inst getMaster] findMTerm Q] != "NULL"} {
        set lost_sink([$net getName]) 1
      }
    }
    odb::dbInst_destroy $inst
  }
  puts "eco logic: [llength $eco_remove] cells removed"

  # Add the new nets and cells, the cells unplaced for now
  set new_nets $eco_nets
  foreach name $eco_nets {
    if {[$block findNet $name] != "NULL"} {
      error "eco logic: new net $name is there already"
    }
    [odb::dbNet_create $block $name] setSigType SIGNAL
  }
  set new_cells {}
  set pending {}
  proc reference_net {reference} {
    return [find_net [lindex $reference 1]]
  }
  foreach cell $eco_add {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
      error "eco logic: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    foreach {pin reference} $pins {
      if {[lindex $reference 0] == "net"} {
        attach $inst $pin [reference_net $reference]
      } else {
        lappend pending [list $inst $pin [lindex $reference 1]]
      }
    }
  }

  # Reconnect the changed pins of start cells and join the scan chains
  # around the removed flops
  foreach item $eco_reconnect {
    lassign $item name pin reference
    set inst [find_inst $name]
    if {[lindex $reference 0] == "net"} {
      attach $inst $pin [reference_net $reference]
    } else {
      lappend pending [list $inst $pin [lindex $reference 1]]
    }
  }
  foreach item $eco_joins {
    lassign $item name pin net_name
    attach [find_inst $name] $pin [find_net $net_name]
  }
  puts "eco logic: [llength $new_cells] cells added, [llength $eco_reconnect] pins reconnected, [llength $eco_joins] scan joins"

  # Start each new cell at the centre of the start cells that it serves,
  # then draw the cells that serve only new cells towards their neighbours
  set placed_points {}
  foreach {name neighbours} $eco_neighbours {
    set points {}
    foreach neighbour $neighbours {
      set inst [$block findInst $neighbour]
      if {$inst != "NULL" && [$inst isPlaced]} {
        lappend points [centre $inst]
      }
    }
    set anchors($name) $points
    foreach point $points {
      lappend placed_points $point
    }
  }
  set sum_x 0
  set sum_y 0
  foreach point $placed_points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [expr {max(1, [llength $placed_points])}]
  set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach inst $new_cells {
    set position([$inst getName]) $middle
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
      set name [$inst getName]
      set points $anchors($name)
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} continue
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name != $name && [info exists position($other_name)]} {
            lappend points $position($other_name)
          }
        }
      }
      if {[llength $points] == 0} continue
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set position($name) [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }

  # Map the rows: what stands in each, fill and decap apart, and where the
  # placement blockages and the macros with their halos lie
  set filler_masters [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_height [expr {[$box yMax] - $y}]
    lappend rows_at($y) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    if {![info exists taken($y)]} {
      set taken($y) {}
      set static($y) {}
      set fillers($y) {}
    }
  }
  set row_ys [lsort -integer [array names rows_at]]
  set first_row [lindex $row_ys 0]
  proc mark {x1 y1 x2 y2 what} {
    set y [expr {$::first_row + max(0, ($y1 - $::first_row) / $::row_height * $::row_height)}]
    for {} {$y < $y2} {incr y $::row_height} {
      if {$y + $::row_height <= $y1 || ![info exists ::taken($y)]} continue
      if {$what == "static"} {
        lappend ::taken($y) [list $x1 $x2]
        lappend ::static($y) [list $x1 $x2]
      } elseif {$what == ""} {
        lappend ::taken($y) [list $x1 $x2]
      } else {
        lappend ::fillers($y) [list $x1 $x2 $what]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getName] in $filler_masters} {
      mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
    } elseif {[$master getType] == "BLOCK"} {
      mark [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] static
    } else {
      mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] static
  }

  # Place each new cell at the nearest free sites, where only fill or
  # decap stands, and take that fill out
  proc free_spot {y width target_x} {
    set best {}
    foreach segment $::rows_at($y) {
      lassign $segment left right orient site
      set spans [lsort -integer -index 0 $::taken($y)]
      set cursor $left
      foreach span [concat $spans [list [list $right $right]]] {
        lassign $span x1 x2
        set gap_end [expr {min($x1, $right)}]
        if {$gap_end - $cursor >= $width} {
          set x [expr {max($cursor, min($target_x, $gap_end - $width))}]
          set x [expr {$left + (($x - $left + $site - 1) / $site) * $site}]
          if {$x + $width > $gap_end} {
            set x [expr {$left + (($gap_end - $width - $left) / $site) * $site}]
          }
          if {$x >= $cursor && $x + $width <= $gap_end} {
            set cost [expr {abs($x - $target_x)}]
            if {$best == {} || $cost < [lindex $best 0]} {
              set best [list $cost $x $orient]
            }
          }
        }
        set cursor [expr {max($cursor, $x2)}]
        if {$cursor >= $right} break
      }
    }
    return $best
  }
  proc place_cells {cells} {
    foreach inst $cells {
      set name [$inst getName]
      set width [[$inst getMaster] getWidth]
      lassign $::position($name) target_x target_y
      set target_y [expr {$target_y - $::row_height / 2}]
      set best {}
      foreach y [lsort -integer -command [list apply {{t a b} {expr {abs($a - $t) - abs($b - $t)}}} $target_y] $::row_ys] {
        set dy [expr {abs($y - $target_y)}]
        if {$best != {} && $dy >= [lindex $best 0]} break
        set spot [free_spot $y $width $target_x]
        if {$spot == {}} continue
        set cost [expr {[lindex $spot 0] + $dy}]
        if {$best == {} || $cost < [lindex $best 0]} {
          set best [list $cost [lindex $spot 1] $y [lindex $spot 2]]
        }
      }
      if {$best == {}} {
        error "eco logic: no free sites for $name"
      }
      lassign $best cost x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set ::placed_at($name) [$inst getLocation]
      lappend ::taken($y) [list $x [expr {$x + $width}]]
      lappend ::opened [list $y [expr {$y + $::row_height}]]
      set kept {}
      foreach filler $::fillers($y) {
        lassign $filler x1 x2 filler_name
        if {$x1 < $x + $width && $x2 > $x} {
          set filler_inst [$::block findInst $filler_name]
          if {$filler_inst != "NULL"} {
            odb::dbInst_destroy $filler_inst
            incr ::removed_fill
          }
        } else {
          lappend kept $filler
        }
      }
      set ::fillers($y) $kept
    }
  }
  set removed_fill 0
  place_cells $new_cells
  puts "eco logic: new cells placed, $removed_fill fill and decap cells taken out under them"

  # Legalize with every start cell locked, then free them again
  proc lock_cells {free_cells} {
    set locked {}
    foreach inst $free_cells {
      set free($inst) 1
    }
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] == "PLACED" && ![info exists free($inst)]} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst [$inst getLocation]]
      }
    }
    return $locked
  }
  proc unlock_cells {locked} {
    set moved 0
    foreach item $locked {
      lassign $item inst location
      $inst setPlacementStatus PLACED
      if {[$inst getLocation] != $location} {
        incr moved
      }
    }
    return $moved
  }
  proc legalize {free_cells} {
    set locked [lock_cells $free_cells]
    detailed_placement
    set moved [unlock_cells $locked]
    set shifted 0
    foreach inst $free_cells {
      if {[$inst getLocation] != $::placed_at([$inst getName])} {
        incr shifted
      }
    }
    puts "eco logic: [llength $locked] cells held in place, $moved moved; legalization shifted $shifted of the new cells"
    return $moved
  }
  set moved [legalize $new_cells]

  # Choose among equal start nets: the nearest with room under the fanout
  # limit of 8. A clock pin takes a leaf of the tree, and a leaf that lost a
  # flop counts as 50 um nearer.
  set clock_choice {}
  foreach item $pending {
    lassign $item inst pin number
    set point [centre $inst]
    set is_clock [expr {$pin == "CLK"}]
    set best {}
    foreach name [dict get $eco_sets $number] {
      set net [$block findNet $name]
      if {$net == "NULL"} continue
      if {$is_clock && ![clock_leaf $net]} continue
      set driver [net_driver $net]
      if {$driver == "NULL"} continue
      set cost [distance $point [centre $driver]]
      if {[load_count $net] >= 8} {
        set cost [expr {$cost + 1000000000}]
      }
      if {$is_clock && [info exists lost_sink($name)]} {
        set cost [expr {$cost - 50 * $dbu}]
      }
      if {$best == {} || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    if {$best == {}} {
      error "eco logic: no net of set $number for [$inst getName]/$pin"
    }
    attach $inst $pin [lindex $best 1]
    if {$is_clock} {
      lappend clock_choice [list [$inst getName] [[lindex $best 1] getName] [load_count [lindex $best 1]]]
    }
  }
  puts "eco logic: [llength $pending] pins took the nearest of their equal nets"

  # Scan chains as they stand after the joins, traced from scan_in
  set chain_count $::env(SCAN_CHAINS)
  array set scan_enable_net {}
  set queue [list [list [pad_net scan_en p2c] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[info exists scan_enable_net([$net getName])]} continue
    set scan_enable_net([$net getName]) $inverted
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal]} continue
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [list [[[$iterm getInst] findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  proc scan_next {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin == "SCD"} {
          lappend found $inst
        } elseif {$pin == "c2p" && [string match u_pad_scan_out* [$inst getName]]} {
          lappend found end
        } elseif {$pin == "A1" && [string match sg13g2_mux2* $master]
                  && [get_value ::scan_enable_net([[[$inst findITerm S] getNet] getName]) 1] == 0} {
          set output [[$inst findITerm X] getNet]
          foreach load [$output getITerms] {
            if {[[$load getMTerm] getName] == "D"} {
              lappend found [$load getInst]
            }
          }
        } elseif {($pin == "A" && [regexp {^sg13g2_(buf|dlygate|inv)} $master]) || ($pin == "D" && [string match sg13g2_dll* $master])} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
    return $found
  }
  proc trace_chains {} {
    set chains {}
    for {set index 0} {$index < $::chain_count} {incr index} {
      set net [pad_net "scan_in\[$index\]" p2c]
      set chain {}
      while {1} {
        set next [scan_next $net]
        if {[llength $next] != 1} {
          error "eco logic: scan chain $index forks or breaks after [llength $chain] flops"
        }
        if {$next == "end"} break
        lappend chain $next
        set net [[$next findITerm Q] getNet]
      }
      lappend chains $chain
    }
    return $chains
  }
  set chains [trace_chains]
  set lengths [lmap chain $chains {llength $chain}]
  puts "eco logic: chains after the joins hold $lengths flops"

  # Splice each new flop between the nearest two adjacent flops of its own
  # clock domain, and take the scan enable of one of them
  foreach name $eco_registers {
    set flop [find_inst $name]
    set point [centre $flop]
    set domain [lindex [clock_domain $flop] 0]
    set pairs {}
    for {set index 0} {$index < $chain_count} {incr index} {
      set chain [lindex $chains $index]
      for {set k 1} {$k < [llength $chain]} {incr k} {
        set before [lindex $chain [expr {$k - 1}]]
        set after [lindex $chain $k]
        lappend pairs [list [expr {[distance $point [centre $before]] + [distance $point [centre $after]]}] $index $k $before $after]
      }
    }
    set best {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair cost index k before after
      if {[clock_domain $before] == [list $domain 0] && [clock_domain $after] == [list $domain 0]} {
        set best $pair
        break
      }
    }
    if {$best == {}} {
      error "eco logic: no pair of $domain flops to splice $name between"
    }
    lassign $best cost index k before after
    attach $flop SCD [[$after findITerm SCD] getNet]
    attach $after SCD [[$flop findITerm Q] getNet]
    lset chains $index [linsert [lindex $chains $index] $k $flop]
    set enable {}
    foreach neighbour [list $before $after] {
      set net [[$neighbour findITerm SCE] getNet]
      if {$net != "NULL" && [load_count $net] < 32} {
        set enable $net
        break
      }
    }
    if {$enable == {}} {
      error "eco logic: no scan enable net with room beside $name"
    }
    attach $flop SCE $enable
    set splice($name) [list [$before getName] [$after getName] [$enable getName] [microns $cost]]
  }

  # Balance the chains by moving their boundaries. The chains were cut from
  # one order of the flops, so the last flops of a chain stand beside the
  # first flops of the next, and a run of them changes chain with three pins.
  proc scan_reach {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin == "SCD"} {
      return [list $inst]
    } elseif {$pin == "c2p" && [string match u_pad_scan_out* [$inst getName]]} {
      return end
    } elseif {$pin == "A1" && [string match sg13g2_mux2* $master]} {
      return [lmap load [[[$inst findITerm X] getNet] getITerms] {
        if {[[$load getMTerm] getName] != "D"} continue
        $load getInst
      }]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master] || ($pin == "D" && [string match sg13g2_dll* $master])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          return [scan_next [$output getNet]]
        }
      }
    }
    return {}
  }
  proc scan_pin {net sink} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $sink in [scan_reach $iterm]} {
        return $iterm
      }
    }
    error "eco logic: no scan path from [$net getName]"
  }

  # The first pin of the buffers that serve one scan input alone. Buffers
  # that also drive logic stay where they are.
  proc path_pin {iterm} {
    while {1} {
      set net [$iterm getNet]
      set driver [net_driver $net]
      if {$driver == "NULL" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]
          || [llength [$net getITerms]] != 2} {
        return $iterm
      }
      set iterm [$driver findITerm A]
    }
  }
  proc scan_out_pin {flop} {
    set reached [scan_pin [[$flop findITerm Q] getNet] end]
    set queue [list $reached]
    while {[llength $queue]} {
      set queue [lassign $queue iterm]
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "c2p"} {
        return [path_pin $iterm]
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] == "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && "end" in [scan_reach $load]} {
            lappend queue $load
          }
        }
      }
    }
    error "eco logic: no scan output after [$flop getName]"
  }
  proc move_pin {iterm net} {
    set old [$iterm getNet]
    set ::touched([$old getName]) 1
    $iterm disconnect
    $iterm connect $net
    set ::touched([$net getName]) 1
  }
  proc same_domain {flops} {
    set domains [lsort -unique [lmap flop $flops {clock_domain $flop}]]
    if {[llength $domains] != 1 || [lindex $domains 0 1] != 0} {
      error "eco logic: a chain boundary to move crosses clock domains or edges ($domains)"
    }
  }
  proc end_check {flop} {
    if {[string match *stage1* [$flop getName]]} {
      error "eco logic: moving a chain boundary would end a chain on synchronizer stage [$flop getName]"
    }
  }
  set chains [trace_chains]
  set lengths [lmap chain $chains {llength $chain}]
  set total [expr [join $lengths +]]
  set base [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]
  set boundary_moves {}
  set have 0
  set want 0
  for {set c 0} {$c < $chain_count - 1} {incr c} {
    set first [lindex $chains $c]
    set second [lindex $chains [expr {$c + 1}]]
    incr have [llength $first]
    incr want [expr {$base + ($c < $extra)}]
    set delta [expr {$have - $want}]
    if {$delta > 0} {
      set run [lrange $first end-[expr {$delta - 1}] end]
      set keep [lindex $first end-$delta]
      set head [lindex $second 0]
      same_domain [concat [list $keep] $run [list $head]]
      end_check $keep
      set out_pin [scan_out_pin [lindex $run end]]
      set run_pin [path_pin [[lindex $run 0] findITerm SCD]]
      set in_net [[$head findITerm SCD] getNet]
      move_pin $out_pin [[$keep findITerm Q] getNet]
      move_pin $run_pin $in_net
      move_pin [$head findITerm SCD] [[[lindex $run end] findITerm Q] getNet]
      lset chains $c [lrange $first 0 end-$delta]
      lset chains [expr {$c + 1}] [concat $run $second]
      set have [expr {$have - $delta}]
    } elseif {$delta < 0} {
      set count [expr {-$delta}]
      set run [lrange $second 0 [expr {$count - 1}]]
      set head [lindex $second $count]
      set last [lindex $first end]
      same_domain [concat [list $last] $run [list $head]]
      end_check [lindex $run end]
      set out_pin [scan_out_pin $last]
      set in_net [[[lindex $run 0] findITerm SCD] getNet]
      set head_pin [path_pin [$head findITerm SCD]]
      move_pin $out_pin [[[lindex $run end] findITerm Q] getNet]
      move_pin [[lindex $run 0] findITerm SCD] [[$last findITerm Q] getNet]
      move_pin $head_pin $in_net
      lset chains $c [concat $first $run]
      lset chains [expr {$c + 1}] [lrange $second $count end]
      set have [expr {$have + $count}]
    }
    if {$delta != 0} {
      lappend boundary_moves "$c/[expr {$c + 1}] $delta"
    }
  }

  # Take out the scan buffers that the moves left driving nothing
  set dropped_buffers 0
  set again 1
  while {$again} {
    set again 0
    foreach name [array names touched] {
      set net [$block findNet $name]
      if {$net == "NULL" || [load_count $net] > 0} continue
      set driver [net_driver $net]
      if {$driver == "NULL" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]
          || [lsearch -exact $new_cells $driver] >= 0} continue
      set input [[$driver findITerm A] getNet]
      set touched([$input getName]) 1
      odb::dbInst_destroy $driver
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      incr dropped_buffers
      set again 1
    }
  }

  # Check the chains as traced again
  set chains [trace_chains]
  set lengths [lmap chain $chains {llength $chain}]
  puts "eco logic: chains hold $lengths flops, boundaries moved: [join $boundary_moves {, }],\
    $dropped_buffers scan buffers left idle taken out"
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "eco logic: the chains are no longer balanced ($lengths)"
  }
  set scan_report {}
  set index 0
  foreach chain $chains {
    array unset domain_of
    foreach inst $chain {
      set domain_of([$inst getName]) [lindex [clock_domain $inst] 0]
    }
    if {[first_stage [lindex $chain end] domain_of]} {
      error "eco logic: a chain ends on synchronizer stage [[lindex $chain end] getName]"
    }
    set position_in_chain 0
    foreach inst $chain {
      if {[info exists splice([$inst getName])]} {
        lappend scan_report [concat [list [$inst getName] $index $position_in_chain] $splice([$inst getName])]
      }
      incr position_in_chain
    }
    incr index
  }

  # Every new flop within reach of a whole spare group
  set reach [expr {$::env(SPARE_REACH) * $dbu}]
  array unset group_cells
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} {
      lappend group_cells($group) $inst
    }
  }
  set whole {}
  foreach group [array names group_cells] {
    set ok 1
    foreach inst $group_cells($group) {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "CLK"} continue
        set net [$iterm getNet]
        if {$net == "NULL" || ![string match spare_*_low_* [$net getName]]} {
          set ok 0
        }
      }
    }
    if {$ok} {
      lappend whole [lmap inst $group_cells($group) {centre $inst}]
    }
  }
  set spare_report {}
  foreach name $eco_registers {
    set point [centre [find_inst $name]]
    set nearest {}
    foreach cells $whole {
      set far 0
      foreach cell $cells {
        set far [expr {max($far, hypot([lindex $cell 0] - [lindex $point 0], [lindex $cell 1] - [lindex $point 1]))}]
      }
      if {$nearest == {} || $far < $nearest} {
        set nearest $far
      }
    }
    if {$nearest == {} || $nearest > $reach} {
      error "eco logic: $name is [microns $nearest] um from the nearest whole spare group"
    }
    lappend spare_report [list $name [microns $nearest]]
  }

  # Repair slew, capacitance and fanout when the change adds violations, on
  # the signal nets that it touched alone. Every other net and every start
  # cell is held, because the placement estimate finds misses on start nets
  # that the routed and extracted start layout does not have, and repair
  # also buffers against crosstalk where no limit asks for it. New cells may
  # be resized. Buffers and resized cells are placed as the new cells were.
  estimate_parasitics -placement
  set violations [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts "eco logic: slew, capacitance and fanout violations after placement: $violations, at the start: $start_violations"
  set repair_cells {}
  set needed 0
  foreach now $violations before $start_violations {
    if {$now > $before} {
      set needed 1
    }
  }
  if {$needed} {
    set held {}
    foreach inst $new_cells {
      set is_new($inst) 1
    }
    foreach inst [$block getInsts] {
      set known([$inst getName]) [[$inst getMaster] getName]
      if {![info exists is_new($inst)] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
      if {[$net getSigType] == "SIGNAL" && [info exists touched([$net getName])]} continue
      $net setDoNotTouch 1
      lappend held $net
    }
    set locked [lock_cells $new_cells]
    repair_design
    incr moved [unlock_cells $locked]
    foreach object $held {
      $object setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![info exists known($name)] || $known($name) != [[$inst getMaster] getName]} {
        lappend repair_cells $inst
        set position($name) [centre $inst]
        $inst setPlacementStatus NONE
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] != "NULL"} {
            set touched([[$iterm getNet] getName]) 1
          }
        }
      }
    }
    if {[llength $repair_cells]} {
      place_cells $repair_cells
      incr moved [legalize [concat $new_cells $repair_cells]]
      estimate_parasitics -placement
    }
    puts "eco logic: repair placed [llength $repair_cells] new or resized cells, violations now\
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
  }

  # Fill the gaps that the change opened, decap first. Plain fill beside a
  # gap joins it, so that the whole run can take decap, because the filler
  # command leaves runs of plain fill wider than a decap cell.
  set filler_sizes {}
  foreach name [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] {
    set master [$db findMaster $name]
    lappend filler_sizes [list [$master getWidth] $master [expr {$name in $::env(DECAP_CELLS)}]]
  }
  set filler_sizes [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 2 $filler_sizes]]
  set filled 0
  set fill_number 0
  set decap_added 0
  set plain_joined 0
  set rows_opened {}
  foreach span $opened {
    lassign $span y1 y2
    foreach y $row_ys {
      if {$y >= $y1 && $y < $y2} {
        lappend rows_opened $y
      }
    }
  }
  # Read what stands in those rows now, since legalization may have moved
  # the new cells
  array unset row_items
  foreach y [lsort -unique -integer $rows_opened] {
    set row_items($y) [lmap span $static($y) {concat $span cell}]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![info exists row_items($y)] || [$box yMax] - $y != $row_height} continue
    set kind [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS) ? [$inst getName] : "cell"}]
    lappend row_items($y) [list [$box xMin] [$box xMax] $kind]
  }
  foreach y [lsort -unique -integer $rows_opened] {
    set items [lsort -integer -index 0 $row_items($y)]
    foreach segment $rows_at($y) {
      lassign $segment left right orient site
      set cursor $left
      set run_start {}
      set run_fill {}
      set run_open 0
      foreach item [concat $items [list [list $right $right cell]]] {
        lassign $item x1 x2 kind
        if {$x2 <= $left || $x1 > $right} continue
        if {$x1 > $cursor} {
          if {$run_start == {}} {
            set run_start $cursor
          }
          set run_open 1
          set cursor $x1
        }
        if {$kind != "cell"} {
          if {$run_start == {}} {
            set run_start $x1
          }
          lappend run_fill $kind
        } else {
          # A run of open sites and plain fill ends here: fill it again
          # from the left, decap first
          if {$run_open} {
            foreach name $run_fill {
              odb::dbInst_destroy [$block findInst $name]
              incr plain_joined
            }
            set x $run_start
            foreach size $filler_sizes {
              lassign $size width master is_decap
              while {$x + $width <= $x1} {
                while {[$block findInst ECO_FILL_$fill_number] != "NULL"} {
                  incr fill_number
                }
                set inst [odb::dbInst_create $block $master ECO_FILL_$fill_number]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr filled
                incr decap_added $is_decap
                incr x $width
              }
            }
            if {$x != $x1} {
              error "eco logic: a gap of [microns [expr {$x1 - $run_start}]] um at ([microns $run_start], [microns $y]) cannot be filled"
            }
          }
          set run_start {}
          set run_fill {}
          set run_open 0
        }
        set cursor [expr {max($cursor, $x2)}]
      }
    }
  }
  puts "eco logic: $filled fill cells placed in the opened gaps, $decap_added of them decap, $plain_joined plain fill cells joined into them"
  global_connect
  check_placement -report_file_name $reports/eco_logic_placement.rpt
  puts "eco logic: placement legal before routing"
  write_db $results/eco_logic_placed.odb

  # Route the touched nets again from scratch
  set rerouted 0
  foreach name [array names touched] {
    set net [$block findNet $name]
    if {$net == "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $reports/eco_logic_congestion.rpt
  detailed_route -output_drc $reports/eco_logic_route_drc.rpt -verbose 1
  for {set round 1} {$round <= 3 && [detailed_route_num_drvs] > 0} {incr round} {
    puts "eco logic: [detailed_route_num_drvs] markers left, routing again"
    detailed_route -output_drc $reports/eco_logic_route_drc_$round.rpt -verbose 1
  }
  set markers [detailed_route_num_drvs]
  puts "eco logic: $markers markers after routing, $rerouted nets routed again"

  # Keep what the later steps report, so that they can start from here
  set state [open $state_file w]
  puts $state [list set new_names [lmap inst $new_cells {$inst getName}]]
  puts $state [list set new_nets $new_nets]
  puts $state [list set removed_fill $removed_fill]
  puts $state [list set dropped_buffers $dropped_buffers]
  puts $state [list set fill_added $filled]
  puts $state [list set plain_joined $plain_joined]
  puts $state [list set moved $moved]
  puts $state [list set rerouted $rerouted]
  puts $state [list set markers $markers]
  puts $state [list set scan_report $scan_report]
  puts $state [list set clock_choice $clock_choice]
  puts $state [list set spare_report $spare_report]
  puts $state [list set repair_names [lmap inst $repair_cells {$inst getName}]]
  close $state
  write_db $results/eco_logic_routed.odb
  if {$markers > 0} {
    error "eco logic: $markers router markers left, with the routed checkpoint kept for a look"
  }
}
source $state_file

if {$from != "timing"} {
  # Mend antennas as the final stage does, then fill any gap
  check_antennas -report_file $reports/eco_logic_antenna_routed.rpt
  source $::env(ANTENNA_BRIDGE_SCRIPT)
  check_antennas -report_file $reports/eco_logic_antenna.rpt
  filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
  global_connect
  check_placement -report_file_name $reports/eco_logic_legality.rpt
  puts "eco logic: final placement legal"

  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog $results/6_final.v
  write_verilog -include_pwr_gnd $results/6_final_power.v
  write_sdc $results/6_final.sdc

  # Write the summary
  set summary [open $reports/eco_logic_summary.txt w]
  puts $summary "Functional ECO on $::env(LOGIC_ECO_BASE)"
  puts $summary ""
  foreach {key value} $eco_summary {
    puts $summary [format "%-22s %s" $key $value]
  }
  puts $summary [format "%-22s %s" repair_cells_placed [llength $repair_names]]
  puts $summary [format "%-22s %s" scan_buffers_removed $dropped_buffers]
  puts $summary [format "%-22s %s" fill_removed $removed_fill]
  puts $summary [format "%-22s %s" plain_fill_joined $plain_joined]
  puts $summary [format "%-22s %s" fill_added $fill_added]
  puts $summary [format "%-22s %s" start_cells_moved $moved]
  puts $summary [format "%-22s %s" nets_rerouted $rerouted]
  puts $summary [format "%-22s %s" route_markers $markers]
  puts $summary ""
  puts $summary "New flops (chain, position, flop before and after, scan enable, scan wire):"
  foreach item $scan_report {
    puts $summary "  $item"
  }
  puts $summary ""
  puts $summary "Clock nets taken (cell, leaf net, its loads):"
  foreach item $clock_choice {
    puts $summary "  $item"
  }
  puts $summary ""
  puts $summary "Nearest whole spare group of each new flop (um):"
  foreach item $spare_report {
    puts $summary "  $item"
  }
  close $summary
}

if {$from == "timing"} {
  # Extract the routed wires and time every path through a new net in
  # every mode at both corners
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
  }
  set timed_nets [get_nets -quiet $new_nets]
  set timing_lines {}
  set design_lines {}
  foreach scene [get_scenes *] {
    set scene_name [get_name $scene]
    foreach delay {max min} {
      set paths [find_timing_paths -through $timed_nets -path_delay $delay -scene $scene_name -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
          set path $other
        }
      }
      lappend timing_lines [format "%-14s %-5s %7.3f ns  %s -> %s" $scene_name [expr {$delay == "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    lappend design_lines [format "%-14s setup %7.3f ns  hold %7.3f ns" $scene_name \
      [worst_slack -max -scene $scene_name] [worst_slack -min -scene $scene_name]]
  }

  set summary [open $reports/eco_logic_summary.txt a]
  puts $summary ""
  puts $summary "Worst paths through the new nets:"
  foreach line $timing_lines {
    puts $summary "  $line"
    puts "eco logic: $line"
  }
  puts $summary ""
  puts $summary "Worst slack of the whole design:"
  foreach line $design_lines {
    puts $summary "  $line"
    puts "eco logic: $line"
  }
  close $summary
}
puts "eco logic: done"
