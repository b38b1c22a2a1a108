# Routing layers and channel capacity

# Find the channels between facing macros and between a macro and the core edge
proc macro_channels {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set limit [expr {round($::env(CHANNEL_MAX_WIDTH) * 1000)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend boxes [$inst getBBox]
    }
  }
  set regions {}

  # A gap to the core edge no wider than the halo holds no cells, only
  # wires, and is not a channel
  set halo [expr {round($::env(MACRO_PLACE_HALO) * 1000)}]
  foreach a $boxes {
    foreach b $boxes {
      set x1 [expr {max([$a xMin], [$b xMin])}]
      set x2 [expr {min([$a xMax], [$b xMax])}]
      set gap [expr {[$b yMin] - [$a yMax]}]
      if {$x2 > $x1 && $gap > 0 && $gap <= $limit} {
        lappend regions [list $x1 [$a yMax] $x2 [$b yMin]]
      }
      set y1 [expr {max([$a yMin], [$b yMin])}]
      set y2 [expr {min([$a yMax], [$b yMax])}]
      set gap [expr {[$b xMin] - [$a xMax]}]
      if {$y2 > $y1 && $gap > 0 && $gap <= $limit} {
        lappend regions [list [$a xMax] $y1 [$b xMin] $y2]
      }
    }
    if {[$a xMin] - [$core xMin] > $halo && [$a xMin] - [$core xMin] <= $limit} {
      lappend regions [list [$core xMin] [$a yMin] [$a xMin] [$a yMax]]
    }
    if {[$core xMax] - [$a xMax] > $halo && [$core xMax] - [$a xMax] <= $limit} {
      lappend regions [list [$a xMax] [$a yMin] [$core xMax] [$a yMax]]
    }
    if {[$a yMin] - [$core yMin] > $halo && [$a yMin] - [$core yMin] <= $limit} {
      lappend regions [list [$a xMin] [$core yMin] [$a xMax] [$a yMin]]
    }
    if {[$core yMax] - [$a yMax] > $halo && [$core yMax] - [$a yMax] <= $limit} {
      lappend regions [list [$a xMin] [$a yMax] [$a xMax] [$core yMax]]
    }
  }
  set microns {}
  foreach region $regions {
    lappend microns [lmap value $region {expr {$value / 1000.0}}]
  }
  return $microns
}

# Signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve capacity for detailed routing. Only the global-route steps call
# this, since the placer reads the same settings. In a channel only the
# layers that cross it lose more, for the access to the SRAM pins along its
# sides, while the layers along it carry the wires that leave by its ends.
proc adjust_routing {} {
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set tech [[ord::get_db] getTech]
  foreach region [macro_channels] {
    lassign $region x1 y1 x2 y2
    set across [expr {$x2 - $x1 > $y2 - $y1 ? "VERTICAL" : "HORIZONTAL"}]
    foreach {layer adjustment} $::env(CHANNEL_LAYER_ADJUSTMENTS) {
      if {[[$tech findLayer $layer] getDirection] == $across} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
      }
    }
  }
}
