# Placement

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(RESULTS_DIR)/2_pdn.odb
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/routing.tcl
set block [ord::get_db_block]

# First placement, for the scan order only
global_placement -density $::env(PLACE_DENSITY)

# Find the registers that take SRAM read data straight from a DOUT pin
set read_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] == "D"} {
        lappend read_registers [list [$load getInst] $iterm]
      }
    }
  }
}

# Rows as y, low x, high x and orientation
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($::env(MACRO_PLACE_HALO) * 1000)}]

# Nearest free x in a row for a cell of this width, or none
proc free_x {target low high width taken} {
  set snapped [expr {$low + round(double($target - $low) / $::site_width) * $::site_width}]
  set options [list $snapped $low [expr {$low + (($high - $low - $width) / $::site_width) * $::site_width}]]
  foreach span $taken {
    lappend options [lindex $span 1] [expr {[lindex $span 0] - $width}]
  }
  set best {}
  foreach x $options {
    if {$x < $low || $x + $width > $high} continue
    set clear 1
    foreach span $taken {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        set clear 0
        break
      }
    }
    if {$clear && ($best == {} || abs($x - $target) < abs($best - $target))} {
      set best $x
    }
  }
  return $best
}

# Put each read register in the nearest free site outside the halo, facing
# its DOUT pin, and fix it there. The read data arrives 6.4 to 6.7 ns into
# the 8.511 ns cycle, so the wire from pin to register must stay short, and
# later placement and repair would otherwise pull the register towards its
# loads.
foreach pair $read_registers {
  lassign $pair register pin
  set macro [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$register getMaster] getWidth]
  set height [[$register getMaster] getHeight]
  set distances [list \
    [expr {$pin_y - [$macro yMin]}] [expr {[$macro yMax] - $pin_y}] \
    [expr {$pin_x - [$macro xMin]}] [expr {[$macro xMax] - $pin_x}]]
  set edge [lsearch $distances [lindex [lsort -integer $distances] 0]]
  switch $edge {
    0 { set target [list [expr {$pin_x - $width / 2}] [expr {[$macro yMin] - $halo - $height}]] }
    1 { set target [list [expr {$pin_x - $width / 2}] [expr {[$macro yMax] + $halo}]] }
    2 { set target [list [expr {[$macro xMin] - $halo - $width}] [expr {$pin_y - $height / 2}]] }
    3 { set target [list [expr {[$macro xMax] + $halo}] [expr {$pin_y - $height / 2}]] }
  }
  lassign $target target_x target_y
  set best {}
  foreach row $rows {
    lassign $row y low high orient
    if {abs($y - $target_y) > 60000} continue
    set key "$y,$low"
    if {![info exists taken($key)]} {
      set taken($key) {}
    }
    set x [free_x $target_x $low $high $width $taken($key)]
    if {$x == {}} continue
    set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best == {} || $cost < [lindex $best 0]} {
      set best [list $cost $x $y $key $orient]
    }
  }
  if {$best == {}} {
    error "no free site near [$pin getInst] pin [[$pin getMTerm] getName]"
  }
  lassign $best cost x y key orient
  lappend taken($key) [list $x [expr {$x + $width}]]
  $register setOrient $orient
  $register setLocation $x $y
  $register setPlacementStatus FIRM
}
puts "place: [llength $read_registers] read registers fixed at their SRAM pins"

# Stitch the chains by location
stitch_scan_chains $::env(SCAN_CHAINS)
check_constrained

# Keep repair from resizing the read registers out of their sites
foreach pair $read_registers {
  set_dont_touch [[lindex $pair 0] getName]
}

# Timing-driven placement from there
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# Repair slew, load and fanout, scan_en included, then setup. Hold waits for
# the clock tree, which clocks each SRAM ahead of its flops.
estimate_parasitics -placement
repair_design -case_ports
set scan_en [pad_core_net scan_en p2c]
puts "place: scan_en drives [llength [$scan_en getITerms]] pins after repair"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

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
file delete -force $reports/3_place_legality.rpt
check_placement -report_file_name $reports/3_place_legality.rpt
puts "place: placement is legal"

# Congestion estimate from a global route that may overflow
adjust_routing
global_route -verbose -allow_congestion -congestion_iterations 30 -skip_large_fanout_nets 1000 \
  -congestion_report_file $reports/3_place_congestion.rpt
puts "place: done"
