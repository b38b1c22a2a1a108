# Queue-overflow ECO

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(ECO_BASE)/6_final.odb
source $flow_dir/setup.tcl
set block [ord::get_db_block]
source $flow_dir/modes.tcl
read_modes $::env(REPAIR_MODES)
source $::env(ECO_PLAN)

# Look up names as the plan writes them, with or without escaped brackets
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plan_net {key} {
  set name [dict get $::eco_plan $key]
  foreach candidate [list $name [escaped $name]] {
    set net [$::block findNet $candidate]
    if {$net != "NULL"} {
      return $net
    }
  }
  error "eco: no net $name for $key"
}

proc plan_inst {name} {
  foreach candidate [list $name [escaped $name]] {
    set inst [$::block findInst $candidate]
    if {$inst != "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

# Move a pin to a net and note both nets as touched. A spare gate loses
# the dont_touch that kept repair off it while it was unused.
set touched {}
proc attach {inst pin net} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
  puts "eco: [$inst getName]/$pin to [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

set queue_group [dict get $eco_plan queue_group]
set register_group [dict get $eco_plan register_group]
foreach index {0 1 2 3 4 5 6 7} {
  set queue_cell($index) [plan_inst spare_${queue_group}_$index]
  set register_cell($index) [plan_inst spare_${register_group}_$index]
}

# Start an incremental global route on the base routes
global_route -start_incremental

# Drop a record at the queue group: offered and not written. The base
# netlist may carry either signal in either polarity.
set dropped_n [new_net eco_record_dropped_n]
if {[dict exists $eco_plan record_offered_n] && [dict exists $eco_plan write_word]} {
  set dropped [new_net eco_record_dropped]
  attach $queue_cell(2) A [plan_net record_offered_n]
  attach $queue_cell(2) B [plan_net write_word]
  attach $queue_cell(2) Y $dropped
  attach $queue_cell(4) A $dropped
  attach $queue_cell(4) Y $dropped_n
} else {
  if {[dict exists $eco_plan record_offered]} {
    attach $queue_cell(0) A [plan_net record_offered]
  } else {
    set offered [new_net eco_record_offered]
    attach $queue_cell(4) A [plan_net record_offered_n]
    attach $queue_cell(4) Y $offered
    attach $queue_cell(0) A $offered
  }
  if {[dict exists $eco_plan write_word_n]} {
    attach $queue_cell(0) B [plan_net write_word_n]
  } else {
    set write_word_n [new_net eco_write_word_n]
    attach $queue_cell(5) A [plan_net write_word]
    attach $queue_cell(5) Y $write_word_n
    attach $queue_cell(0) B $write_word_n
  }
  attach $queue_cell(0) Y $dropped_n
}

# Clear on a write of 1 to STATUS bit 11 at the register group
set write_bit_n [new_net eco_write_bit_n]
set clear [new_net eco_status_clear]
attach $register_cell(0) A [plan_net write_strobe]
attach $register_cell(0) B [plan_net write_bit]
attach $register_cell(0) Y $write_bit_n
attach $register_cell(2) A $write_bit_n
attach $register_cell(2) B [plan_net status_decode_n]
attach $register_cell(2) Y $clear

# Keep the bit unless cleared
set overflow [new_net eco_queue_overflow]
set overflow_n [new_net eco_queue_overflow_n]
set kept [new_net eco_overflow_kept]
set kept_n [new_net eco_overflow_kept_n]
attach $register_cell(4) A $overflow
attach $register_cell(4) Y $overflow_n
attach $register_cell(3) A $overflow_n
attach $register_cell(3) B $clear
attach $register_cell(3) Y $kept
attach $register_cell(5) A $kept
attach $register_cell(5) Y $kept_n

# Next state at the queue group, a drop winning over a clear
set next [new_net eco_overflow_next]
attach $queue_cell(1) A $dropped_n
attach $queue_cell(1) B $kept_n
attach $queue_cell(1) Y $next

# Register the bit through the scan mux, on the core reset
set scan_data [new_net eco_overflow_scan_d]
set after [plan_inst [dict get $eco_plan scan_after]]
attach $queue_cell(6) S [plan_net scan_enable]
attach $queue_cell(6) A0 $next
attach $queue_cell(6) A1 [plan_net scan_net]
attach $queue_cell(6) X $scan_data
attach $queue_cell(7) D $scan_data
attach $queue_cell(7) RESET_B [plan_net core_reset]
attach $queue_cell(7) Q $overflow
attach $after SCD $overflow

# Read the bit at STATUS, whose base read value of bit 11 is 0
set read_value [new_net eco_read_value]
lassign [dict get $eco_plan read_value_load] read_inst read_pin
attach $register_cell(6) S [plan_net status_decode_n]
attach $register_cell(6) A0 $overflow
attach $register_cell(6) A1 [plan_net read_value]
attach $register_cell(6) X $read_value
attach [plan_inst $read_inst] $read_pin $read_value

# Route the touched nets again from scratch
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [detailed_route_num_drvs] > 0} {incr round} {
  puts "eco: [detailed_route_num_drvs] markers left, routing again"
  detailed_route -output_drc $reports/eco_route_drc_$round.rpt -verbose 1
}
puts "eco: [detailed_route_num_drvs] markers after routing"

# Mend antennas as the base does, then fill any gap
check_antennas -report_file $reports/eco_antenna_routed.rpt
source $::env(ANTENNA_BRIDGE_SCRIPT)
check_antennas -report_file $reports/eco_antenna.rpt
filler_placement -prefix FILL_ $::env(FILL_CELLS)
global_connect
check_placement -report_file_name $reports/eco_legality.rpt

# Record the spare cells used and the nets routed again
set summary [open $reports/eco_summary.txt w]
foreach index {0 1 2 3 4 5 6 7} {
  foreach cell [list $queue_cell($index) $register_cell($index)] {
    set used 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm isInputSignal] && ![string match spare_*_low_* [$net getName]] && [$iterm getMTerm] != [[$cell getMaster] findMTerm CLK]} {
        set used 1
      }
    }
    if {$used} {
      puts $summary "cell [$cell getName] [[$cell getMaster] getName]"
    }
  }
}
foreach name $touched {
  puts $summary "net $name"
}
close $summary
puts "eco: [llength $touched] nets routed again"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_power.v
write_sdc $results/6_final.sdc
puts "eco: done"
