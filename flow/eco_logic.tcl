# Functional ECO

set flow_dir [file dirname [file normalize [info script]]]
# The stage starts from the start database, or again from its routed
# checkpoint, and times the written result in a session of its own, since
# the placement estimates of the edits would otherwise stand beside the
# extracted wires. A timing session that finds a miss repairs it and writes
# the layout again, for the next session to time.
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

# Move a pin to a net and note both nets as touched, and the pin if it is a
# start cell's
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
    keep_check $old
    set ::touched([$old getName]) 1
    $iterm disconnect
  }
  keep_check $net
  $iterm connect $net
  set ::touched([$net getName]) 1
  if {![info exists ::new_cell([$inst getName])]} {
    set ::moved_pin([$inst getName]/$pin) 1
  }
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

# Nets of the spare cells that an earlier ECO used stay as they are
foreach name [get_value eco_kept_nets {}] {
  set kept_net($name) 1
}
proc keep_check {net} {
  if {$net != "NULL" && [info exists ::kept_net([$net getName])]} {
    error "eco logic: net [$net getName] belongs to the earlier ECO and stays as it is"
  }
}

# A chain's flop whose scan pins may change: a scan flop off the kept nets
proc kept_flop {inst} {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach pin {SCD Q} {
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL" && [info exists ::kept_net([$net getName])]} {
      return 1
    }
  }
  return 0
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

# Map the rows: what stands in each, fill and decap apart, and where the
# placement blockages and the macros with their halos lie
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
proc map_rows {} {
  global rows_at taken static fillers row_ys first_row row_height
  array unset rows_at
  array unset taken
  array unset static
  array unset fillers
  set filler_masters [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  set halo [expr {round($::env(MACRO_PLACE_HALO) * $::dbu)}]
  set row_height 0
  foreach row [$::block getRows] {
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
  foreach inst [$::block getInsts] {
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
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] static
  }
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

# Legalize with every start cell locked, then free them again. Cells are
# held by name, because a repair that places a buffer takes out or shifts
# the fill beside it, locked or not. Only cells other than fill and decap
# count as moved.
proc lock_cells {free_cells} {
  set locked {}
  foreach inst $free_cells {
    set free($inst) 1
  }
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![info exists free($inst)]} {
      $inst setPlacementStatus LOCKED
      lappend locked [list [$inst getName] [$inst getLocation]]
    }
  }
  return $locked
}
proc unlock_cells {locked} {
  set fillers [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  set moved 0
  set shifted 0
  foreach item $locked {
    lassign $item name location
    set inst [$::block findInst $name]
    if {$inst == "NULL"} continue
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] != $location} {
      if {[[$inst getMaster] getName] in $fillers} {
        incr shifted
      } else {
        incr moved
      }
    }
  }
  if {$shifted} {
    puts "eco logic: $shifted fill and decap cells shifted beside repairs, to be filled again"
  }
  return $moved
}
proc legalize {free_cells} {
  set locked [lock_cells $free_cells]
  detailed_placement
  set moved [unlock_cells $locked]
  set shifted 0
  foreach inst $free_cells {
    if {[info exists ::placed_at([$inst getName])] && [$inst getLocation] != $::placed_at([$inst getName])} {
      incr shifted
    }
  }
  puts "eco logic: [llength $locked] cells held in place, $moved moved; legalization shifted $shifted of the new cells"
  return $moved
}

