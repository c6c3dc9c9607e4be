# Repair of the routed design

source flow/settings.tcl
source flow/corners.tcl

open_step [env_or REPAIR_FROM 7_route] 1

# Extract with the slow corner's capacitance
# Sign-off times setup with 12% more wire capacitance than the nominal rules give.
# The repair extracts once for both corners, so hold at the fast corner is read
# with that capacitance too and keeps a wider margin.
set repair_rules [write_corner_rules slow $layout/rules_slow.rules]
define_process_corner -ext_model_index 0 X

# Keep margins on the limits and on slack
# The gated subtrees leave sign-off's hold 26 ps under this estimate and its
# setup 50 ps over it, so hold keeps 0.1 ns and setup 0.15 ns in hand.
set repair_slew_margin 15
set repair_cap_margin 15
set repair_setup_margin 0.15
set repair_hold_margin 0.13

# Repair and route the changes
source $::env(ROUTED_REPAIR_HOOK)
check_antennas -report_file $layout/reports/7_repair_antennas.rpt

save_step 7_repair
