# SRAM clocks

# Each SRAM's clock pins get a buffer of their own beside the macro, driven
# from a point of the core clock tree that arrives early enough. Taps are the
# tree's buffers from the pad down to the clock gates.
lassign $::env(SRAM_CLOCK_ADVANCE) advance_slow advance_fast
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set taps [list [[port_pad clk] findITerm p2c]]
set tree_nets [list $clock_net]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend tree_nets [[$inst findITerm X] getNet]
      lappend taps [$inst findITerm X]
    }
  }
}

# Arrival of a pin at the slow corner (late) and the fast corner (early)
proc arrivals {pin_name} {
  set pin [get_pins $pin_name]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tap_table {}
foreach tap $taps {
  lappend tap_table [list $tap {*}[arrivals [iterm_name $tap]] {*}[iterm_centre $tap]]
}
puts "sram clock: [llength $tap_table] taps on the core clock tree"

# Clock pins by SRAM
set srams {}
foreach iterm $sram_clock_pins {
  dict lappend srams [[$iterm getInst] getName] $iterm
}

set report [open $reports/4_cts_sram_clock.txt w]
puts $report [format "%-60s %9s %9s %9s %9s" SRAM "launch_s" "advance_s" "launch_f" "advance_f"]
set sram_index 0
dict for {sram pins} $srams {
  set inst [$block findInst $sram]

  # Earliest clock arrival among the registers that drive the SRAM's inputs
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && $iterm ni $pins} {
      lappend inputs [iterm_name $iterm]
    }
  }
  set launch_slow {}
  set launch_fast {}
  foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lassign [arrivals [get_full_name $pin]] slow fast
      if {$launch_slow == {} || $slow < $launch_slow} {
        set launch_slow $slow
      }
      if {$launch_fast == {} || $fast < $launch_fast} {
        set launch_fast $fast
      }
    }
  }

  # Buffer beside the clock pins
  lassign [iterm_centre [lindex $pins 0]] pin_x pin_y
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_$sram_index]
  set net [odb::dbNet_create $block sram_clock_net_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  # Try the nearest taps that arrive early enough with a first guess at the
  # buffer and wire after them, then earlier taps with a larger guess, and
  # keep the first with which the advance holds at both corners. A far tap
  # can lose on its wire what it gains, so each is timed, and the one that
  # comes nearest is kept if none holds.
  set input [$buffer findITerm A]
  set best {}
  foreach {extra_slow extra_fast} {0.3 0.12 0.45 0.2 0.6 0.3 0.8 0.4} {
    set candidates {}
    foreach entry $tap_table {
      lassign $entry tap slow fast x y
      if {$slow > $launch_slow - $advance_slow - $extra_slow || $fast > $launch_fast - $advance_fast - $extra_fast} continue
      lappend candidates [list $tap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 2] {
      set tap [lindex $candidate 0]
      if {[$input getNet] != "NULL"} {
        $input disconnect
      }
      $input connect [$tap getNet]
      estimate_parasitics -placement
      lassign [arrivals [iterm_name [lindex $pins 0]]] sram_slow sram_fast
      set short [expr {max(($advance_slow - ($launch_slow - $sram_slow)) / $advance_slow, \
        ($advance_fast - ($launch_fast - $sram_fast)) / $advance_fast)}]
      if {$best == {} || $short < [lindex $best 1]} {
        set best [list $tap $short $sram_slow $sram_fast]
      }
      if {$short <= 0} break
    }
    if {$best != {} && [lindex $best 1] <= 0} break
  }
  if {$best == {}} {
    error "no clock tap early enough for $sram"
  }
  lassign $best tap short sram_slow sram_fast
  if {[$input getNet] != [$tap getNet]} {
    $input disconnect
    $input connect [$tap getNet]
  }
  if {$short > 0} {
    puts "sram clock: warning, $sram misses its advance"
  }
  set line [format "%-60s %9.3f %9.3f %9.3f %9.3f" $sram $launch_slow [expr {$launch_slow - $sram_slow}] \
    $launch_fast [expr {$launch_fast - $sram_fast}]]
  puts $report $line
  puts "sram clock: $line, from [iterm_name $tap]"
  set_dont_touch [get_cells sram_clock_$sram_index]
  incr sram_index
}
close $report
detailed_placement
