# Repair of the routed design

# Repair slew, load, setup and hold on extracted wires, and route each round's changes
# The stage sets the rules file, the limit margins and the slack margins.
repair_routed_timing -extract_args [list -ext_model_file $repair_rules] \
    -design_args [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin] \
    -route_args [list -output_drc $layout/reports/7_repair_drc.rpt] \
    -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin
