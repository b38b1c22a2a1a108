# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
set block [ord::get_db_block]

# Die from the core, or from the north pad row if that needs more
set pad_width 80.0
set pad_depth 180.0
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set ring_inner [expr {$ring_offset + $pad_depth}]
set margin [expr {$ring_inner + $::env(CORE_RING_SPACE)}]
set north_pad_count 27
set ring_side [expr {$north_pad_count * $pad_width + 2 * $ring_inner}]
set die_side [expr {max($ring_side, ceil($::env(CORE_SIDE) + 2 * $margin))}]

# Core centred in the ring, on the site grid, with room for the supply ring
set site_width 0.48
set row_height 3.78
set core_x [expr {ceil($margin / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]
set room_x [expr {$die_side - $margin - $core_x}]
set room_y [expr {$die_side - $margin - $core_y}]
set core_width [expr {floor(min($::env(CORE_SIDE), $room_x) / $site_width) * $site_width}]
set core_height [expr {floor(min($::env(CORE_SIDE), $room_y) / $row_height) * $row_height}]
set core_x [expr {$core_x + floor(($room_x - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {$core_y + floor(($room_y - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: die %.0f um, core %.2f x %.2f um at (%.2f, %.2f)" $die_side $core_width $core_height $core_x $core_y]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Convert core coordinates to die coordinates
proc die_x {x} { return [expr {$::core_x + $x}] }
proc die_y {y} { return [expr {$::core_y + $y}] }

# Find the SRAMs by master, then by the channel and bank numbers in their names
set sample_master RM_IHPSG13_1P_512x64_c2_bm_bist
set queue_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sample_srams {}
set queue_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $sample_master { lappend sample_srams [$inst getName] } \
    $queue_master { lappend queue_srams [$inst getName] }
}
if {[llength $sample_srams] != 8 || [llength $queue_srams] != 2} {
  error "expected 8 sample and 2 queue SRAMs, found [llength $sample_srams] and [llength $queue_srams]"
}
foreach name $sample_srams {
  set numbers [regexp -all -inline {\d+} $name]
  set key [lindex $numbers 0],[lindex $numbers end]
  if {[info exists sample_sram($key)]} {
    error "SRAMs $sample_sram($key) and $name both read as channel,bank $key"
  }
  set sample_sram($key) $name
}
set queue_srams [lsort -dictionary $queue_srams]

# Macro sizes
set strip_width [[[ord::get_db] findMaster $sample_master] getWidth]
set strip_width [expr {$strip_width / 1000.0}]
set strip_height [expr {[[[ord::get_db] findMaster $sample_master] getHeight] / 1000.0}]
set queue_width [expr {[[[ord::get_db] findMaster $queue_master] getWidth] / 1000.0}]
set queue_height [expr {[[[ord::get_db] findMaster $queue_master] getHeight] / 1000.0}]
set halo $::env(MACRO_PLACE_HALO)
set mouth 110.0
set pair_depth [expr {2 * $strip_height + $mouth}]
set arm_length [expr {2 * $pair_depth + 2 * $halo}]

# Pads of each side in order from its low end (west and east from the
# south, north and south from the west)
set ring_start $ring_inner
set ring_end [expr {$die_side - $ring_inner}]
set pad_order(IO_NORTH) {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  test_mode scan_en IOVDD spi_sclk spi_cs_n clk rst_n spi_mosi spi_miso irq IOVSS
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}
set pad_order(IO_WEST) {
  adc1_d[0] adc1_d[1] adc1_d[2] adc1_clk adc1_d[3] adc1_d[4]
  adc0_d[0] adc0_d[1] adc0_d[2] adc0_clk adc0_d[3] adc0_d[4]
  IOVSS VDD VSS IOVDD IOVDD VSS VDD IOVSS
}
set pad_order(IO_SOUTH) {
  IOVDD VDD VSS IOVSS VSS VDD IOVDD
  adc2_d[0] adc2_d[1] adc2_d[2] adc2_clk adc2_d[3] adc2_d[4]
  adc3_d[0] adc3_d[1] adc3_d[2] adc3_clk adc3_d[3] adc3_d[4]
}
set pad_order(IO_EAST) {
  IOVSS VDD VSS IOVDD pps VSS VDD IOVSS
  rec_data[0] rec_data[1] rec_data[2] rec_data[3] rec_clk rec_valid
  rec_data[4] rec_data[5] rec_data[6] rec_data[7]
  mon[0] mon[1] mon[2] mon[3]
}

# Low edge of a pad along its side, the pads spread evenly with equal gaps
# at both ends. Some of the kit's supply pads break its rules where they abut
# another pad, so every gap must take at least a 10 um filler.
proc pad_location {row index} {
  set count [llength $::pad_order($row)]
  set gap [expr {($::ring_end - $::ring_start - $count * $::pad_width) / ($count + 1)}]
  if {$gap < 10.0} {
    error "pads of $row do not fit with fillers between them"
  }
  return [expr {round($::ring_start + $gap * ($index + 1) + $::pad_width * $index)}]
}

# Centre of a group of pads, in core coordinates along the side
proc pads_centre {row pattern origin} {
  set sum 0.0
  set count 0
  foreach entry $::pad_order($row) {
    if {[string match $pattern $entry]} {
      set sum [expr {$sum + [pad_location $row [lsearch -exact $::pad_order($row) $entry]] + $::pad_width / 2}]
      incr count
    }
  }
  return [expr {$sum / $count - $origin}]
}

# West strips one halo in from the core edge. With the ring space outside
# it, that gap is the only way past the arm on its west side for the ADC pad
# wires and for the mouths' wires to logic above the arm, because the strips
# block Metal2 and Metal4.
set west_x $halo

# West arm centred on its ADC pads, channel 1 nearer the southwest corner
set west_start [expr {[pads_centre IO_WEST {adc[01]_*} $core_y] - $arm_length / 2}]
set west_start [expr {round(min(max($west_start, 0.0), $core_height - $arm_length))}]
set west_y(1) $west_start
set west_y(0) [expr {$west_start + $pair_depth + 2 * $halo}]

# South arm centred on its ADC pads, but right of the logic band that holds
# the channel logic of the west arm at the southwest corner
set corner_band $::env(CORNER_BAND)
set band_end [expr {$west_x + $strip_width + 2 * $halo + $corner_band}]
set south_start [expr {[pads_centre IO_SOUTH {adc[23]_*} $core_x] - $arm_length / 2}]
set south_start [expr {round(min(max($south_start, $band_end), $core_width - $arm_length))}]
if {$south_start < $band_end} {
  set south_start [expr {ceil($west_x + $strip_width + 2 * $halo)}]
  puts "floorplan: core too narrow for the corner band, channel logic goes to the far end of the south arm"
}
set south_x(2) $south_start
set south_x(3) [expr {$south_start + $pair_depth + 2 * $halo}]

# Record queue flush with the east edge, its mouth on the record pads and
# clear of the keep-out
set keepout $::env(KEEPOUT_SIZE)
set queue_depth [expr {2 * $queue_height + $mouth}]
set queue_y [expr {[pads_centre IO_EAST {rec_*} $core_y] - $queue_depth / 2}]
set queue_y [expr {round(min($queue_y, $core_height - $keepout - $queue_depth - 2 * $halo))}]
set queue_x [expr {$core_width - $queue_width}]
if {$queue_x < $south_start + $arm_length && $queue_y < $strip_width + 2 * $halo} {
  error "record queue at y $queue_y runs into the south arm"
}

# Macro table: instance, x and y in the core, orientation
set macro_table {}
foreach channel {0 1} {
  set y $west_y($channel)
  lappend macro_table $sample_sram($channel,0) $west_x $y MX
  lappend macro_table $sample_sram($channel,1) $west_x [expr {$y + $strip_height + $mouth}] R0
}
foreach channel {2 3} {
  set x $south_x($channel)
  lappend macro_table $sample_sram($channel,0) $x 0.0 R90
  lappend macro_table $sample_sram($channel,1) [expr {$x + $strip_height + $mouth}] 0.0 MXR90
}
lappend macro_table [lindex $queue_srams 0] $queue_x $queue_y MX
lappend macro_table [lindex $queue_srams 1] $queue_x [expr {$queue_y + $queue_height + $mouth}] R0

# Place the SRAMs
foreach {name x y orient} $macro_table {
  place_macro -macro_name $name -location [list [die_x $x] [die_y $y]] -orientation $orient -exact
  puts [format "floorplan: %-70s %8.2f %8.2f %s" $name $x $y $orient]
}

# Check the macros: inside the core, on the grid, apart by two halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
}
set clearance [expr {int(2 * $halo * 1000) - 1}]
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set gap_x [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
    set gap_y [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
    if {$gap_x < $clearance && $gap_y < $clearance} {
      error "macros [$a getName] and [$b getName] are closer than two halos"
    }
  }
}

# Supply connections for cells, SRAMs and pads
foreach {net pattern type} {
  VDD {^VDD$} -power
  VDD {^VDD!$} -power
  VDD {^VDDARRAY!$} -power
  VDD {^vdd$} -power
  VSS {^VSS$} -ground
  VSS {^VSS!$} -ground
  VSS {^vss$} -ground
  IOVDD {^iovdd$} -power
  IOVSS {^iovss$} -ground
} {
  add_global_connection -net $net -pin_pattern $pattern $type
}
global_connect

# Pad ring rows, with a corner site of their own, which the pad LEF lacks
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site pad_corner_site -offset $ring_offset

# Take supply pads by master, in name order
foreach {kind master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} {
  set supply_pads($kind) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend supply_pads($kind) [$inst getName]
    }
  }
  set supply_pads($kind) [lsort -dictionary $supply_pads($kind)]
}
# Take a supply pad whose name gives this side, else the first one left
proc next_pad {entry row} {
  if {![info exists ::supply_pads($entry)]} {
    return [[port_pad $entry] getName]
  }
  set pool $::supply_pads($entry)
  if {[llength $pool] == 0} {
    error "no $entry pad left"
  }
  set letter [string tolower [string index [string map {IO_ {}} $row] 0]]
  set index [lsearch -regexp $pool "_${letter}\\d+(\\.|$)"]
  if {$index < 0} {
    set index 0
  }
  set ::supply_pads($entry) [lreplace $pool $index $index]
  return [lindex $pool $index]
}

# Place the pads
set placed_pads {}
foreach row {IO_NORTH IO_WEST IO_SOUTH IO_EAST} {
  set index 0
  foreach entry $pad_order($row) {
    set name [next_pad $entry $row]
    place_pad -row $row -location [pad_location $row $index] $name
    lappend placed_pads $name
    incr index
  }
}
foreach kind [array names supply_pads] {
  if {[llength $supply_pads($kind)] > 0} {
    error "$kind pads left unplaced: $supply_pads($kind)"
  }
}

# Check that no pad is left out of the table
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [lsearch -exact $placed_pads [$inst getName]] < 0} {
    error "pad [$inst getName] has no place in the pad table"
  }
}

# Corners, fillers and bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] $placed_pads
remove_io_rows

# Put each port on its pad's pin, on Metal5, the highest signal layer
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] != "pad"} continue
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer == $metal5} {
        odb::dbBox_create $pin $metal5 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        break
      }
    }
    $pin setPlacementStatus FIRM
  }
}

