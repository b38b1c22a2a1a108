# Scan chain tracer

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh trace_chains.tcl NETLIST CHAIN_COUNT OUTPUT"
  exit 2
}
lassign $argv netlist_file chain_count output_file

set scan_flop_pattern {sg13g2_sdfr*}
set output_pins {X Y Q Q_N GCLK p2c L_HI L_LO}

# Read the instances, inside a procedure so that the loop is compiled
proc read_netlist {file_name} {
  global cell_of pins_of driver loads output_pins
  set input [open $file_name r]
  set text [read $input]
  close $input
  set instance_count 0
  set name ""
  foreach line [split $text "\n"] {
    set rest [string trim $line]
    if {$name eq ""} {
      if {[string index $line 0] ne " " || ![string match "*(*" $rest]} continue
      set cell [lindex [split $rest] 0]
      if {$cell in {module input output inout wire assign}} continue
      set space [string first " " $rest]
      set rest [string trimleft [string range $rest $space end]]
      set space [string first " " $rest]
      set name [string range $rest 0 [expr {$space - 1}]]
      set rest [string trimleft [string range $rest $space end] " ("]
      set pins {}
    }
    if {[string index $rest 0] eq "."} {
      set open [string first "(" $rest]
      set close [string first ")" $rest $open]
      dict set pins [string range $rest 1 [expr {$open - 1}]] \
        [string trim [string range $rest [expr {$open + 1}] [expr {$close - 1}]]]
    }
    if {![string match "*;" $rest]} continue
    set cell_of($name) $cell
    set pins_of($name) $pins
    incr instance_count
    dict for {pin net} $pins {
      if {$net eq ""} continue
      if {$pin in $output_pins} {
        set driver($net) [list $name $pin]
      } else {
        lappend loads($net) [list $name $pin]
      }
    }
    set name ""
  }
  return $instance_count
}

puts "trace: reading $netlist_file"
set started [clock milliseconds]
set instance_count [read_netlist $netlist_file]
puts "trace: $instance_count instances read in [expr {([clock milliseconds] - $started) / 1000.0}] s"

proc pin_net {name pin} {
  if {[dict exists $::pins_of($name) $pin]} {
    return [dict get $::pins_of($name) $pin]
  }
  return ""
}

# Find the scan flops and the pads of the scan ports
set flops {}
foreach name [array names cell_of] {
  set cell $cell_of($name)
  if {[string match $scan_flop_pattern $cell]} {
    lappend flops $name
  } elseif {[string match sg13g2_IOPadIn $cell]} {
    set port_net([pin_net $name pad]) [pin_net $name p2c]
  } elseif {[string match sg13g2_IOPadOut* $cell] && [string match scan_out* [pin_net $name pad]]} {
    set pad_port($name) [pin_net $name pad]
  }
}

# Trace a net back to its pad through buffers and inverters, or to the
# first other cell
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {![info exists ::driver($net)]} {
      return [list $net $inverted]
    }
    lassign $::driver($net) name pin
    switch -glob $::cell_of($name) {
      sg13g2_IOPadIn {return [list [pin_net $name pad] $inverted]}
      sg13g2_buf_* {set net [pin_net $name A]}
      sg13g2_inv_* {
        set net [pin_net $name A]
        set inverted [expr {!$inverted}]
      }
      default {return [list $name $inverted]}
    }
  }
  error "net $net not traced"
}

# A plain flop fed by a mux2 that scan_en selects (a spare flop taken by an
# ECO) is a chain member with the mux's A1 as its scan input
set muxed 0
foreach name [array names cell_of] {
  if {![string match sg13g2_dfrbpq* $cell_of($name)]} continue
  set data [pin_net $name D]
  if {![info exists driver($data)]} continue
  set mux [lindex $driver($data) 0]
  if {![string match sg13g2_mux2_* $cell_of($mux)]} continue
  if {[net_source [pin_net $mux S]] ne {scan_en 0}} continue
  set mux_flop($mux) $name
  lappend flops $name
  incr muxed
}
puts "trace: [llength $flops] scan flops, $muxed of them through a scan mux"

# Trace a clock pin back to its pad, through buffers, inverters, clock gates
# and muxes. Mux input A0 gives the functional clock and A1 the shift clock.
proc clock_source {net side} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {![info exists ::driver($net)]} {
      return [list $net $inverted]
    }
    lassign $::driver($net) name pin
    set cell $::cell_of($name)
    switch -glob $cell {
      sg13g2_IOPadIn {return [list [pin_net $name pad] $inverted]}
      sg13g2_buf_* - sg13g2_dlygate* {set net [pin_net $name A]}
      sg13g2_inv_* {
        set net [pin_net $name A]
        set inverted [expr {!$inverted}]
      }
      sg13g2_*lgcp* {set net [pin_net $name CLK]}
      sg13g2_mux2_* {set net [pin_net $name $side]}
      default {return [list "$name ($cell)" $inverted]}
    }
  }
  error "clock of net $net not traced"
}

