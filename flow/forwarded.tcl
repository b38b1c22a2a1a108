# Forwarded record port

# rec_data and rec_valid change on the clk edge on which rec_clk rises, and
# must reach their pads after the forwarded edge at every corner. With both
# corners in one session, the generated clock's latency mixes them, so hold
# repair sees slow rec_clk against fast data and stacks delay cells. These
# ports are kept out of hold repair and balanced here from the arrivals of
# each corner alone.

# Early and late arrival of a rising or falling edge at a pin, launched by clk
proc corner_arrival {pin corner edge} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp "\\(clk \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival from clk at $pin: $text"
  }
  if {$edge eq "rise"} {
    return [list $rise_early $rise_late]
  }
  return [list $fall_early $fall_late]
}

# Lag of the data behind the forwarded rising edge at the pads
proc forwarded_lag {data_pin clock_pin corner} {
  lassign [corner_arrival $clock_pin $corner rise] clock_early clock_late
  lassign [corner_arrival $data_pin $corner rise] rise_early rise_late
  lassign [corner_arrival $data_pin $corner fall] fall_early fall_late
  return [expr {min($rise_early, $fall_early) - $clock_late}]
}

# Drive the rec_clk pad from the divider register through a buffer of its
# own. Synthesis feeds the pad through the inverters and buffer that also
# drive the output port's logic, which puts the forwarded edge about 2.5 ns
# behind the data at the slow corner.
proc buffer_forwarded_clock {port} {
  set block [ord::get_db_block]
  set pad_input [[port_pad $port] findITerm c2p]
  set net [$pad_input getNet]
  set inverted 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master findMTerm CLK] != "NULL"} break
    if {[$master findMTerm A] == "NULL" || [$master findMTerm B] != "NULL"} {
      error "$port pad is driven through [$source getName], not a buffer or inverter"
    }
    if {[string match *_inv_* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$source findITerm A] getNet]
  }
  if {$inverted} {
    error "$port pad takes the divider's output inverted"
  }
  if {[$pad_input getNet] == $net} {
    return
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(REC_CLOCK_BUFFER)] forwarded_${port}]
  # The net must not share the buffer's name: in the written Verilog a net
  # and an instance of one name clash, and the netlist reader stops.
  set pad_net [odb::dbNet_create $block forwarded_${port}_pad]
  $pad_input disconnect
  $pad_input connect $pad_net
  [$buffer findITerm X] connect $pad_net
  [$buffer findITerm A] connect $net
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells forwarded_${port}]
  puts "forwarded: $port pad driven from [[$driver getInst] getName] by [$buffer getName]"
}

# Put delay cells before each data pad until the data lags the forwarded
# edge by the margin at both corners
proc balance_forwarded_data {clock_port data_ports margin} {
  set clock_pin [[port_pad $clock_port] getName]/pad
  set added 0
  foreach port_name $data_ports {
    set pad_name [[port_pad $port_name] getName]
    for {set step 0} {$step < 16} {incr step} {
      set lags {}
      foreach corner {slow fast} {
        lappend lags [forwarded_lag $pad_name/pad $clock_pin $corner]
      }
      set lag [tcl::mathfunc::min {*}$lags]
      if {$lag >= $margin} break
      insert_buffer -buffer_cell $::env(REC_DELAY_CELL) -load_pins [list $pad_name/c2p] \
        -buffer_name forwarded_delay -net_name forwarded_delay
      incr added
      estimate_parasitics -placement
    }
    puts [format "forwarded: %-12s lags rec_clk by %.3f ns slow, %.3f ns fast, after %d delay cells" \
      $port_name {*}$lags $step]
    if {$lag < $margin} {
      error "forwarded: $port_name does not lag rec_clk by $margin ns"
    }
  }
  foreach cell [get_cells -quiet forwarded_*] {
    set_dont_touch $cell
  }
  puts "forwarded: $added delay cells before the record data pads"
}
