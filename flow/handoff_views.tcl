# Hand-off netlists, abstract and extraction

set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

read_db $::env(HANDOFF_FROM)/6_final.odb
puts "handoff: read $::env(HANDOFF_FROM)/6_final.odb"

# Write the netlist with and without supply pins
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v
puts "handoff: wrote $design.v and ${design}_pg.v"

# Write the abstract. The layout puts each port on Metal5 over its bond pad,
# so the LEF pins lie on the pads.
write_abstract_lef $out/$design.lef
puts "handoff: wrote $design.lef"

# Extract once at nominal wire values; each corner scales this file
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/nominal.spef
puts "handoff: wrote the nominal extraction"