# Follow a net through buffers, inverters and lockup latches to the scan
# pins it feeds
proc scan_loads {net inverted latched} {
  set found {}
  if {![info exists ::loads($net)]} {
    return $found
  }
  foreach load $::loads($net) {
    lassign $load name pin
    set cell $::cell_of($name)
    if {$pin eq "SCD" && [string match $::scan_flop_pattern $cell]} {
      lappend found [list $name $inverted $latched]
    } elseif {$pin eq "A1" && [info exists ::mux_flop($name)]} {
      lappend found [list $::mux_flop($name) $inverted $latched]
    } elseif {$pin eq "c2p" && [info exists ::pad_port($name)]} {
      lappend found [list $name $inverted $latched]
    } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
      lappend found {*}[scan_loads [pin_net $name X] $inverted $latched]
    } elseif {[string match sg13g2_inv_* $cell]} {
      lappend found {*}[scan_loads [pin_net $name Y] [expr {!$inverted}] $latched]
    } elseif {[string match sg13g2_dll* $cell] && $pin eq "D"} {
      lappend found {*}[scan_loads [pin_net $name Q] $inverted 1]
    }
  }
  return $found
}

# Scan flops that reach a net's value in shift mode, through any logic.
# Muxes selected by test_mode pass only their A1 input.
proc reset_sources {net} {
  if {[info exists ::sources_of($net)]} {
    return $::sources_of($net)
  }
  set ::sources_of($net) {}
  if {![info exists ::driver($net)]} {
    return {}
  }
  set name [lindex $::driver($net) 0]
  set cell $::cell_of($name)
  if {[string match $::scan_flop_pattern $cell]} {
    set sources [list $name]
  } elseif {[string match sg13g2_IOPad* $cell] || [string match sg13g2_tie* $cell]} {
    set sources {}
  } elseif {[string match sg13g2_mux2_* $cell] && [lindex [clock_source [pin_net $name S] A1] 0] eq "test_mode"} {
    set sources [reset_sources [pin_net $name A1]]
  } else {
    set sources {}
    dict for {pin input} $::pins_of($name) {
      if {$pin ni $::output_pins && $input ne ""} {
        lappend sources {*}[reset_sources $input]
      }
    }
    set sources [lsort -unique $sources]
  }
  set ::sources_of($net) $sources
  return $sources
}

set failures {}
set report [open $output_file w]

# Walk each chain from scan_in to scan_out
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port "scan_in\[$chain\]"
  if {![info exists port_net($port)]} {
    lappend failures "chain $chain: no input pad on $port"
    continue
  }
  set net $port_net($port)
  set inverted 0
  set members {}
  set latches {}
  set end ""
  while 1 {
    set found [scan_loads $net $inverted 0]
    if {[llength $found] == 0} {
      set last [expr {[llength $members] ? [lindex $members end] : $port}]
      lappend failures "chain $chain: broken after $last (net $net feeds no scan input)"
      break
    }
    if {[llength $found] > 1} {
      lappend failures "chain $chain: net $net feeds [llength $found] scan inputs: [lmap item $found {lindex $item 0}]"
      break
    }
    lassign [lindex $found 0] name inverted latched
    if {[info exists pad_port($name)]} {
      set end $pad_port($name)
      break
    }
    if {[info exists chain_of($name)]} {
      lappend failures "chain $chain: loops back into $name"
      break
    }
    set chain_of($name) $chain
    lappend members $name
    lappend latches $latched
    set net [pin_net $name Q]
  }
  if {$end eq ""} continue
  if {$end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain: $port reaches $end"
    continue
  }

  # Count shift cycles in half cycles, because a falling edge flop takes its
  # bit half a cycle after a rising edge flop ahead of it. The testbench sets
  # scan_in after a rising edge and samples scan_out just before the next one.
  set half_cycles 0
  set previous_edge ""
  set segments {}
  set falling 0
  set previous_domain ""
  set position 0
  foreach name $members latched $latches {
    incr position
    lassign [clock_source [pin_net $name CLK] A0] domain edge
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set lockup [expr {$latched ? "through a lockup latch" : "with no lockup latch"}]
      puts "trace: chain $chain crosses from $previous_domain to $domain at flop $position ($name), $lockup"
    }
    set previous_domain $domain
    set hazard [reset_sources [pin_net $name RESET_B]]
    if {[llength $hazard] > 0} {
      puts "trace: chain $chain, $name is reset from scan flop [join $hazard {, }] in shift mode"
    }
    lassign [clock_source [pin_net $name CLK] A1] shift_clock shift_edge
    if {$shift_clock ne "clk"} {
      lappend failures "chain $chain: $name is clocked by $shift_clock in shift mode"
    }
    if {$shift_edge} {
      incr falling
    }
    if {$previous_edge eq ""} {
      incr half_cycles [expr {$shift_edge ? 1 : 2}]
    } else {
      incr half_cycles [expr {$previous_edge == $shift_edge ? 2 : 1}]
    }
    set previous_edge $shift_edge
    set label "$domain[expr {$edge ? " falling" : ""}]"
    if {[lindex $segments end-1] ne $label} {
      lappend segments $label 0
    }
    lset segments end [expr {[lindex $segments end] + 1}]
  }

  set cycles [expr {$half_cycles / 2}]
  puts "trace: chain $chain, [llength $members] flops, $cycles shift cycles, $falling on the falling edge, inverting $inverted"
  puts "trace: chain $chain, domains along the chain: $segments"
  puts $report "chain $chain flops [llength $members] cycles $cycles inverted $inverted falling $falling"
  puts $report "  domains $segments"
}

# Every scan flop must lie on exactly one chain
set unchained {}
foreach name $flops {
  if {![info exists chain_of($name)]} {
    lappend unchained $name
  }
}
if {[llength $unchained] > 0} {
  lappend failures "[llength $unchained] scan flops on no chain, first [lrange $unchained 0 2]"
}
close $report

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "trace: $failure"
  }
  puts "FAIL scan chain trace: [llength $failures] faults"
  exit 1
}
puts "PASS scan chain trace: $chain_count chains hold all [llength $flops] scan flops"
