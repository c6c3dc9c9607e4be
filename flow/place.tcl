# Repair and detailed placement of nzega_meu

source flow/settings.tcl

open_step 4_global_place
estimate_parasitics -placement

# Buffer the ports, and split the loads of tie cells
buffer_ports
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# Repair slew, load and fan-out, which gives scan_en and the resets their buffer trees
repair_design

# Legalize
detailed_placement

# Repair setup against ideal clocks, then the limits that its new buffers break
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_design

# Legalize again
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_step 5_place
save_step 5_place
