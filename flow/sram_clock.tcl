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
  set net [odb::dbNet_create $block sram_clock_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  # Take the nearest tap that arrives early enough, with a first guess at
  # the buffer and wire after it, and move to an earlier one until the
  # advance holds at both corners
  set extra_slow 0.3
  set extra_fast 0.12
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    set best {}
    foreach entry $tap_table {
      lassign $entry tap slow fast x y
      if {$slow > $launch_slow - $advance_slow - $extra_slow || $fast > $launch_fast - $advance_fast - $extra_fast} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best == {} || $distance < [lindex $best 1]} {
        set best [list $tap $distance]
      }
    }
    if {$best == {}} {
      error "no clock tap early enough for $sram"
    }
    set input [$buffer findITerm A]
    if {[$input getNet] != "NULL"} {
      $input disconnect
    }
    $input connect [[lindex $best 0] getNet]
    estimate_parasitics -placement
    lassign [arrivals [iterm_name [lindex $pins 0]]] sram_slow sram_fast
    set short_slow [expr {$advance_slow - ($launch_slow - $sram_slow)}]
    set short_fast [expr {$advance_fast - ($launch_fast - $sram_fast)}]
    if {$short_slow <= 0 && $short_fast <= 0} break
    set extra_slow [expr {$extra_slow + max($short_slow, 0) + 0.05}]
    set extra_fast [expr {$extra_fast + max($short_fast, 0) + 0.02}]
  }
  set line [format "%-60s %9.3f %9.3f %9.3f %9.3f" $sram $launch_slow [expr {$launch_slow - $sram_slow}] \
    $launch_fast [expr {$launch_fast - $sram_fast}]]
  puts $report $line
  puts "sram clock: $line, from [iterm_name [lindex $best 0]]"
  set_dont_touch [get_cells sram_clock_$sram_index]
  incr sram_index
}
close $report
detailed_placement
