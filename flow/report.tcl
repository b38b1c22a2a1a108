# Timing report of a stage in one mode

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $flow_dir/setup.tcl

# Behind the tree, clocks are propagated and port budgets follow it
set stage $::env(STAGE)
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
check_constrained

# Parasitics: estimated before routing, extracted after it
if {$stage in {5_route 6_final}} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

set mode $::env(MLAT_MODE)
set report $reports/$::env(STAGE)_$mode.rpt
set block [ord::get_db_block]

# Pins of the SRAMs, for their own paths
set sram_inputs {}
set sram_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend sram_outputs $pin
    } elseif {![string match *CLK* $pin]} {
      lappend sram_inputs $pin
    }
  }
}

# Summary lines, worst first
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set lines [list \
  "mode $mode, stage $::env(STAGE), $parasitics parasitics, OCV $::env(OCV_DERATE)" \
  [format "setup WNS %.3f ns TNS %.3f ns (slow corner)" $setup_wns $setup_tns] \
  [format "hold WNS %.3f ns TNS %.3f ns (slow and fast corners)" $hold_wns $hold_tns]]
foreach corner {slow fast} {
  lappend lines [format "hold WNS %.3f ns TNS %.3f ns at the %s corner" \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
foreach line $lines {
  puts "report: $line"
}

set out [open $report w]
puts $out [join $lines \n]
close $out

# Paths: worst setup, worst hold per corner, SRAM input hold, SRAM read
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded >> $report
}
if {[llength $sram_inputs] > 0} {
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -to [get_pins $sram_inputs] -group_path_count 5 -format full_clock_expanded >> $report
  }
  report_checks -path_delay max -corner slow -from [get_pins $sram_outputs] -group_path_count 5 -format full_clock_expanded >> $report
  set sram_hold [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $sram_inputs]] 0] slack]
  set sram_read [get_property [lindex [find_timing_paths -path_delay max -corner slow -from [get_pins $sram_outputs]] 0] slack]
  puts [format "report: worst hold into SRAM pins %.3f ns, worst SRAM read path %.3f ns" $sram_hold $sram_read]
  set out [open $report a]
  puts $out [format "SRAM input hold WNS %.3f ns, SRAM read path setup WNS %.3f ns" $sram_hold $sram_read]
  close $out
}
report_tns
report_wns

# Clock tree figures
if {$stage ne "3_place"} {
  foreach corner {slow fast} {
    report_clock_skew -corner $corner >> $report
    report_clock_latency -corner $corner >> $report
  }
  set hold_buffers 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  puts "report: $hold_buffers hold buffers"
  set out [open $report a]
  puts $out "hold buffers $hold_buffers"
  close $out
}

# Lag of the record data behind the forwarded clock at the pads, by corner
if {$stage ne "3_place"} {
  source $flow_dir/scan.tcl
  source $flow_dir/forwarded.tcl
  set clock_pin [[port_pad rec_clk] getName]/pad
  set out [open $report a]
  foreach port [get_ports {rec_data[*] rec_valid}] {
    set pin [[port_pad [get_full_name $port]] getName]/pad
    set line [format "forwarded lag %-12s slow %.3f ns fast %.3f ns" [get_full_name $port] \
      [forwarded_lag $pin $clock_pin slow] [forwarded_lag $pin $clock_pin fast]]
    puts "report: $line"
    puts $out $line
  }
  close $out
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report: written $report"
