# Stream input paths of one revision

source flow/settings.tcl
source flow/corners.tcl

set corner $::env(TRACE_CORNER)
set spef $::env(TRACE_SPEF)
set sdc $::env(TRACE_SDC)

puts "tracing the stream inputs of $layout at the $corner corner"
read_corner_libraries $corner
read_db $layout/8_final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Time setup at the slow corner and hold at the fast one
set delay [expr {$corner eq "slow" ? "max" : "min"}]

# Report the worst paths from the sample inputs, one for each endpoint
set inputs [get_ports {smp_valid smp_data* smp_first_gate smp_last_gate smp_last_pulse}]
report_checks -from $inputs -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3

# Report the path into the registered smp_ready
report_checks -from $inputs -to [get_pins u_sample.smp_ready*/D] -path_delay $delay \
    -format full_clock_expanded -digits 3

# Report the paths from mom_ready
report_checks -from [get_ports mom_ready] -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -digits 3

# One line with the worst slack from mom_ready, for the tables that the
# timing facts leave without a figure (they keep one path per endpoint)
set paths [find_timing_paths -from [get_ports mom_ready] -path_delay $delay -group_path_count 1]
if {[llength $paths] == 0} {
    error "no path from mom_ready at the $corner corner"
}
puts [format "trace_slack mom_ready %s %.3f" $delay [get_property [lindex $paths 0] slack]]
