# Synthesis of mlat_chip

lassign $argv out_dir file_list top effort like
if {$top eq ""} {
  set top mlat_chip
}
if {$effort eq ""} {
  set effort medium
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# Read the slow corner, pads next and macros last. The pads come from a copy
# in which the analog pad has no arcs and no inout pins: the kit's dummy
# 1000 ns arc from the pad to itself stops mapping, and an inout pin driven
# from the port leaves the equivalence check without guides.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $out_dir/kit/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Estimate wires from the technology, not from a wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Bar pads, clock gates, the bus holder and scan flops from mapping, as the
# layout platform does. Pads would otherwise serve as buffers, and scan flops
# come only from the layout's scan swap.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# Keep every register under its own name and polarity, for the checks that
# pair registers with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Read the sources
set sources {}
set includes {}
set list_dir [file dirname $file_list]
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
  regsub {//.*|#.*} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.*)$} $word -> folder]} {
      lappend includes {*}[split [string trimright $folder +] +]
    } elseif {[file exists $word]} {
      lappend sources $word
    } else {
      lappend sources [file join $list_dir $word]
    }
  }
}
close $list_channel
puts "synth: [llength $sources] source files, top $top"
set include_options {}
foreach folder $includes {
  lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options $sources
link_design $top

# Keep every pad, clock gate and test clock mux that the RTL instantiates,
# also where nothing reads it yet (scan_in before the chains are stitched)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad* || ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2"]

# Constrain for the functional mode
set ::env(MLAT_MODE) func
read_sdc -read_dir /opt/signoff constraints/mlat_chip.sdc

# Build for speed. The balanced goal saved 2% of the cells but left 28-bit
# ripple chains in the time base and the preamble stamps 1.5 ns short.
#
# A patched copy names the base's choices as its fifth argument and is built
# like the base (synthesize -like): the same kind of build and the same
# operators wherever the text is the same, so that the patched netlist can be
# proved against the base's layout with its metal change. Built on its own,
# the patch of the queue-overflow ECO drew another kind of build (goal speed
# at a period of its own, where the base's goal balanced stood), and 96
# registers of the front end stayed undecided against the ECO's layout.
set like_options {}
if {$like ne ""} {
  set like_options [list -like $like]
}
synthesize -effort $effort -goal speed -stages $out_dir/stages {*}$like_options
write_netlist $out_dir/$top.v
report_choices > $out_dir/choices.txt
puts "synth: wrote $out_dir/$top.v"

# Report
report_cell_usage -flat
report_design_area
report_estimate -path_count 2
report_checks -path_count 5 -group_path_count 3

# Record slack for the summary
set timing [open $out_dir/timing.txt w]
puts $timing "setup_wns_ns [worst_slack -max]"
puts $timing "setup_tns_ns [total_negative_slack -max]"
close $timing
puts "synth: setup WNS [worst_slack -max] ns, TNS [total_negative_slack -max] ns"
