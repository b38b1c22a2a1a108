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

# Name of the clock that reaches a register, traced back through buffers,
# gates and the functional side of test clock muxes
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return [$net getName]
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master findMTerm pad] != "NULL"} {
      return [[[$source findITerm pad] getNet] getName]
    }
    if {[$master findMTerm A0] != "NULL"} {
      set net [[$source findITerm A0] getNet]
    } elseif {[$master findMTerm GATE] != "NULL"} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[$master findMTerm A] != "NULL" && [$master findMTerm B] == "NULL"} {
      set net [[$source findITerm A] getNet]
    } else {
      return [$source getName]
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

proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set twins [lmap {plain twin} [array get ::scan_twin] {set twin}]

  # Group the scan flops by clock domain
  set flops {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $twins [[$inst getMaster] getName]] >= 0} {
      set domain([$inst getName]) [clock_domain $inst]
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
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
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

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {$length - 1}]
    if {[first_stage [lindex $members_of_chain $last] domain]} {
      for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
        if {![first_stage [lindex $members_of_chain $k] domain]} break
      }
      if {$k < 0} {
        error "scan chain $chain holds only synchronizer first stages"
      }
      set moved [lindex $members_of_chain $k]
      set members_of_chain [lreplace $members_of_chain $k $k]
      lappend members_of_chain $moved
    }

    # Wire scan_in, flop to flop, and scan_out
    set net [pad_core_net "scan_in\[$chain\]" p2c]
    foreach inst $members_of_chain {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set q [$inst findITerm Q]
      if {[$q getNet] == "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set net [$q getNet]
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

    set domains {}
    foreach inst $members_of_chain {
      if {[lindex $domains end] != $domain([$inst getName])} {
        lappend domains $domain([$inst getName])
      }
    }
    puts $report "chain $chain length $length domains {$domains} first [[lindex $members_of_chain 0] getName] last [[lindex $members_of_chain end] getName]"
    puts "scan: chain $chain, $length flops, domains $domains"
  }
  close $report
}
