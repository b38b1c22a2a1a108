# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
set block [ord::get_db_block]

# Die from the north pad row
set pad_width 80.0
set pad_depth 180.0
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set north_pad_count 27
set die_side [expr {$north_pad_count * $pad_width + 2 * ($pad_depth + $ring_offset)}]

# Core centred in the ring, on the site grid, with room for the supply ring
set site_width 0.48
set row_height 3.78
set ring_inner [expr {$ring_offset + $pad_depth}]
set margin [expr {$ring_inner + $::env(CORE_RING_SPACE)}]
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

# West arm: channel 1 at the corner, channel 0 above
set west_y(1) 0.0
set west_y(0) [expr {$pair_depth + 2 * $halo}]

# South arm starts past the logic band at the southwest corner
set corner_band 220.0
set south_x(2) [expr {$strip_width + 2 * $halo + $corner_band}]
if {$south_x(2) + $arm_length - 2 * $halo > $core_width} {
  set south_x(2) [expr {$strip_width + 2 * $halo}]
  puts "floorplan: core too narrow for the corner band, channel logic goes to the far end of the south arm"
}
set south_x(3) [expr {$south_x(2) + $pair_depth + 2 * $halo}]

# Record queue below the keep-out, flush with the east edge
set keepout $::env(KEEPOUT_SIZE)
set queue_y $::env(QUEUE_Y)
set queue_x [expr {$core_width - $queue_width}]
if {$queue_y + 2 * $queue_height + $mouth + $halo > $core_height - $keepout} {
  error "record queue at y $queue_y runs into the keep-out"
}

# Macro table: instance, x and y in the core, orientation
set macro_table {}
foreach channel {0 1} {
  set y $west_y($channel)
  lappend macro_table $sample_sram($channel,0) 0.0 $y MX
  lappend macro_table $sample_sram($channel,1) 0.0 [expr {$y + $strip_height + $mouth}] R0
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

# Channel mouths along their sides, in die coordinates
foreach channel {0 1} {
  set mouth_at($channel) [die_y [expr {$west_y($channel) + $strip_height + $mouth / 2}]]
}
foreach channel {2 3} {
  set mouth_at($channel) [die_x [expr {$south_x($channel) + $strip_height + $mouth / 2}]]
}
set mouth_at(queue) [die_y [expr {$queue_y + $queue_height + $mouth / 2}]]
set ring_start $ring_inner
set ring_end [expr {$die_side - $ring_inner}]

# Pad groups: side, centre along the side, pitch, pads in order from the low end.
# Supply pads keep a 10 um filler to their neighbours, because some of the
# kit's supply pads break its rules where they abut another pad.
set pad_groups [list \
  IO_NORTH [expr {$die_side / 2}] 80 {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    test_mode scan_en IOVDD spi_sclk spi_cs_n clk rst_n spi_mosi spi_miso irq IOVSS
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  } \
  IO_WEST $mouth_at(1) 80 {adc1_d[0] adc1_d[1] adc1_d[2] adc1_clk adc1_d[3] adc1_d[4]} \
  IO_WEST $mouth_at(0) 80 {adc0_d[0] adc0_d[1] adc0_d[2] adc0_clk adc0_d[3] adc0_d[4]} \
  IO_WEST 1560 90 {IOVSS VDD VSS IOVDD} \
  IO_WEST 2100 90 {IOVDD VSS VDD IOVSS} \
  IO_SOUTH 560 90 {IOVDD VDD VSS IOVSS} \
  IO_SOUTH 1080 90 {VSS VDD IOVDD} \
  IO_SOUTH $mouth_at(2) 80 {adc2_d[0] adc2_d[1] adc2_d[2] adc2_clk adc2_d[3] adc2_d[4]} \
  IO_SOUTH $mouth_at(3) 80 {adc3_d[0] adc3_d[1] adc3_d[2] adc3_clk adc3_d[3] adc3_d[4]} \
  IO_EAST 560 90 {IOVSS VDD VSS IOVDD} \
  IO_EAST 1060 90 {pps VSS VDD IOVSS} \
  IO_EAST $mouth_at(queue) 80 {
    rec_data[0] rec_data[1] rec_data[2] rec_data[3] rec_clk rec_valid
    rec_data[4] rec_data[5] rec_data[6] rec_data[7]
  } \
  IO_EAST [expr {$ring_end - 160}] 80 {mon[0] mon[1] mon[2] mon[3]} \
]

# Place the pads, each group clamped to its side and pushed past the group
# before it, 10 um apart
set placed_pads {}
set ordered {}
foreach {row centre pitch entries} $pad_groups {
  lappend ordered [list $row $centre $pitch $entries]
}
foreach group [lsort -real -index 1 $ordered] {
  lassign $group row centre pitch entries
  if {![info exists row_end($row)]} {
    set row_end($row) [expr {$ring_start - 10}]
  }
  set span [expr {[llength $entries] * $pitch - ($pitch - $pad_width)}]
  set start [expr {min(max($centre - $span / 2, $ring_start), $ring_end - $span)}]
  set start [expr {round(max($start, $row_end($row) + 10))}]
  if {$start + $span > $ring_end} {
    error "pads of $row do not fit: [join $entries]"
  }
  set row_end($row) [expr {$start + $span}]
  foreach entry $entries {
    set name [next_pad $entry $row]
    place_pad -row $row -location $start $name
    lappend placed_pads $name
    lappend pad_side($row) $entry
    set start [expr {$start + $pitch}]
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

# Thin the channels between and beside the strips
source $flow_dir/routing.tcl
foreach region [macro_channels] {
  create_blockage -region $region -max_density $::env(CHANNEL_DENSITY)
}

# Swap every flop for its scan twin before the grid is built
swap_scan_flops
global_connect

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
puts "floorplan: done"