# Keep-out at the northeast core corner
set keepout_box [list [die_x [expr {$core_width - $keepout}]] [die_y [expr {$core_height - $keepout}]] \
  [die_x $core_width] [die_y $core_height]]
create_blockage -region $keepout_box
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  create_obstruction -region $keepout_box -layer $layer
}

# Remove rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Shorten the rows that run into the keep-out, so no rail crosses it
set keepout_x [expr {round([lindex $keepout_box 0] * 1000)}]
set keepout_y [expr {round([lindex $keepout_box 1] * 1000)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
  set origin [$row getOrigin]
  set site [$row getSite]
  set sites [expr {($keepout_x - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Halos as hard placement blockages
foreach inst $macros {
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] / 1000.0 - $halo}] [expr {[$box yMin] / 1000.0 - $halo}] \
    [expr {[$box xMax] / 1000.0 + $halo}] [expr {[$box yMax] / 1000.0 + $halo}]]
  set region [list [expr {max([lindex $region 0], $core_x)}] [expr {max([lindex $region 1], $core_y)}] \
    [expr {min([lindex $region 2], $core_x + $core_width)}] [expr {min([lindex $region 3], $core_y + $core_height)}]]
  create_blockage -region $region
}

# Keep Metal1 wires 1 um off every macro. The SRAMs' Metal1 is wide at
# their edges and needs 0.22 um, more than the router keeps from their
# obstruction.
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
    [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]
}

