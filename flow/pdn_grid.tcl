# Power grid: core ring, rails, top straps, SRAM sub-grids and pad feeds.
# Sourced by the grid stage and by the IR bound's grid trials, on a design
# whose supply pins are already on VDD and VSS. The settings come from the
# PDN_* variables of flow/flow.mk.

set block [ord::get_db_block]
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: ring, rails and top straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) \
  -spacings $::env(PDN_RING_SPACING) -core_offsets $::env(PDN_RING_OFFSET)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
lassign $::env(PDN_TM1_STRAPS) width pitch offset
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset -extend_to_core_ring
lassign $::env(PDN_TM2_STRAPS) width pitch offset
add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch $pitch -offset $offset -extend_to_core_ring
# Cap the stacks from the rails, which carry microamperes each, so that
# a wide strap blocks no more tracks than a narrow one
if {$::env(PDN_STACK_COLUMNS) > 0} {
  add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PDN_STACK_COLUMNS)
} else {
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Flat SRAMs: horizontal Metal5 straps across their upright Metal4 bars
define_pdn_grid -name sram_flat -macro -cells {RM_IHPSG13_.*} -orient {R0 MX MY R180} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_flat -layer Metal5 -width 1.8 -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

# Upright SRAMs have their bars parallel to Metal5, so vertical TopMetal1
# straps reach the bars by stacked vias instead
define_pdn_grid -name sram_upright -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer TopMetal1 -width 2.2 -pitch 25.0 -offset 6.0
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_upright -layers {TopMetal1 TopMetal2}

pdngen

# Place an array of vias that fills a box, for a cut layer between two metals
proc place_via_array {swire cut box} {
  set tech [[ord::get_db] getTech]
  array set rule {
    TopVia1 {Metal5 TopMetal1 420 420 100 610}
    TopVia2 {TopMetal1 TopMetal2 900 1060 500 550}
  }
  lassign $rule($cut) bottom top size spacing bottom_enclosure top_enclosure
  lassign $box x1 y1 x2 y2
  set enclosure [expr {max($bottom_enclosure, $top_enclosure)}]
  set cols [expr {($x2 - $x1 - 2 * $enclosure + $spacing) / ($size + $spacing)}]
  set rows [expr {($y2 - $y1 - 2 * $enclosure + $spacing) / ($size + $spacing)}]
  if {$cols < 1 || $rows < 1} {
    return 0
  }
  set name "${cut}_${cols}x${rows}"
  set via [[ord::get_db_block] findVia $name]
  if {$via == "NULL"} {
    set via [odb::dbVia_create [ord::get_db_block] $name]
    set params [odb::dbViaParams]
    $params setCutLayer [$tech findLayer $cut]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setTopLayer [$tech findLayer $top]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setXBottomEnclosure $bottom_enclosure
    $params setYBottomEnclosure $bottom_enclosure
    $params setXTopEnclosure $top_enclosure
    $params setYTopEnclosure $top_enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
  return [expr {$cols * $rows}]
}

# Find the side of the die that a pad or ring box lies on
proc die_side {box} {
  set core [[ord::get_db_block] getCoreArea]
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  return core
}

# Fingers across a feed, in database units. The kit asks a slit in metal
# wider than 30 um (Slt.c), so a feed is drawn as fingers of at most
# FEED_FINGER_WIDTH along the current, on the 5 nm grid, spaced by the
# layer's gap. Metal5 and TopMetal1 need 0.6 and 1.64 um beside wide metal;
# TopMetal2 needs 5 um beside metal wider than 5 um along 50 um, which a
# feed may exceed, so each gap is at least that.
array set ::feed_gap {Metal5 3000 TopMetal1 3000 TopMetal2 5000}
set ::feed_finger_width 25000
proc feed_fingers {low high layer} {
  set gap $::feed_gap($layer)
  set length [expr {$high - $low}]
  set count [expr {max(1, int(ceil(double($length + $gap) / ($::feed_finger_width + $gap))))}]
  set width [expr {(($length - ($count - 1) * $gap) / $count) / 5 * 5}]
  set fingers {}
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$low + $index * ($width + $gap)}]
    set to [expr {$index == $count - 1 ? $high : $from + $width}]
    lappend fingers [list $from $to]
  }
  return $fingers
}

