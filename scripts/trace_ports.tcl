# Sample input paths of one revision

source flow/settings.tcl
source flow/corners.tcl

set spef $::env(TRACE_SPEF)
set sdc $::env(TRACE_SDC)

puts "tracing the sample inputs of $layout at the slow corner"
read_corner_libraries slow
read_db $layout/8_final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report the worst paths from the sample inputs, one for each endpoint
set inputs [get_ports {smp_valid smp_data* smp_first_gate smp_last_gate smp_last_pulse}]
report_checks -from $inputs -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3

# Report the path into the registered smp_ready
report_checks -from $inputs -to [get_pins u_sample.smp_ready*/D] -path_delay max \
    -format full_clock_expanded -digits 3