# Thin the channels between and beside the strips
source $flow_dir/routing.tcl
foreach region [macro_channels] {
  create_blockage -region $region -max_density $::env(CHANNEL_DENSITY)
}

# Thin the core just past each end of a channel too, for one channel width,
# so that the wires leaving it have room to turn
foreach region [macro_channels] {
  lassign $region x1 y1 x2 y2
  if {$x2 - $x1 > $y2 - $y1} {
    set reach [expr {$y2 - $y1}]
    set ends [list [list [expr {$x1 - $reach}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + $reach}] $y2]]
  } else {
    set reach [expr {$x2 - $x1}]
    set ends [list [list $x1 [expr {$y1 - $reach}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + $reach}]]]
  }
  foreach end $ends {
    lassign $end ex1 ey1 ex2 ey2
    set ex1 [expr {max($ex1, $core_x)}]
    set ey1 [expr {max($ey1, $core_y)}]
    set ex2 [expr {min($ex2, $core_x + $core_width)}]
    set ey2 [expr {min($ey2, $core_y + $core_height)}]
    if {$ex2 > $ex1 && $ey2 > $ey1} {
      create_blockage -region [list $ex1 $ey1 $ex2 $ey2] -max_density $::env(CHANNEL_DENSITY)
    }
  }
}

# Swap every flop for its scan twin before the grid is built
swap_scan_flops
global_connect

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
puts "floorplan: done"