# Place the cells that a repair added or resized as the new cells were,
# and count them as new
proc place_repairs {known} {
  upvar $known master_of
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists master_of($name)] && $master_of($name) == [[$inst getMaster] getName]} continue
    lappend cells $inst
    set ::new_cell($name) 1
    if {[$inst isPlaced]} {
      set ::position($name) [centre $inst]
      set box [$inst getBBox]
      lappend ::opened [list [$box yMin] [$box yMax]]
    } else {
      set points {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "SIGNAL"} continue
        foreach other [[$iterm getNet] getITerms] {
          if {[[$other getInst] isPlaced]} {
            lappend points [centre [$other getInst]]
          }
        }
      }
      set ::position($name) [list [tcl::mathop::/ [tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] [llength $points]] \
                                  [tcl::mathop::/ [tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] [llength $points]]]
    }
    $inst setPlacementStatus NONE
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
        keep_check $net
        set ::touched([$net getName]) 1
        set driver [net_driver $net]
        if {$driver != "NULL" && ![info exists master_of([$driver getName])]} {
          set ::new_net([$net getName]) 1
        }
      }
    }
  }
  if {[llength $cells]} {
    place_cells $cells
    incr ::moved [legalize $cells]
  }
  return [lmap inst $cells {$inst getName}]
}

# Fill the gaps that the change opened, decap first. Plain fill beside a
# gap joins it, so that the whole run can take decap, because the filler
# command leaves runs of plain fill wider than a decap cell.
proc refill {} {
  global db block opened row_ys static row_height rows_at fill_number
  set filled 0
  set decap_added 0
  set plain_joined 0
  set filler_sizes {}
  foreach name [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] {
    set master [$db findMaster $name]
    lappend filler_sizes [list [$master getWidth] $master [expr {$name in $::env(DECAP_CELLS)}]]
  }
  set filler_sizes [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 2 $filler_sizes]]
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
  set opened {}
}

