# Clock insertion delay and skew

set corner $::env(REVIEW_CORNER)
set macros $::env(SRAMS)
set lockup $::env(SCAN_LOCKUP_CELL)
puts "clocks: corner $corner, mode $::env(MLAT_MODE)"

# Read the corner's views and parasitics
foreach path [concat $::env(REVIEW_LIBS) $::env(REVIEW_NETLIST) $::env(REVIEW_SPEF) $::env(SDC_FILE)] {
  if {![file readable $path]} {
    error "clocks: cannot read $path"
  }
}
foreach library $::env(REVIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(REVIEW_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(REVIEW_SPEF)

# Apply the mode's constraints with clocks propagated
source $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Drop the OCV derate, so that the figures are the tree's own delays
unset_timing_derate
sta::find_timing_cmd 1

# Check that every clock net inside the chip has its parasitics. Ports
# stand outside the pads and have no wire of their own.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "clocks: cannot read the parasitic annotation report"
}
foreach line [lrange [split [string trim $text] \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne "" && ![$pin is_top_level_port] && [sta::is_clock $pin]} {
    error "clocks: clock driver $name has no parasitics"
  }
}
puts "clocks: $unannotated drivers without parasitics, none of them on a clock net"

# Sort the register clock pins by clock, source edge and kind
set arrivals [dict create]
set unclocked 0
set pins [all_registers -clock_pins]
foreach pin $pins {
  set cell [[[$pin instance] liberty_cell] name]
  if {$cell in $macros} {
    set kind macro
  } elseif {$cell eq $lockup} {
    set kind latch
  } else {
    set kind flop
  }
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\d+ \S+ \^max (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock edge]} {
      continue
    }
    set key [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] $kind]
    set arrival [$path arrival]
    if {![dict exists $found $key] || [dict get $found $key] < $arrival} {
      dict set found $key $arrival
    }
  }
  $paths finish
  if {[dict size $found] == 0} {
    incr unclocked
    continue
  }
  dict for {key arrival} $found {
    set clock [sta::find_clock [lindex $key 0]]
    set latency [expr {($arrival - [$clock time [lindex $key 1]]) * 1e9}]
    dict lappend arrivals $key [list $latency [get_full_name $pin]]
  }
}
puts "clocks: [llength $pins] register clock pins, $unclocked without a clock in this mode"
if {[dict size $arrivals] == 0} {
  error "clocks: no register clock pin has a propagated clock"
}

# Report latency and skew for each group
puts [format "clocks: %-9s %-4s %-5s %6s %8s %8s %8s  %s" clock edge kind pins min max skew "earliest / latest pin"]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock edge kind
  set sorted [lsort -real -index 0 [dict get $arrivals $key]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  puts [format "clocks: %-9s %-4s %-5s %6d %8.3f %8.3f %8.3f  %s / %s" $clock $edge $kind [llength $sorted] \
    $earliest $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
}

# Generated clocks reach no register, so give their latency at their source pins
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  foreach pin [$clock sources] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\d+ \\S+ \\^max [get_full_name $clock] \\^ \\(clock prop\\)" [$path tag]]} {
        puts [format "clocks: %-9s rise at its source %s: %.3f ns" [get_full_name $clock] [get_full_name $pin] [expr {[$path arrival] * 1e9}]]
      }
    }
    $paths finish
  }
}