# The shapes of a feed, in database units: the part between the pad and the
# ring as fingers, and a bar where the feed lies over the ring, drawn whole
# so that the grid's own straps that end in the ring merge with it rather
# than stand a sliver from a finger. A span narrows the feed along the pad.
proc feed_shapes {side strap ring layer {span {}}} {
  lassign $strap sx1 sy1 sx2 sy2
  lassign $ring rx1 ry1 rx2 ry2
  set across [expr {$side in {south north}}]
  if {$span != {}} {
    if {$across} { lassign $span sx1 sx2 } else { lassign $span sy1 sy2 }
  }
  switch $side {
    south { set outside [list $sx1 $sy1 $sx2 $ry1] }
    north { set outside [list $sx1 $ry2 $sx2 $sy2] }
    west  { set outside [list $sx1 $sy1 $rx1 $sy2] }
    east  { set outside [list $rx2 $sy1 $sx2 $sy2] }
  }
  lassign $outside ox1 oy1 ox2 oy2
  set fingers {}
  if {$across} {
    foreach piece [feed_fingers $sx1 $sx2 $layer] {
      lappend fingers [list [lindex $piece 0] $oy1 [lindex $piece 1] $oy2]
    }
  } else {
    foreach piece [feed_fingers $sy1 $sy2 $layer] {
      lappend fingers [list $ox1 [lindex $piece 0] $ox2 [lindex $piece 1]]
    }
  }
  set bar [list [expr {max($sx1, $rx1)}] [expr {max($sy1, $ry1)}] [expr {min($sx2, $rx2)}] [expr {min($sy2, $ry2)}]]
  return [list $fingers $bar]
}

