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
    if {[$a xMin] - [$core xMin] > 0 && [$a xMin] - [$core xMin] <= $limit} {
      lappend regions [list [$core xMin] [$a yMin] [$a xMin] [$a yMax]]
    }
    if {[$core xMax] - [$a xMax] > 0 && [$core xMax] - [$a xMax] <= $limit} {
      lappend regions [list [$a xMax] [$a yMin] [$core xMax] [$a yMax]]
    }
    if {[$a yMin] - [$core yMin] > 0 && [$a yMin] - [$core yMin] <= $limit} {
      lappend regions [list [$a xMin] [$core yMin] [$a xMax] [$a yMin]]
    }
    if {[$core yMax] - [$a yMax] > 0 && [$core yMax] - [$a yMax] <= $limit} {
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
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Channels get less capacity than open core
foreach region [macro_channels] {
  foreach {layer adjustment} $::env(CHANNEL_LAYER_ADJUSTMENTS) {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}

