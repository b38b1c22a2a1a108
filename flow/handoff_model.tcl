# Timing model and parasitics of one corner

set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# Libraries and wire capacitance of each corner. The kit's extraction rules
# hold one nominal model, so the slow and fast corners take its capacitance
# times 1.12 and 0.88, the corner wire values that sign-off times with.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set typical_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) ; set capacitance 1.12 }
  typ  { set libs $typical_libs ; set capacitance 1 }
  fast { set libs $::env(FAST_LIB_FILES) ; set capacitance 0.88 }
  default { error "handoff: no corner $corner" }
}

# Load this corner alone, because with several loaded the fast model takes
# the slow clock-to-output times
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_FROM)/6_final.odb

# Copy the nominal extraction with this corner's capacitance unit
set spef $out/${design}_$corner.spef
set source [open $work/nominal.spef]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT 1 PF$} $line]} {
    puts $target "*C_UNIT $capacitance PF"
    set scaled 1
    break
  }
  puts $target $line
}
fcopy $source $target
close $source
close $target
if {!$scaled} {
  error "handoff: the nominal extraction has no *C_UNIT 1 PF line to scale"
}
puts "handoff: wrote [file tail $spef], capacitance times $capacitance"

# Time the func mode on this corner's parasitics
read_spef $spef
read_sdc $work/model_func.sdc
puts [format "handoff: %s corner, func setup WNS %.3f ns, hold WNS %.3f ns" \
  $corner [worst_slack -max] [worst_slack -min]]

# Write the model
set lib $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib
puts "handoff: wrote [file tail $lib]"
