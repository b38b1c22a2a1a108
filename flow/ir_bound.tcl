# IR-drop bound at full resolver duty

set out $::env(IR_DIR)
foreach input [concat $::env(IR_DEF) $::env(IR_ACTIVITY) $::env(IR_CELLS) $::env(IR_LIBS)] {
  if {![file readable $input]} {
    puts "FAIL ir-bound: missing input $input"
    exit 1
  }
}

# Read the routed layout and the typical views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
puts "ir-bound: read $::env(IR_DEF)"

# Extract the wires and time with them
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/typical.spef
read_spef $out/typical.spef
puts "ir-bound: extracted $out/typical.spef"

# Read each net's workload density and duty, and for the nets of a unit
# at full duty its density and duty inside jobs. Densities are per ns.
set workload [dict create]
set resolver_jobs [dict create]
set buffer_jobs [dict create]
set table [open $::env(IR_ACTIVITY)]
while {[gets $table line] >= 0} {
  lassign [split $line \t] net density duty unit job_density job_duty
  dict set workload $net [list $density $duty]
  if {[string match buffer_* $unit]} {
    dict set buffer_jobs $net [list $job_density $job_duty]
  } elseif {$unit ne ""} {
    dict set resolver_jobs $net [list $job_density $job_duty]
  }
}
close $table
puts "ir-bound: [dict size $workload] nets with workload activity, [dict size $resolver_jobs] resolver and [dict size $buffer_jobs] sample buffer nets with activity inside jobs"

# Sort the instances into pads, the resolver, the sample buffers and the rest
set units [dict create]
set table [open $::env(IR_CELLS)]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name unit
  dict set units $name $unit
}
close $table
set pads {}
set core {}
set resolver {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)} $master]} {
    lappend pads $inst
    continue
  }
  set sta_inst [sta::find_instance [$inst getName]]
  lappend core $sta_inst
  if {![dict exists $units $name]} {
    continue
  } elseif {[string match buffer_* [dict get $units $name]]} {
    lappend buffers $sta_inst
  } else {
    lappend resolver $sta_inst
  }
}
if {[llength $resolver] + [llength $buffers] != [dict size $units]} {
  puts "FAIL ir-bound: [dict size $units] cells listed in units, [expr {[llength $resolver] + [llength $buffers]}] found in the layout"
  exit 1
}

# Annotate every pin with the activity of its net
proc annotate {activity} {
  set done 0
  set left 0
  foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $net]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr done
    } else {
      incr left
    }
  }
  return [list $done $left]
}

proc total_power {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return $sum
}

# Power at the workload's activity
lassign [annotate $workload] done left
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $workload $name] && [get_property $port direction] eq "input"} {
    lassign [dict get $workload $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
puts "ir-bound: workload activity on $done pins, none on $left"
set summary [open $out/power.part w]
puts $summary "pins_annotated $done"
puts $summary "pins_left $left"
puts $summary "workload_core_w [total_power $core]"
puts $summary "workload_resolver_w [total_power $resolver]"
puts $summary "workload_buffer_w [total_power $buffers]"

# Power with the resolver at full duty, then with the reads it makes
lassign [annotate $resolver_jobs] done left
puts "ir-bound: resolver activity inside jobs on $done pins"
puts $summary "resolver_core_w [total_power $core]"
puts $summary "resolver_resolver_w [total_power $resolver]"
puts $summary "resolver_buffer_w [total_power $buffers]"
lassign [annotate $buffer_jobs] done left
puts "ir-bound: sample buffer activity inside jobs on $done pins"
set full_core [total_power $core]
puts $summary "full_core_w $full_core"
puts $summary "full_resolver_w [total_power $resolver]"
puts $summary "full_buffer_w [total_power $buffers]"
close $summary
puts "ir-bound: core power [format %.2f [expr {$full_core * 1000}]] mW at full resolver duty"

# Leave the pads' own current out
foreach inst $pads {
  set_pdnsim_inst_power -inst [$inst getName] -power 0
}

# Feed each net at its block pins that lie on a pad. A list of pads, if
# given, keeps only the pins on those pads.
set keep {}
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
  set list [open $::env(IR_SOURCES)]
  foreach line [split [read $list] \n] {
    if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
      lappend keep [string trim $line]
    }
  }
  close $list
  puts "ir-bound: sources limited to [join $keep {, }]"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set fed 0
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      set box [lindex [$pin getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set pad ""
      foreach inst $pads {
        set bounds [$inst getBBox]
        if {[regexp {^(sg13g2_IOPad|bondpad)} [[$inst getMaster] getName]]
            && $x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] && $y < [$bounds yMax]} {
          regsub {^IO_BOND_} [$inst getName] {} pad
          break
        }
      }
      set wanted [expr {$keep eq ""}]
      foreach name $keep {
        if {[string match $name* $pad]} {
          set wanted 1
        }
      }
      if {$pad eq "" || !$wanted} {
        odb::dbBPin_destroy $pin
        continue
      }
      puts "ir-bound: $net_name fed on [[$box getTechLayer] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, pad $pad"
      incr fed
    }
  }
  if {$fed == 0} {
    puts "FAIL ir-bound: no source left on $net_name"
    exit 1
  }
}

# Build the grid again from the PDN_* settings, to try a grid design on the
# routed placement before the layout is rebuilt with it
if {[info exists ::env(IR_REGRID)] && $::env(IR_REGRID) eq "1"} {
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  set reports $out
  source [file dirname [file normalize [info script]]]/pdn_grid.tcl
  puts "ir-bound: grid built again with ring $::env(PDN_RING_WIDTH) um, TopMetal1 straps $::env(PDN_TM1_STRAPS), TopMetal2 straps $::env(PDN_TM2_STRAPS), stacks of $::env(PDN_STACK_COLUMNS) columns"
}

# Scale the resistance of named layers, to try a wider grid before it is
# built. The solver takes each layer's resistance from the technology.
if {[info exists ::env(IR_LAYER_SCALE)]} {
  foreach {name factor} $::env(IR_LAYER_SCALE) {
    set layer [[ord::get_db_tech] findLayer $name]
    $layer setResistance [expr {[$layer getResistance] * $factor}]
    puts "ir-bound: $name at [$layer getResistance] ohm per square, $factor times its own"
  }
}

# Solve each net
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv \
    -enable_em -em_outfile $out/$net_name.em.csv
}

# Write the grid's shapes on Metal5 and above, so that the currents of the
# solve can be turned into current densities
set core [$block getCoreArea]
set table [open $out/grid_shapes.tsv w]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} { set via [$box getBlockVia] }
        if {[[$via getTopLayer] getName] ni {TopMetal1 TopMetal2}} continue
        set cuts 0
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getType] == "CUT"} { incr cuts }
        }
        set layer [[$via getTopLayer] getName]
        set kind via
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {Metal5 TopMetal1 TopMetal2}} continue
        set cuts 0
        if {[$box getWireShapeType] == "RING"} {
          set kind ring
        } elseif {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] ||
                  [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
          set kind feed
        } else {
          set kind strap
        }
      }
      puts $table [join [list $net_name $kind $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts] \t]
    }
  }
}
close $table
file rename -force $out/power.part $out/power.txt
puts "ir-bound: solved VDD and VSS"
