# Timing of the final layout

source flow/settings.tcl
source flow/corners.tcl

open_step 8_final 1

# Time setup at the slow corner and hold at the fast one, with their capacitance
read_corner_spef $layout/8_final.spef $layout
report_step 8_final
