# Hand-off views

set build $::env(FLOW_BUILD)
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $views

# Read the routed design and one corner
# Each corner gets a session of its own: with several loaded, the fast view takes the slow clock-to-output.
array set suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_$suffix($corner).lib
read_liberty $sram_views/lib/${sram}_$sram_suffix($corner).lib
read_db $build/final.odb
puts "handoff: read $build/final.odb at the $corner corner"

# Read the parasitics that sign-off extracted at this corner
set spef $::env(HANDOFF_SPEF_DIR)/$suffix($corner).spef
if {![file exists $spef]} {
  error "handoff: $spef is missing; run make signoff first"
}
read_spef $spef
file copy -force $spef $views/ife_top_$corner.spef
puts "handoff: read and copied $spef"

# Read the constraints without the input drivers
# The timing model would otherwise count the driving cell into every input arc.
set constraints [open constraints/ife_func.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $constraints] ""]
close $constraints
set ::clock_tree_built 1
eval $text

# Write the timing model
write_timing_model -library_name ife_top_$corner $views/ife_top_$corner.lib
puts "handoff: wrote ife_top_$corner.lib"

# Write the corner-free views once
if {$corner eq "slow"} {
  write_abstract_lef $views/ife_top.lef
  write_verilog $views/ife_top.v
  file copy -force constraints/ife_func.sdc $views/ife_func.sdc
  file copy -force constraints/ife_shift.sdc $views/ife_shift.sdc
  puts "handoff: wrote ife_top.lef, ife_top.v and the constraints of both modes"
}
