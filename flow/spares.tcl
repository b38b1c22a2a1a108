# Spare cells

# Groups stand on a square grid and only where flops are near. A grid point
# inside a macro, its halo or the keep-out moves to the nearest flop. Any flop
# still out of reach then gets a group of its own at its place.
set spare_reach [expr {round(($::env(SPARE_REACH) - $::env(SPARE_SPREAD)) * 1000)}]
set spare_pitch [expr {round($::env(SPARE_PITCH) * 1000)}]
set core [$block getCoreArea]

set flop_points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] != "NULL" && [[$inst getMaster] findMTerm D] != "NULL"} {
    lassign [$inst getLocation] x y
    lappend flop_points [list $x $y]
  }
}

set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc nearest {x y points} {
  set best {}
  set best_distance -1
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Grid points with a flop in reach
set sites {}
for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {incr x $spare_pitch} {
  for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
    lassign [nearest $x $y $flop_points] flop distance
    if {$distance < 0 || $distance > $spare_reach} continue
    set site [list $x $y]
    if {[inside_any $x $y $blocked]} {
      set site $flop
    }
    lappend sites $site
  }
}

# Add one group at the flops of each module that a later change is expected
# in, so that the change can take it and the grid still covers every flop
foreach module $::env(SPARE_RESERVE) {
  set module_points {}
  foreach inst [$block getInsts] {
    if {[string first "$module." [$inst getName]] != 0} continue
    if {[[$inst getMaster] findMTerm CLK] == "NULL" || [[$inst getMaster] findMTerm D] == "NULL"} continue
    lappend module_points [$inst getLocation]
  }
  if {![llength $module_points]} {
    error "spares: no flops of $module"
  }
  set sum_x 0
  set sum_y 0
  foreach point $module_points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $module_points]}]
  set y [expr {$sum_y / [llength $module_points]}]
  if {[inside_any $x $y $blocked]} {
    lassign [lindex [nearest $x $y $module_points] 0] x y
  }
  lappend sites [list $x $y]
  puts "spares: reserve group for $module at ([expr {$x / 1000}], [expr {$y / 1000}])"
}

# Cover the flops left out of reach
foreach point $flop_points {
  lassign $point x y
  lassign [nearest $x $y $sites] site distance
  if {$distance > $spare_reach} {
    lappend sites $point
  }
}

# Build each group: gates and one flop, every input tied low. Each tie
# drives at most the fanout limit. The flop's clock joins the core clock, so
# the tree builder takes it in.
set clock_net [pad_core_net clk p2c]
set spare_masters $::env(SPARE_CELLS)
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set spare_gates {}
set group 0
foreach site $sites {
  lassign $site x y
  set tie_net {}
  set tie_loads 8
  set index 0
  foreach master_name $spare_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT"} continue
      if {[$mterm getName] == "CLK"} {
        [$inst findITerm CLK] connect $clock_net
        continue
      }
      if {$tie_loads == 8} {
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$index]
        set tie_net [odb::dbNet_create $block spare_${group}_low_$index]
        [$tie findITerm L_LO] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend spare_gates [$tie getName]
        set tie_loads 0
      }
      [$inst findITerm [$mterm getName]] connect $tie_net
      incr tie_loads
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$master findMTerm CLK] == "NULL"} {
      lappend spare_gates [$inst getName]
    }
    incr index
  }
  incr group
}

# Keep repair off the spare gates and ties, but leave the flops free, since
# the tree builder must reconnect their clock pins
foreach name $spare_gates {
  set_dont_touch [get_cells $name]
}
global_connect
puts "spares: $group groups of [llength $spare_masters] cells, within [expr {$spare_reach / 1000}] um of every flop"