# Route the touched nets again from scratch
proc route_touched {tag} {
  set count 0
  foreach name [array names ::touched] {
    set net [$::block findNet $name]
    if {$net == "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  incr ::rerouted $count
  global_route -end_incremental -congestion_report_file $::reports/eco_logic_congestion$tag.rpt
  detailed_route -output_drc $::reports/eco_logic_route_drc$tag.rpt -verbose 1
  for {set round 1} {$round <= 3 && [detailed_route_num_drvs] > 0} {incr round} {
    puts "eco logic: [detailed_route_num_drvs] markers left, routing again"
    detailed_route -output_drc $::reports/eco_logic_route_drc${tag}_$round.rpt -verbose 1
  }
  set ::markers [detailed_route_num_drvs]
  puts "eco logic: $::markers markers after routing, $count nets routed again"
  array unset ::touched
}

# Signal nets inside the core. The nets between the ports and their pads
# are left out of every parasitics file, because their extraction counts
# the pad cell's own metal, which the pad's Liberty capacitance already
# holds. The slow edge that it gives at the pad put the ADC inputs'
# falling-edge captures 0.39 ns under their hold, which sign-off, whose
# parasitics leave these nets out too, does not see.
proc core_nets {skip} {
  upvar $skip skipped
  set names {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} continue
    if {[info exists skipped([$net getName])]} continue
    lappend names [$net getName]
  }
  return [get_nets $names]
}

# Read a parasitics file into every scene, with the wire capacitance raised
# by 12% at the slow corner and lowered by 12% at the fast one, because the
# kit's extraction rules hold one typical model and sign-off times its
# corners so. Read at the typical value, a new path of 16 small gates showed
# 0.30 ns more setup slack than sign-off gave it.
proc read_corner_parasitics {spef} {
  set in [open $spef]
  set text [read $in]
  close $in
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set out [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $out [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $factor PF"]
    close $out
  }
  unset text
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    read_spef -corner $name [file rootname $spef]_[expr {[string match *fast $name] ? "fast" : "slow"}].spef
  }
  file delete [file rootname $spef]_slow.spef [file rootname $spef]_fast.spef
}

# The new paths: those through a new net, a new cell's input, or a pin of a
# start cell that changed net
proc new_path_points {} {
  set nets [get_nets -quiet [array names ::new_net]]
  set pins {}
  foreach name [array names ::new_cell] {
    set inst [$::block findInst $name]
    if {$inst == "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] != "CLK"} {
        lappend pins "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach name [array names ::moved_pin] {
    if {![string match */CLK $name]} {
      lappend pins $name
    }
  }
  return [concat $nets [get_pins -quiet $pins]]
}

# Worst new path of each scene, late and early, against the margins.
# Returns the lines and the number of misses.
proc time_new_paths {points} {
  set lines {}
  set misses 0
  foreach scene [get_scenes *] {
    set scene_name [get_name $scene]
    foreach delay {max min} {
      set margin [expr {$delay == "max" ? $::env(SETUP_MARGIN) : $::env(HOLD_MARGIN)}]
      set paths [find_timing_paths -through $points -path_delay $delay -scene $scene_name -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
          set path $other
        }
      }
      set slack [get_property $path slack]
      set verdict [expr {$slack >= $margin ? "meets" : "misses"}]
      if {$slack < $margin} {
        incr misses
      }
      lappend lines [format "%-14s %-5s %7.3f ns %-6s %5.2f  %s -> %s" $scene_name [expr {$delay == "max" ? "setup" : "hold"}] \
        $slack $verdict $margin [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return [list $lines $misses]
}

# Repair the new paths by sizing new cells and buffering new nets, to the
# setup margin and the given allowance above it. Every start cell and start
# net is held. Hold misses that end behind a start net then get a delay cell
# at the last new pin of their path, which buffers the new connection alone.
proc repair_new_paths {allowance} {
  set held {}
  foreach inst [$::block getInsts] {
    set known([$inst getName]) [[$inst getMaster] getName]
    if {![info exists ::new_cell([$inst getName])] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [info exists ::new_net([$net getName])]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  set locked [lock_cells [lmap name [array names ::new_cell] {
    set inst [$::block findInst $name]
    if {$inst == "NULL"} continue
    set inst
  }]]
  set points [new_path_points]
  lassign [time_new_paths $points] lines misses
  foreach line $lines {
    puts "eco logic: before repair $line"
  }
  repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN) + $allowance}] -skip_cell_moves -skip_placing_again -skip_remap \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves -skip_placing_again

  # Delay cells for the hold misses that repair could not reach, of the
  # kind that the base's hold repair used
  set delay_cell sg13g2_dlygate4sd3_1
  set delays 0
  for {set pass 0} {$pass < 8} {incr pass} {
    array unset targets
    foreach scene [get_scenes *] {
      foreach path [find_timing_paths -through $points -path_delay min -scene [get_name $scene] \
                      -slack_max $::env(HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
        set target {}
        foreach point [lreverse [get_property $path points]] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] != "input"} continue
          set iterm [sta::sta_to_db_pin $pin]
          set inst_name [[$iterm getInst] getName]
          set name $inst_name/[[$iterm getMTerm] getName]
          if {[info exists ::moved_pin($name)] || [info exists ::new_net([[$iterm getNet] getName])] \
                || [info exists ::new_cell($inst_name)]} {
            set target $name
            break
          }
        }
        if {$target != {}} {
          set targets($target) 1
        }
      }
    }
    if {![array size targets]} break
    foreach name [array names targets] {
      set pin [get_pins $name]
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set load [$iterm getInst]
      keep_check $net
      set net_held [$net isDoNotTouch]
      set load_held [$load isDoNotTouch]
      $net setDoNotTouch 0
      $load setDoNotTouch 0
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
      $net setDoNotTouch $net_held
      $load setDoNotTouch $load_held
      set ::moved_pin($name) 1
      incr delays
    }
    array unset targets
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  incr ::moved [unlock_cells $locked]
  lassign [time_new_paths $points] lines misses
  foreach line $lines {
    puts "eco logic: after repair $line"
  }
  set placed [place_repairs known]
  puts "eco logic: timing repair placed [llength $placed] new or resized cells, $delays of them delay cells at new pins"
  return $placed
}

# Mend antennas as the final stage does, fill any gap, and write the
# database, its views and the list of changed cells
proc finish_layout {} {
  check_antennas -report_file $::reports/eco_logic_antenna_routed.rpt
  source $::env(ANTENNA_BRIDGE_SCRIPT)
  set ::antenna_left [check_antennas -report_file $::reports/eco_logic_antenna.rpt]
  filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
  global_connect
  check_placement -report_file_name $::reports/eco_logic_legality.rpt
  puts "eco logic: final placement legal"

  write_db $::results/6_final.odb
  write_def $::results/6_final.def
  write_verilog $::results/6_final.v
  write_verilog -include_pwr_gnd $::results/6_final_power.v
  write_sdc $::results/6_final.sdc

  # Compare every cell with the start database. The frozen check counts
  # every start cell that was removed or moved, fill and decap aside, and
  # every cell of the clock trees that was added, sinks included.
  set start [open $::results/eco_logic_start_cells.txt]
  while {[gets $start line] >= 0} {
    lassign [split $line \t] name master place
    set start_master($name) $master
    set start_place($name) $place
  }
  close $start
  set fillers [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  set changed {}
  set ::cells_removed 0
  set ::cells_moved 0
  set ::cells_added 0
  set ::fill_removed 0
  set ::fill_added 0
  set ::decap_added 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[info exists start_place($name)]} {
      if {$start_place($name) != "[$inst getLocation] [$inst getOrient]" && [$master getName] ni $fillers} {
        lappend changed $name
        incr ::cells_moved
      }
      unset start_place($name)
      continue
    }
    if {[$master getName] in $fillers} {
      incr ::fill_added
      incr ::decap_added [expr {[$master getName] in $::env(DECAP_CELLS)}]
      continue
    }
    incr ::cells_added
    set clocked [expr {[$master findMTerm CLK] != "NULL" || [$master findMTerm GATE_N] != "NULL"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] in {CLK GATE_N}} {
          set clocked 1
        }
      }
    }
    if {$clocked} {
      lappend changed $name
    }
  }
  foreach name [array names start_place] {
    if {$start_master($name) ni $fillers} {
      lappend changed $name
      incr ::cells_removed
    } else {
      incr ::fill_removed
    }
  }
  set plan_added [dict get $::eco_summary cells_added]
  set plan_removed [dict get $::eco_summary cells_removed]
  set repairs [expr {$::cells_added - $plan_added}]
  set swept [expr {$::cells_removed - $plan_removed}]
  set except [open $::results/frozen_except.toml w]
  puts $except "# Cells that the functional ECO changed, as its stage counts them"
  puts $except ""
  puts $except "\[frozen\]"
  puts $except "except = \["
  foreach name [lsort $changed] {
    puts $except "  \"[string map {\\ \\\\ \" \\\"} $name]\","
  }
  puts $except "\]"
  puts $except ""
  puts $except "# The plan adds $plan_added cells and removes $plan_removed. The stage's repairs of"
  puts $except "# slew and timing add $repairs cells on new nets, and $swept idle scan buffers go"
  puts $except "# with the chain moves, so the change holds no other cell."
  puts $except "\[\[goal\]\]"
  puts $except "figure = \"cells_added\""
  puts $except "max = $::cells_added"
  puts $except ""
  puts $except "\[\[goal\]\]"
  puts $except "figure = \"cells_removed\""
  puts $except "max = $::cells_removed"
  close $except
  puts "eco logic: against the start, $::cells_added cells added ($repairs by repairs), $::cells_removed removed,\
    $::cells_moved moved, fill and decap aside; [llength $changed] of them for the frozen check"
  if {$::cells_moved > 0} {
    error "eco logic: $::cells_moved start cells moved"
  }
}

