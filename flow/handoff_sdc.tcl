# Constraints of one mode for the final netlist

set design $::env(DESIGN_NAME)
set mode $::env(MLAT_MODE)
set sdc $::env(HANDOFF_DIR)/${design}_$mode.sdc

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_FROM)/6_final.odb

# Read the project's constraints, failing on any that match nothing
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $messages
if {[regexp {not found|matched nothing|no objects} $messages]} {
  error "handoff: constraints of mode $mode match nothing in the final netlist"
}

# Time the built clock trees
set_propagated_clock [all_clocks]
write_sdc -map_hpins $sdc

# Name library cells without their library. The file is written with the
# slow libraries loaded, and a library name would tie it to that corner.
set file [open $sdc]
set text [read $file]
close $file
set count [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text]
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "handoff: wrote [file tail $sdc], $count library cell references made corner-free"
