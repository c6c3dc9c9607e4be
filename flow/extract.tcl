# Extraction of the final layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set layout $::env(LAYOUT_DIR)
set step [expr {[info exists ::env(EXTRACT_STEP)] ? $::env(EXTRACT_STEP) : "8_final"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}
read_def $layout/$step.def

# Extract nominal parasitics with the kit's rules
# This is the extractor that sign-off runs, so the flow's last timing reads as
# sign-off's does. The corners' capacitance scales are applied when it is read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/$step.spef
puts "wrote $layout/$step.spef"
