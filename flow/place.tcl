# Placement

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(RESULTS_DIR)/2_pdn.odb
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/routing.tcl
set block [ord::get_db_block]

# First placement, for the scan order only
global_placement -density $::env(PLACE_DENSITY)

# Stitch the chains by location
stitch_scan_chains $::env(SCAN_CHAINS)
check_constrained

# Timing-driven placement from there
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# Repair slew, load and fanout, scan_en included
estimate_parasitics -placement
repair_design -case_ports
set scan_en [pad_core_net scan_en p2c]
puts "place: scan_en drives [llength [$scan_en getITerms]] pins after repair"

# Drop the channel blockages once global placement is done. The legalizer and
# the placement check take a partial blockage for a full one, and would empty
# the channels of the registers that belong at the SRAM pins.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize
detailed_placement
improve_placement
global_connect
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
check_placement -report_file_name $reports/3_place_legality.rpt
puts "place: placement is legal"

# Congestion estimate from a global route that may overflow
global_route -allow_congestion -congestion_iterations 30 -skip_large_fanout_nets 1000 \
  -congestion_report_file $reports/3_place_congestion.rpt
puts "place: done"
