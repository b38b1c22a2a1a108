# Cell count summary

lassign $argv counts_file timing_file

# Classify each cell of the count
foreach group {total macro pad flop buffer tie logic} {
  set count($group) 0
  set area($group) 0.0
}
set channel [open $counts_file]
foreach line [split [read $channel] \n] {
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} {
    continue
  }
  lassign $line number cell_area name
  if {$name eq "cells"} {
    continue
  }
  switch -glob -- $name {
    RM_IHPSG13_*      { set group macro }
    sg13g2_IOPad*     { set group pad }
    sg13g2_*df*       { set group flop }
    sg13g2_dlh*       { set group flop }
    sg13g2_dll*       { set group flop }
    sg13g2_buf_*      { set group buffer }
    sg13g2_dlygate*   { set group buffer }
    sg13g2_tie*       { set group tie }
    default           { set group logic }
  }
  incr count($group) $number
  set area($group) [expr {$area($group) + $cell_area}]
  incr count(total) $number
  set area(total) [expr {$area(total) + $cell_area}]
}
close $channel

# Print the table
set standard_count [expr {$count(total) - $count(macro) - $count(pad)}]
set standard_area [expr {$area(total) - $area(macro) - $area(pad)}]
set plain_count [expr {$count(total) - $count(buffer) - $count(tie)}]
set plain_area [expr {$area(total) - $area(buffer) - $area(tie)}]
puts [format "%-36s %8s %14s" "" cells "area (um2)"]
puts [format "%-36s %8d %14.1f" "all" $count(total) $area(total)]
puts [format "%-36s %8d %14.1f" "without buffers and ties" $plain_count $plain_area]
puts [format "%-36s %8d %14.1f" "standard cells" $standard_count $standard_area]
puts [format "%-36s %8d %14.1f" "standard cells, no buffers or ties" [expr {$standard_count - $count(buffer) - $count(tie)}] [expr {$standard_area - $area(buffer) - $area(tie)}]]
foreach group {flop buffer tie logic macro pad} {
  puts [format "%-36s %8d %14.1f" "  $group" $count($group) $area($group)]
}

# Append the slack
if {[file exists $timing_file]} {
  set channel [open $timing_file]
  puts [string trim [read $channel]]
  close $channel
}
