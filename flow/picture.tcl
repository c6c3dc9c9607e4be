# Picture of a placed layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set layout $::env(LAYOUT_DIR)
set step [expr {[info exists ::env(PICTURE_STEP)] ? $::env(PICTURE_STEP) : "5_place"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}
read_def $layout/$step.def

# Draw the cells, macros and pins
save_image -resolution 2.0 $layout/$step.png
puts "wrote $layout/$step.png"