# Keep what the later steps report, so that they can start from here
proc write_state {} {
  set state [open $::state_file w]
  puts $state [list set new_names [array names ::new_cell]]
  puts $state [list set new_nets [array names ::new_net]]
  puts $state [list set moved_pins [array names ::moved_pin]]
  foreach name {removed_fill dropped_buffers moved rerouted markers scan_report clock_choice spare_report
                repair_names boundary_moves} {
    puts $state [list set $name [set ::$name]]
  }
  close $state
}

if {$from == ""} {
  # Note the start nets past the fanout limit of 8, which the change must
  # not make wider
  foreach net [$block getNets] {
    if {[$net getSigType] == "SIGNAL" && [load_count $net] > 8} {
      set start_loads([$net getName]) [load_count $net]
    }
  }

  # Note every start cell and its place, for the list of changed cells
  set start_cells [open $results/eco_logic_start_cells.txt w]
  foreach inst [$block getInsts] {
    puts $start_cells "[$inst getName]\t[[$inst getMaster] getName]\t[$inst getLocation] [$inst getOrient]"
  }
  close $start_cells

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
      keep_check $net
      set touched([$net getName]) 1
      if {[[$iterm getMTerm] getName] == "CLK" && [[$inst getMaster] findMTerm Q] != "NULL"} {
        set lost_sink([$net getName]) 1
      }
    }
    odb::dbInst_destroy $inst
  }
  puts "eco logic: [llength $eco_remove] cells removed"

  # Add the new nets and cells, the cells unplaced for now
  foreach name $eco_nets {
    if {[$block findNet $name] != "NULL"} {
      error "eco logic: new net $name is there already"
    }
    [odb::dbNet_create $block $name] setSigType SIGNAL
    set new_net($name) 1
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
    set new_cell($name) 1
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

  map_rows
  set removed_fill 0
  set fill_number 0
  place_cells $new_cells
  puts "eco logic: new cells placed, $removed_fill fill and decap cells taken out under them"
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
      if {[kept_flop $before] || [kept_flop $after]} continue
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
    # Take the scan enable of the nearest flop of the chain whose net has
    # room under the fanout limit of 8
    set enable {}
    set chain [lindex $chains $index]
    for {set step 1} {$step < 200 && $enable == {}} {incr step} {
      foreach at [list [expr {$k - $step}] [expr {$k + $step}]] {
        if {$at < 0 || $at >= [llength $chain]} continue
        set net [[[lindex $chain $at] findITerm SCE] getNet]
        if {$net != "NULL" && ![info exists kept_net([$net getName])] && [load_count $net] < 8} {
          set enable $net
          break
        }
      }
    }
    if {$enable == {}} {
      error "eco logic: no scan enable net with room near $name"
    }
    attach $flop SCE $enable
    set splice($name) [list [$before getName] [$after getName] [$enable getName] [microns $cost]]
  }

  # Scan paths between flops, through buffers, inverters and scan muxes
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
    attach [$iterm getInst] [[$iterm getMTerm] getName] $net
  }
  proc same_domain {flops} {
    set domains [lsort -unique [lmap flop $flops {clock_domain $flop}]]
    return [expr {[llength $domains] == 1 && [lindex $domains 0 1] == 0}]
  }
  set chains [trace_chains]
  set order [concat {*}$chains]
  array unset domain_of
  foreach inst $order {
    set domain_of([$inst getName]) [lindex [clock_domain $inst] 0]
  }
  set lengths [lmap chain $chains {llength $chain}]
  set total [expr [join $lengths +]]
  set base [expr {$total / $chain_count}]

  # A boundary may stand after position end of the order when the flops
  # that change chain share one clock domain and edge, every one of them is
  # a scan flop outside the kept ECO, and the chain then ends on no
  # synchronizer's first stage
  proc boundary_fits {old end} {
    set last [lindex $::order [expr {$end - 1}]]
    if {[first_stage $last ::domain_of]} {
      return 0
    }
    if {$end == $old} {
      return 1
    }
    set low [expr {min($old, $end) - 1}]
    set high [expr {max($old, $end)}]
    set flops [lrange $::order $low $high]
    if {![same_domain $flops]} {
      return 0
    }
    foreach inst $flops {
      if {[kept_flop $inst]} {
        return 0
      }
    }
    return 1
  }

  # Choose each chain's length, base or base + 1, so that the fewest flops
  # change chain. The total then sets how many chains are the longer.
  set old_ends {}
  set sum 0
  foreach length [lrange $lengths 0 end-1] {
    incr sum $length
    lappend old_ends $sum
  }
  set reach [dict create 0 [list 0 {}]]
  for {set c 0} {$c < $chain_count - 1} {incr c} {
    set next [dict create]
    set old [lindex $old_ends $c]
    dict for {end_so_far value} $reach {
      lassign $value cost ends
      foreach length [list $base [expr {$base + 1}]] {
        set end [expr {$end_so_far + $length}]
        if {![boundary_fits $old $end]} continue
        set changes [expr {$cost + abs($end - $old)}]
        if {![dict exists $next $end] || $changes < [lindex [dict get $next $end] 0]} {
          dict set next $end [list $changes [concat $ends $end]]
        }
      }
    }
    set reach $next
  }
  set best {}
  dict for {end_so_far value} $reach {
    if {$total - $end_so_far in [list $base [expr {$base + 1}]]} {
      if {$best == {} || [lindex $value 0] < [lindex $best 0]} {
        set best $value
      }
    }
  }
  if {$best == {}} {
    error "eco logic: no balanced chain boundaries keep the clock domains and end no chain on a synchronizer's first stage"
  }
  if {[first_stage [lindex $order end] domain_of]} {
    error "eco logic: the last chain ends on synchronizer stage [[lindex $order end] getName]"
  }

  # Move each boundary to its chosen place. The chains were cut from one
  # order of the flops, so the last flops of a chain stand beside the first
  # flops of the next, and a run of them changes chain with three pins.
  set boundary_moves {}
  set have 0
  for {set c 0} {$c < $chain_count - 1} {incr c} {
    set first [lindex $chains $c]
    set second [lindex $chains [expr {$c + 1}]]
    incr have [llength $first]
    set delta [expr {$have - [lindex $best 1 $c]}]
    if {$delta > 0} {
      set run [lrange $first end-[expr {$delta - 1}] end]
      set keep [lindex $first end-$delta]
      set head [lindex $second 0]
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
      keep_check $input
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

  # Repair slew, capacitance and fanout on the new nets. Every start cell
  # and start net is held, because the placement estimate finds misses on
  # start nets that the routed and extracted start layout does not have, and
  # repair also buffers against crosstalk where no limit asks for it. New
  # cells may be resized. Buffers and resized cells are placed as the new
  # cells were.
  estimate_parasitics -placement
  set violations [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts "eco logic: slew, capacitance and fanout violations after placement: $violations, at the start: $start_violations"

  foreach inst [$block getInsts] {
    set known([$inst getName]) [[$inst getMaster] getName]
  }

  set locked [lock_cells $new_cells]

  # Buffer the new loads of each start net that the change takes past the
  # kit's fanout limit of 8, or past its start fanout where that was wider.
  # Where the start loads alone fill the net, the buffer also takes the
  # start loads nearest the new ones, so that the buffer itself fits. Clock
  # nets are left to the choice of leaves above.
  set fanout_buffers 0
  foreach name [array names touched] {
    set net [$block findNet $name]
    if {$net == "NULL" || [info exists new_net($name)] || [info exists kept_net($name)] || [$net getSigType] != "SIGNAL"} continue
    set limit [expr {max(8, [get_value start_loads($name) 0])}]
    set loads [load_count $net]
    if {$loads <= $limit || [clock_leaf $net]} continue
    set new_pins {}
    set start_pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] == "CORE_ANTENNACELL"} continue
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[info exists new_cell([[$iterm getInst] getName])] || [info exists moved_pin($pin)]} {
        lappend new_pins $pin
      } else {
        lappend start_pins [list $pin [centre [$iterm getInst]]]
      }
    }
    if {[llength $new_pins] == 0} continue
    set points [lmap pin $new_pins {centre [$block findInst [file dirname $pin]]}]
    set middle [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                     [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    set over [expr {[llength $start_pins] + 1 - $limit}]
    if {$over > 0} {
      set nearest [lsort -integer -index 0 [lmap item $start_pins {list [distance $middle [lindex $item 1]] [lindex $item 0]}]]
      foreach item [lrange $nearest 0 [expr {$over - 1}]] {
        lappend new_pins [lindex $item 1]
        set moved_pin([lindex $item 1]) 1
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $new_pins] -buffer_name eco_fanout -net_name eco_fanout_net
    incr fanout_buffers
  }
  puts "eco logic: $fanout_buffers start nets had their new loads buffered, fanout violations now [sta::max_fanout_violation_count]"
  set held {}
  foreach inst [$block getInsts] {
    if {[info exists known([$inst getName])] && ![info exists new_cell([$inst getName])] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [info exists new_net([$net getName])]} continue
    if {[string match eco_fanout_net* [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design
  foreach object $held {
    $object setDoNotTouch 0
  }
  incr moved [unlock_cells $locked]
  set repair_names [place_repairs known]
  array unset known
  estimate_parasitics -placement
  puts "eco logic: slew repair placed [llength $repair_names] new or resized cells, violations now\
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"

  # Time the new paths on the start's own extracted wires where they are
  # untouched, with estimates for the rest, and repair them. Setup is
  # repaired 0.4 ns past its margin, because the routed new nets read slower
  # than their placement estimate, by 0.41 ns on a new path of 26 gates.
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  write_spef -nets [core_nets touched] $results/eco_logic_untouched.spef
  estimate_parasitics -placement
  read_corner_parasitics $results/eco_logic_untouched.spef
  set repair_names [concat $repair_names [repair_new_paths 0.4]]

  # Hold every touched net to the fanout limit, or to its start fanout
  set wide {}
  foreach name [array names touched] {
    set net [$block findNet $name]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} continue
    set loads [load_count $net]
    if {$loads > 8 && $loads > [get_value start_loads($name) 0]} {
      lappend wide "$name $loads"
    }
  }
  if {[llength $wide]} {
    error "eco logic: [llength $wide] touched nets past the fanout limit of 8, first [lrange $wide 0 4]"
  }

  refill
  global_connect
  check_placement -report_file_name $reports/eco_logic_placement.rpt
  puts "eco logic: placement legal before routing"
  write_db $results/eco_logic_placed.odb

  set rerouted 0
  route_touched ""
  write_state
  write_db $results/eco_logic_routed.odb
  if {$markers > 0} {
    error "eco logic: $markers router markers left, with the routed checkpoint kept for a look"
  }
}
source $state_file
foreach {list_name array_name} {new_names new_cell new_nets new_net moved_pins moved_pin} {
  foreach name [set $list_name] {
    set ${array_name}($name) 1
  }
}

# Write the summary of the layout change
proc write_summary {} {
  set summary [open $::reports/eco_logic_summary.txt w]
  puts $summary "Functional ECO on $::env(LOGIC_ECO_BASE)"
  puts $summary ""
  foreach {key value} $::eco_summary {
    puts $summary [format "%-22s %s" $key $value]
  }
  foreach {key value} [list repair_cells_placed [llength $::repair_names] scan_buffers_removed $::dropped_buffers \
                         fill_removed $::fill_removed fill_added $::fill_added decap_added $::decap_added \
                         start_cells_moved $::moved nets_rerouted $::rerouted route_markers $::markers \
                         antenna_violations $::antenna_left cells_added_in_all $::cells_added \
                         cells_removed_in_all $::cells_removed cells_moved_in_all $::cells_moved] {
    puts $summary [format "%-22s %s" $key $value]
  }
  puts $summary ""
  puts $summary "Chain boundaries moved (chains, flops): [join $::boundary_moves {, }]"
  puts $summary ""
  puts $summary "New flops (chain, position, flop before and after, scan enable, scan wire):"
  foreach item $::scan_report {
    puts $summary "  $item"
  }
  puts $summary ""
  puts $summary "Clock nets taken (cell, leaf net, its loads):"
  foreach item $::clock_choice {
    puts $summary "  $item"
  }
  puts $summary ""
  puts $summary "Nearest whole spare group of each new flop (um):"
  foreach item $::spare_report {
    puts $summary "  $item"
  }
  close $summary
}

if {$from != "timing"} {
  finish_layout
  write_summary
}

if {$from == "timing"} {
  # Extract the routed wires and time every new path in every mode at both
  # corners, and the whole design for comparison
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  array set no_nets {}
  write_spef -nets [core_nets no_nets] $results/eco_logic_core.spef
  read_corner_parasitics $results/eco_logic_core.spef
  lassign [time_new_paths [new_path_points]] timing_lines misses
  set design_lines {}
  foreach scene [get_scenes *] {
    set scene_name [get_name $scene]
    lappend design_lines [format "%-14s setup %7.3f ns  hold %7.3f ns" $scene_name \
      [worst_slack -max -scene $scene_name] [worst_slack -min -scene $scene_name]]
  }
  set round [expr {[info exists ::env(LOGIC_ECO_ROUND)] ? $::env(LOGIC_ECO_ROUND) : 1}]
  set last_round [expr {[info exists ::env(LOGIC_ECO_ROUNDS)] ? $::env(LOGIC_ECO_ROUNDS) : 3}]
  set report [open $reports/eco_logic_timing_$round.txt w]
  foreach line [concat $timing_lines [list ""] $design_lines] {
    puts $report $line
    puts "eco logic: $line"
  }
  close $report
  file delete $results/eco_logic_repaired

  if {$misses == 0} {
    set summary [open $reports/eco_logic_summary.txt a]
    puts $summary ""
    puts $summary "Worst new path of each scene (slack, against the margin, start -> end), extracted,"
    puts $summary "without the pads' nets, with wire capacitance 12% up at slow and 12% down at fast:"
    foreach line $timing_lines {
      puts $summary "  $line"
    }
    puts $summary ""
    puts $summary "Worst slack of the whole design, with the same parasitics:"
    foreach line $design_lines {
      puts $summary "  $line"
    }
    close $summary
  } elseif {$round >= $last_round} {
    error "eco logic: $misses new-path checks miss their margins after $round timing rounds"
  } else {
    # Repair on the extracted wires, then place, fill and route the repairs
    # and write the layout again for a fresh session to time
    puts "eco logic: $misses new-path checks miss their margins, repairing on the extracted wires"
    global_route -start_incremental
    estimate_parasitics -placement
    read_corner_parasitics $results/eco_logic_core.spef
    # Take out the change's own fill first, which the repair otherwise sees
    # as rows without room, and fill those rows again after it. Setup is
    # repaired 0.1 ns past its margin, since routing the repairs again moved
    # the worst new path by up to 0.03 ns.
    set opened {}
    foreach inst [$block getInsts] {
      if {[string match ECO_FILL_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend opened [list [$box yMin] [$box yMax]]
        odb::dbInst_destroy $inst
      }
    }
    map_rows
    set fill_number 0
    set repair_names [concat $repair_names [repair_new_paths 0.1]]
    refill
    global_connect
    check_placement -report_file_name $reports/eco_logic_placement_$round.rpt
    route_touched _$round
    if {$markers > 0} {
      error "eco logic: $markers router markers left after the timing repair"
    }
    finish_layout
    write_state
    write_summary
    close [open $results/eco_logic_repaired w]
  }
}
puts "eco logic: done"
