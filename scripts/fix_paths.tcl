# Changed paths of a fixed revision

source flow/settings.tcl
source flow/corners.tcl

set corner $::env(PATHS_CORNER)
set sdc $::env(PATHS_SDC)

puts "timing the changed paths of $layout at the $corner corner"
read_corner_libraries $corner
read_db $layout/8_final.odb
read_spef $layout/8_final_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Time setup at the slow corner and hold at the fast one
set delay [expr {$corner eq "slow" ? "max" : "min"}]

# Report the worst path into each ECO point
set points [dict create \
    velocity [get_pins {g_eng[0].u_eng.v1_q[*]$_DFF_P_/D}] \
    phase [get_pins {g_eng[0].u_eng.phase_ok_q$_DFF_P_/D}] \
    id [get_ports {hrdata[0] hrdata[1]}]]
dict for {change pins} $points {
    if {![llength $pins]} {
        error "no pin of the $change point in $layout"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
        error "no timed path into the $change point in $layout"
    }
    puts [format "changed path %s %s slack %.3f ns to %s" $change $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    report_checks -to $pins -path_delay $delay -digits 3
}
