# Clock tree

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(RESULTS_DIR)/3_place.odb
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/routing.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Add the spare-cell groups
source $flow_dir/spares.tcl
detailed_placement

# Take the SRAM clock pins off the core clock before the tree is built. The
# tree builder would balance them with the flops, and each SRAM must be
# clocked ahead of the flops that drive its inputs.
set clock_net [pad_core_net clk p2c]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off [$clock_net getName]"

# Build the trees
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -buf_list $::env(CTS_BUF_LIST)
estimate_parasitics -placement

# Hang the SRAM clocks on the tree
source $flow_dir/sram_clock.tcl

# Time every mode again. Port budgets count from the clock arrival at the
# registers, which only a built tree gives.
source $flow_dir/modes.tcl
read_modes $::env(REPAIR_MODES)
estimate_parasitics -placement
report_modes tree

# Repair setup
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Balance the forwarded record port by hand
source $flow_dir/forwarded.tcl
buffer_forwarded_clock rec_clk
estimate_parasitics -placement
set record_ports [get_ports {rec_data[*] rec_valid}]
balance_forwarded_data rec_clk [lmap port $record_ports {get_full_name $port}] $::env(REC_LAG_MARGIN)

# Repair hold
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_modes repaired
detailed_placement
check_placement -report_file_name $reports/4_cts_legality.rpt
global_connect

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
puts "cts: done"
