# Unknown state after reset

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh unknown_state.tcl DUMP.vcd"
  exit 2
}
set input [open [lindex $argv 0] r]

# Name each variable by its scope
set scope {}
set in_values 0
set unknown {}
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    {$scope} {lappend scope [lindex $words 2]}
    {$upscope} {set scope [lrange $scope 0 end-1]}
    {$var} {
      lassign $words - kind width code name
      set kind_of($code) $kind
      lappend names_of($code) "[join [lrange $scope 2 end] .].$name"
    }
    {$dumpvars} {set in_values 1}
    {$end} {set in_values 0}
    default {
      if {!$in_values || $line eq ""} continue
      if {[string index $line 0] in {b r}} {
        lassign $words value code
      } else {
        set value [string index $line 0]
        set code [string range $line 1 end]
      }
      if {[regexp {[xXzZ]} $value] && $kind_of($code) ne "wire"} {
        foreach name $names_of($code) {
          lappend unknown $name
        }
      }
    }
  }
}
close $input

# List the variables left unknown, kit memory models aside
set listed 0
foreach name [lsort $unknown] {
  if {[string match *u_macro.* $name] || [string match *.u_mem.* $name]} continue
  puts "reset: still unknown: $name"
  incr listed
}
puts "reset: $listed variables still unknown after reset (information only)"
