# Repair of the routed design

source flow/settings.tcl

open_step 7_route 1

# Repair slew, load and timing on extracted wires, and route the changes
# Detailed routing lengthens some nets beyond their global routes, and sign-off
# reads the slow corner with 12% more wire capacitance, so the limits keep that
# much in hand.
define_process_corner -ext_model_index 0 X
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -design_args {-slew_margin 15 -cap_margin 15} \
    -route_args [list -output_drc $layout/reports/7_repair_drc.rpt] \
    -setup_margin 0.05 -hold_margin 0.02
check_antennas -report_file $layout/reports/7_repair_antennas.rpt

save_step 7_repair
