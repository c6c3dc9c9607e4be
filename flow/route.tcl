# Routing of nzega_meu

source flow/settings.tcl

open_step 6_cts 1

# Route globally, with 30% of each lower layer held back for the detailed router
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route -congestion_report_file $layout/reports/7_congestion.rpt
estimate_parasitics -global_routing
report_step 7_global_route

# Repair timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin {*}$repair_timing_args
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_args
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_step 7_route

# Cure antenna violations before the wires are laid
repair_antennas -ratio_margin 30

detailed_route -output_drc $layout/reports/7_route_drc.rpt
check_antennas -report_file $layout/reports/7_antennas.rpt

save_step 7_route
