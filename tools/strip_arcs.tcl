# Pad library copy for synthesis

lassign $argv cell_name in_file out_file

set input [open $in_file]
set output [open $out_file w]
set in_cell 0
set skip_depth 0
set depth 0
set dropped 0
set pin ""
while {[gets $input line] >= 0} {
  set opens [regexp -all {\{} $line]
  set closes [regexp -all {\}} $line]

  # Find the cell, its pins and its timing groups
  if {!$in_cell && [regexp "^\\s*cell\\s*\\(\\s*\"?$cell_name\"?\\s*\\)" $line]} {
    set in_cell 1
    set depth 0
  }
  if {$in_cell} {
    regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin
  }
  if {$in_cell && $skip_depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set skip_depth [expr {$depth + 1}]
    incr dropped
  }

  # Copy everything outside the dropped groups and functions. The pad pin
  # becomes an input, fed from the port, and other inout pins outputs.
  set before $depth
  set depth [expr {$depth + $opens - $closes}]
  if {$in_cell && [regexp {^\s*function\s*:} $line]} {
    incr dropped
  } elseif {$in_cell && [regexp {^(\s*direction\s*:\s*)inout} $line -> head]} {
    puts $output "$head[expr {$pin eq "pad" ? "input" : "output"}];"
  } elseif {$skip_depth == 0} {
    puts $output $line
  } elseif {$depth < $skip_depth} {
    set skip_depth 0
  }
  if {$in_cell && $before > 0 && $depth == 0} {
    set in_cell 0
  }
}
close $input
close $output
puts "strip_arcs: $cell_name has plain pins now, $dropped arcs and functions dropped"
