# Final layout

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(RESULTS_DIR)/5_route.odb
source $flow_dir/setup.tcl
set block [ord::get_db_block]

# Mend the antenna violations that the router left. It ran no antenna pass
# on a route that ended with markers on signal nets, so the router's own
# bridge step runs here.
check_antennas -report_file $reports/6_final_antenna_routed.rpt
source $::env(ANTENNA_BRIDGE_SCRIPT)
check_antennas -report_file $reports/6_final_antenna.rpt

# Fill any gap left open after routing
filler_placement -prefix FILL_ $::env(FILL_CELLS)
global_connect
check_placement -report_file_name $reports/6_final_legality.rpt

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
puts "final: done"