# Spans across a feed, along the pad's edge, that keep a clearance from
# every VDD shape on the given layer
proc top_feed_spans {layer side strap clearance} {
  lassign $strap sx1 sy1 sx2 sy2
  set across [expr {$side in {south north}}]
  set blocked {}
  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} { set via [$box getBlockVia] }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      if {$layer ni $layers} continue
      if {[$box xMax] + $clearance <= $sx1 || [$box xMin] - $clearance >= $sx2 ||
          [$box yMax] + $clearance <= $sy1 || [$box yMin] - $clearance >= $sy2} continue
      if {$across} {
        lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      } else {
        lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
  set from [expr {$across ? $sx1 : $sy1}]
  set end [expr {$across ? $sx2 : $sy2}]
  set spans {}
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $end $end]]] {
    lassign $span low high
    set low [expr {min($low, $end)}]
    if {$low - $from >= 4000} {
      lappend spans [list $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  return $spans
}

# Ring boxes by net and side
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] != "RING" || [$box isVia]} continue
      set side [die_side $box]
      set long [expr {$side in {south north} ? [$box getDX] > [$box getDY] : [$box getDY] > [$box getDX]}]
      if {$long} {
        lappend ring($net,$side) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Feed the core ring from the 6 VDD and 6 VSS pads only. VDD comes off each
# VDD pad's TopMetal2 port and VSS off the Metal5 bus nearest the core, so
# neither strap crosses the other net on its own layer. VDD is the outer ring.
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set tm2 [[[ord::get_db] getTech] findLayer TopMetal2]
set m5 [[[ord::get_db] getTech] findLayer Metal5]
set top_feeds 0
set feed_fingers_drawn 0
foreach {net feed_master layer depth lateral_low lateral_high} {
  VDD sg13g2_IOPadVdd TopMetal2 38500 7500 72500
  VSS sg13g2_IOPadVss Metal5 20000 5000 75000
} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set layer_object [[[ord::get_db] getTech] findLayer $layer]
  set cuts 0
  set pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $feed_master} continue
    set pad [$inst getBBox]
    set side [die_side $pad]
    set centre [expr {$side in {south north} ? ([$pad xMin] + [$pad xMax]) / 2 : ([$pad yMin] + [$pad yMax]) / 2}]
    foreach box $ring($net,$side) {
      lassign $box rx1 ry1 rx2 ry2
      if {$side in {south north} ? $rx1 < $centre && $rx2 > $centre : $ry1 < $centre && $ry2 > $centre} break
    }
    switch $side {
      south { set strap [list [expr {[$pad xMin] + $lateral_low}] [expr {[$pad yMax] - $depth}] [expr {[$pad xMin] + $lateral_high}] $ry2] }
      north { set strap [list [expr {[$pad xMin] + $lateral_low}] $ry1 [expr {[$pad xMin] + $lateral_high}] [expr {[$pad yMin] + $depth}]] }
      west  { set strap [list [expr {[$pad xMax] - $depth}] [expr {[$pad yMin] + $lateral_low}] $rx2 [expr {[$pad yMin] + $lateral_high}]] }
      east  { set strap [list $rx1 [expr {[$pad yMin] + $lateral_low}] [expr {[$pad xMin] + $depth}] [expr {[$pad yMin] + $lateral_high}]] }
    }

    # Narrow a side strap away from a grid stripe of its own net that ends
    # closer than the layer's spacing, or the gap between them breaks the rule
    lassign $strap sx1 sy1 sx2 sy2
    if {$side in {west east} && $layer == "TopMetal2"} {
      foreach other [[$block findNet $net] getSWires] {
        foreach box [$other getWires] {
          if {[$box isVia] || [$box getTechLayer] != $layer_object} continue
          if {[$box xMax] <= $sx1 || [$box xMin] >= $sx2} continue
          if {[$box yMax] < $sy1 && $sy1 - [$box yMax] < 2000} { set sy1 [expr {[$box yMax] + 2000}] }
          if {[$box yMin] > $sy2 && [$box yMin] - $sy2 < 2000} { set sy2 [expr {[$box yMin] - 2000}] }
        }
      }
      set strap [list $sx1 $sy1 $sx2 $sy2]
    }

    # Clear the grid's own via stacks from under a side strap, where they
    # would short the other net's strap or collide with the landing's vias.
    # A stack goes whole, with its Metal5 fill, by its centre, or parts of it
    # would be left hanging.
    lassign $strap sx1 sy1 sx2 sy2
    foreach other_net [expr {$side in {west east} ? {VDD VSS} : {}}] {
      foreach other [[$block findNet $other_net] getSWires] {
        foreach box [$other getWires] {
          if {[$box isVia]} {
            lassign [$box getViaXY] vx vy
          } elseif {[$box getWireShapeType] == "DRCFILL"} {
            set vx [expr {([$box xMin] + [$box xMax]) / 2}]
            set vy [expr {([$box yMin] + [$box yMax]) / 2}]
          } else {
            continue
          }
          if {$vx > $sx1 - 1000 && $vx < $sx2 + 1000 && $vy > $sy1 - 1000 && $vy < $sy2 + 1000} {
            odb::dbSBox_destroy $box
          }
        }
      }
    }
    # Draw a TopMetal2 strap that joins a ring on its own layer as fingers
    # narrower than the wide-metal width. One wide strap, merged with the
    # outer ring, stands 2 um from the inner ring over its whole width, where
    # wide TopMetal2 needs 5 um. Every other strap is drawn as fingers no
    # wider than the slit rule allows up to the ring, and a bar over it.
    lassign $strap sx1 sy1 sx2 sy2
    if {$layer == "TopMetal2" && $side in {south north}} {
      set finger 4000
      set gap 2000
      set count [expr {($sx2 - $sx1 + $gap) / ($finger + $gap)}]
      set x [expr {$sx1 + ($sx2 - $sx1 - $count * $finger - ($count - 1) * $gap) / 2}]
      for {set index 0} {$index < $count} {incr index} {
        odb::dbSBox_create $swire $layer_object $x $sy1 [expr {$x + $finger}] $sy2 STRIPE
        incr x [expr {$finger + $gap}]
      }
    } else {
      lassign [feed_shapes $side $strap [list $rx1 $ry1 $rx2 $ry2] $layer] fingers landing
      foreach finger $fingers {
        odb::dbSBox_create $swire $layer_object {*}$finger STRIPE
        incr feed_fingers_drawn
      }
      odb::dbSBox_create $swire $layer_object {*}$landing STRIPE
    }
    set landing [list [expr {max($sx1, $rx1)}] [expr {max($sy1, $ry1)}] [expr {min($sx2, $rx2)}] [expr {min($sy2, $ry2)}]]

    # Via down to the ring where it lies on another layer
    if {$layer == "TopMetal2" && $side in {west east}} {
      incr cuts [place_via_array $swire TopVia2 $landing]
    } elseif {$layer == "Metal5" && $side in {west east}} {
      incr cuts [place_via_array $swire TopVia1 $landing]
    } elseif {$layer == "Metal5"} {
      # Stack through TopMetal1 between the core straps of either net that cross
      # this ring, since a VSS strap closer than the spacing breaks the rule too
      lassign $landing lx1 ly1 lx2 ly2
      set blocked {}
      foreach other [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
        foreach box [$other getWires] {
          if {[$box isVia] || [$box getTechLayer] != $tm1} continue
          if {[$box xMax] + 3000 > $lx1 && [$box xMin] - 3000 < $lx2 && [$box yMax] > $ly1 && [$box yMin] < $ly2} {
            lappend blocked [list [expr {[$box xMin] - 3000}] [expr {[$box xMax] + 3000}]]
          }
        }
      }
      set from $lx1
      foreach span [concat [lsort -integer -index 0 $blocked] [list [list $lx2 $lx2]]] {
        lassign $span low high
        if {$low - $from >= 4000} {
          set piece [list $from $ly1 $low $ly2]
          incr cuts [place_via_array $swire TopVia1 $piece]
          incr cuts [place_via_array $swire TopVia2 $piece]
        }
        set from [expr {max($from, $high)}]
      }
    }

    # Feed VSS on a top metal as well, so that its pads reach the ring as
    # VDD's do. South and north, TopMetal1 leaves the pad's own TopMetal1
    # bus and passes under the VDD ring. West and east, TopMetal2 passes over
    # the VDD ring and joins the bus and the ring by TopVia2.
    if {$net == "VSS" && $::env(PDN_VSS_TOP_FEED)} {
      set top [expr {$side in {south north} ? $tm1 : $tm2}]
      set spans [top_feed_spans $top $side $strap 2500]
      foreach span $spans {
        lassign [feed_shapes $side $strap [list $rx1 $ry1 $rx2 $ry2] [$top getName] $span] fingers bar
        foreach finger $fingers {
          odb::dbSBox_create $swire $top {*}$finger STRIPE
          incr top_feeds
          if {$side in {west east}} {
            lassign $finger fx1 fy1 fx2 fy2
            if {$side == "west"} {
              set bus [list [expr {[$pad xMax] - 20000}] $fy1 [expr {[$pad xMax] - 2000}] $fy2]
            } else {
              set bus [list [expr {[$pad xMin] + 2000}] $fy1 [expr {[$pad xMin] + 20000}] $fy2]
            }
            incr cuts [place_via_array $swire TopVia2 $bus]
          }
        }
        odb::dbSBox_create $swire $top {*}$bar STRIPE
        if {$side in {west east}} {
          incr cuts [place_via_array $swire TopVia2 $bar]
        }
      }
    }
    incr pads
  }
  puts "pdn: $net ring fed from $pads pads, $cuts via cuts"
}
puts "pdn: $feed_fingers_drawn feed fingers on the pad straps, $top_feeds VSS feed fingers on the top metals"

# Fail on any supply pin left off its net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      puts "pdn: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are on no net"
}

# Fail on any part of the core grid that does not reach the pads
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/pdn_$net.rpt
}

