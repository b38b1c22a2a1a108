# Layout setup

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# Corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Read the design
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
}

# Read constraints, failing on any that match nothing
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set misses [regexp -all -line {not found|matched nothing|no objects} $messages]
  if {$misses > 0} {
    error "$misses constraint(s) in $sdc match nothing"
  }
}
read_constraints $::env(SDC_FILE)

# Fail on endpoints that no constraint reaches. A port that no timing arc
# drives (the analog mon pads) has no path to constrain and is passed over.
# An asynchronous input has no arrival, so the endpoints behind it look
# unconstrained. Each such input gets a trial arrival, and an endpoint counts
# as constrained only if its path from the input then ends at a set_max_delay.
proc check_constrained {} {
  with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints -no_clock }
  set suspects {}
  foreach line [split $messages \n] {
    set item [string trim $line]
    if {$item == "" || [string match Warning:* $item]} continue
    if {[string first / $item] < 0 && [llength [get_ports -quiet $item]] == 1} {
      set sources [get_fanin -to [get_ports $item] -startpoints_only -trace_arcs timing]
      if {[llength $sources] <= 1} continue
    }
    lappend suspects $item
  }

  # Find the inputs without an arrival that start the suspects' paths
  set endpoints {}
  set inputs {}
  foreach item $suspects {
    set pin [get_pins -quiet $item]
    if {[llength $pin] == 0} {
      set pin [get_ports $item]
    }
    lappend endpoints $pin
    foreach path [find_timing_paths -to $pin -path_delay max -unconstrained] {
      set start [get_property $path startpoint]
      if {[llength [get_ports -quiet [get_full_name $start]]] == 1 && [get_full_name $start] ni $inputs} {
        lappend inputs [get_full_name $start]
      }
    }
  }

  # Time the suspects from those inputs and keep the ones that no max delay
  # bounds. The trial arrival is on a virtual clock of its own, so that no
  # exception between real clocks can stand in for a missing one.
  set faults {}
  create_clock -name async_trial -period 100.0
  if {[llength $inputs] > 0} {
    set_input_delay 0.0 -clock async_trial [get_ports $inputs]
  }
  foreach item $suspects pin $endpoints {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] == 0 || ![[lindex $paths 0] is_path_delay]} {
      lappend faults $item
    }
  }
  if {[llength $inputs] > 0} {
    unset_input_delay -clock async_trial [get_ports $inputs]
  }
  delete_clock async_trial

  if {[regexp {unclocked|no clock} $messages] || [llength $faults] > 0} {
    puts -nonewline $messages
    puts "setup: not bounded by a max delay from an asynchronous input: [join $faults {, }]"
    error "[llength $faults] unconstrained endpoints or unclocked registers in $::env(SDC_FILE)"
  }
  puts -nonewline "setup: every endpoint is constrained by $::env(SDC_FILE)"
  if {[llength $suspects] > 0} {
    puts -nonewline ", [llength $suspects] of them by a max delay from [join $inputs {, }]"
  }
  puts ""
}

# Wire estimates, per micron, from the kit's correlated values
set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4
set_dont_use $::env(DONT_USE_CELLS)

# On-chip variation
set_timing_derate -early [expr {1.0 - $::env(OCV_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(OCV_DERATE)}]
