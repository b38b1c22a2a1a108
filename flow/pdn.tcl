# Power grid

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(RESULTS_DIR)/1_floorplan.odb
source $flow_dir/setup.tcl
set block [ord::get_db_block]
source $flow_dir/pdn_grid.tcl

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
puts "pdn: done"
