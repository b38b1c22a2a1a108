# Timing modes after the clock tree

# Read each mode's constraints into a mode of its own, timed at both corners,
# with propagated clocks. The first mode keeps the corners' own scenes (slow
# and fast) and stays the mode of later commands.
proc read_modes {modes} {
  set ::clock_tree_built 1
  foreach mode $modes {
    set ::env(MLAT_MODE) $mode
    with_output_to_variable messages { read_sdc -mode $mode $::env(SDC_FILE) }
    puts -nonewline $messages
    if {[regexp -all -line {not found|matched nothing|no objects} $messages] > 0} {
      error "constraints of mode $mode in $::env(SDC_FILE) match nothing"
    }
  }
  foreach mode [lrange $modes 1 end] {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }

  # The forwarded record port is balanced by hand at the clock tree. Hold
  # repair with both corners loaded would see slow rec_clk against fast data,
  # so that port's hold is left out wherever rec_clk exists.
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
    if {[llength [get_clocks -quiet rec_clk]] > 0} {
      set_false_path -hold -to [get_ports {rec_data[*] rec_valid}]
    }
  }
  set_mode [lindex $modes 0]
  set ::env(MLAT_MODE) [lindex $modes 0]
  puts "modes: [join $modes {, }] at the slow and fast corners"
}

# Worst setup and hold slack of every scene, for the log
proc report_modes {stage} {
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    puts [format "%s: %-14s setup %7.3f ns hold %7.3f ns" $stage $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}
