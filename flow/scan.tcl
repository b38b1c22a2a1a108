# Scan insertion

array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Find the pad on a port
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "pad"} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $port"
}

# Return the core-side net of the pad on a port, making one if the pin is open
proc pad_core_net {port pin} {
  set core_pin [[port_pad $port] findITerm $pin]
  if {[$core_pin getNet] == "NULL"} {
    $core_pin connect [odb::dbNet_create [ord::get_db_block] "${port}_core"]
  }
  return [$core_pin getNet]
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [pad_core_net scan_en p2c]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists ::scan_twin($master)]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $::scan_twin($master)] $name]
    foreach {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
  if {$count == 0} {
    error "no flop to swap"
  }
}

# Clock that reaches a register, traced back through buffers, inverters,
# gates and the functional side of test clock muxes, as a list of its name
# and 1 where the register takes the falling edge
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set falling 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list [$bterm getName] $falling]
      }
      return [list [$net getName] $falling]
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master findMTerm pad] != "NULL"} {
      return [list [[[$source findITerm pad] getNet] getName] $falling]
    }
    if {[$master findMTerm A0] != "NULL"} {
      set net [[$source findITerm A0] getNet]
    } elseif {[$master findMTerm GATE] != "NULL"} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[$master findMTerm A] != "NULL" && [$master findMTerm B] == "NULL"} {
      if {[string match *_inv_* [$master getName]]} {
        set falling [expr {!$falling}]
      }
      set net [[$source findITerm A] getNet]
    } else {
      return [list [$source getName] $falling]
    }
  }
  error "clock of [$inst getName] not traced"
}

# A synchronizer's first stage takes its data straight from another domain
proc first_stage {inst domain_of} {
  upvar $domain_of domain
  if {[string match *stage1* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net == "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getName]
      return [expr {[info exists domain($source)] && $domain($source) != $domain([$inst getName])}]
    }
  }
  return 0
}

# Lockup latch between two flops of a chain, open while the leaving flop's
# clock is low. Returns the net that the next flop's scan input takes.
proc lockup_latch {source target data_net name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] $name]
  set tie [odb::dbInst_create $block [$db findMaster $::env(SCAN_TIE_HIGH_CELL)] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset]
  set output [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
  [$latch findITerm Q] connect $output

  # Start both beside the next flop, for placement to settle
  lassign [$target getLocation] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $output
}

proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set twins [lmap {plain twin} [array get ::scan_twin] {set twin}]

  # Group the scan flops by clock domain
  set flops {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $twins [[$inst getMaster] getName]] >= 0} {
      lassign [clock_domain $inst] domain([$inst getName]) falling([$inst getName])
      lappend members($domain([$inst getName])) $inst
      lappend flops $inst
    }
  }

  # Order each domain along rows of bands, snaking from band to band
  set band [expr {round($::env(SCAN_BAND_HEIGHT) * 1000)}]
  set order {}
  foreach name [lsort -dictionary [array names members]] {
    set keyed {}
    foreach inst $members($name) {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    # Sort by x first, then stably by band, so that the band is the main
    # key. The other way round the chain runs up and down the whole core at
    # each x and fills the vertical layers with scan wire.
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
    puts "scan: domain $name, [llength $members($name)] flops"
  }
  set keyed {}

  # Cut the order into chains of equal length
  set total [llength $order]
  set base [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]
  set start 0
  set report [open $::reports/scan_chains.txt w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set members_of_chain [lrange $order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    # Put the falling-edge flops at the head of the chain. A falling-edge
    # flop behind a rising-edge one would take its bit in the same cycle and
    # shorten the shift by one.
    set head {}
    set tail {}
    foreach inst $members_of_chain {
      if {$falling([$inst getName])} {
        lappend head $inst
      } else {
        lappend tail $inst
      }
    }
    set members_of_chain [concat $head $tail]

    # Keep a synchronizer's first stage off the end of every run of one
    # domain and edge, and so off the chain's end: the flop after the run's
    # last one is of another domain, a lockup latch or the scan output, and
    # a first stage must drive only its own domain. A flop of the same run
    # takes its place.
    set labels [lmap inst $members_of_chain {
      list $domain([$inst getName]) $falling([$inst getName])
    }]
    for {set i 0} {$i < $length} {incr i} {
      set label [lindex $labels $i]
      if {$i < $length - 1 && [lindex $labels [expr {$i + 1}]] == $label} continue
      if {![first_stage [lindex $members_of_chain $i] domain]} continue
      for {set k [expr {$i - 1}]} {$k >= 0 && [lindex $labels $k] == $label} {incr k -1} {
        if {![first_stage [lindex $members_of_chain $k] domain]} break
      }
      if {$k < 0 || [lindex $labels $k] != $label} {
        error "scan chain $chain: a run of [lindex $label 0] holds only synchronizer first stages"
      }
      set moved [lindex $members_of_chain $k]
      lset members_of_chain $k [lindex $members_of_chain $i]
      lset members_of_chain $i $moved
      puts $report "chain $chain run end [$moved getName] in place of first stage [[lindex $members_of_chain $k] getName]"
    }

    # Wire scan_in, flop to flop, and scan_out. Where the chain passes
    # between two clock domains on the same edge, a lockup latch clocked by
    # the leaving flop holds its bit for half a cycle against the skew
    # between the two trees. A falling-edge flop ahead of a rising-edge one
    # already has half a cycle and gets none.
    set net [pad_core_net "scan_in\[$chain\]" p2c]
    set previous {}
    set latch_count 0
    foreach inst $members_of_chain {
      set name [$inst getName]
      if {$previous != {}} {
        set previous_name [$previous getName]
        if {$domain($previous_name) != $domain($name) && $falling($previous_name) == $falling($name)} {
          set net [lockup_latch $previous $inst $net "scan_lockup_${chain}_$latch_count"]
          puts $report "chain $chain lockup scan_lockup_${chain}_$latch_count from $previous_name ($domain($previous_name)) to $name ($domain($name))"
          incr latch_count
        }
      }
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set q [$inst findITerm Q]
      if {[$q getNet] == "NULL"} {
        $q connect [odb::dbNet_create $block "${name}_scan"]
      }
      set net [$q getNet]
      set previous $inst
    }
    set core_pin [[port_pad "scan_out\[$chain\]"] findITerm c2p]
    set tie_net [$core_pin getNet]
    $core_pin disconnect
    $core_pin connect $net
    if {$tie_net != "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }

    # Report the domains in chain order, falling-edge runs marked
    set domains {}
    foreach inst $members_of_chain {
      set label $domain([$inst getName])
      if {$falling([$inst getName])} {
        append label /falling
      }
      if {[lindex $domains end] != $label} {
        lappend domains $label
      }
    }
    puts $report "chain $chain length $length domains {$domains} lockups $latch_count first [[lindex $members_of_chain 0] getName] last [[lindex $members_of_chain end] getName]"
    puts "scan: chain $chain, $length flops, [llength $head] on the falling edge, $latch_count lockup latches, domains $domains"
  }
  close $report
}
