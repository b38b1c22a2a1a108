# Routing

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(RESULTS_DIR)/4_cts.odb
source $flow_dir/setup.tcl
source $flow_dir/routing.tcl
set block [ord::get_db_block]
source $flow_dir/modes.tcl
read_modes $::env(REPAIR_MODES)

# Put a diode on every SRAM input that logic drives. The SRAM views carry
# partial metal areas on their pins, which sign-off's antenna check counts
# and the router's repair does not, so a long wire into an SRAM pin can pass
# the flow and fail sign-off. Tied pins need none.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL"} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
detailed_placement
global_connect
puts "route: $diodes diodes on SRAM inputs"

# Route globally, failing on any overflow
adjust_routing
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/5_route_congestion.rpt
puts "route: global route without overflow"

# Repair on global-route parasitics, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_modes global
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
puts "route: repaired on global routes"

# Repair antennas on the global routes
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $reports/5_route_antenna_global.rpt
global_connect

# Fill every gap before the wires go in, with decap wherever it fits. Plain
# fill takes only the gaps narrower than the smallest decap, because
# filler_placement stops on any gap that its cells cannot fill.
filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -report_file_name $reports/5_route_legality.rpt
write_db $results/5_route_global.odb

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# Route again from the wires where markers are left. The router cures
# antennas only on a route that ends clean.
for {set round 1} {$round <= 3 && [detailed_route_num_drvs] > 0} {incr round} {
  puts "route: [detailed_route_num_drvs] markers left, routing again"
  detailed_route -output_drc $reports/5_route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $reports/5_route_antenna.rpt

write_db $results/5_route.odb
write_def $results/5_route.def
write_verilog $results/5_route.v
puts "route: done"
