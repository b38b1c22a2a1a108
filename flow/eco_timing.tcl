# Timing of the queue-overflow ECO's paths

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(RESULTS_DIR)/6_final.odb
source $flow_dir/setup.tcl
source $flow_dir/modes.tcl
read_modes $::env(REPAIR_MODES)

# Extract the routed wires at each corner
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

# Every path through a net that the ECO made, in every mode and corner
set eco_nets [get_nets eco_*]
puts "eco timing: [llength $eco_nets] nets"
set summary [open $reports/eco_timing.txt w]
foreach scene [get_scenes *] {
  set name [get_name $scene]
  foreach delay {max min} {
    set paths [find_timing_paths -through $eco_nets -path_delay $delay -scene $name -group_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set line [format "%-14s %-3s slack %7.3f ns from %s to %s" $name $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts "eco timing: $line"
    puts $summary $line
  }
}
close $summary

# Show the worst paths of the main mode in full
report_checks -through $eco_nets -path_delay min_max -fields {slew cap fanout} -digits 3
