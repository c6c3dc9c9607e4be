# Clock tree of nzega_meu

source flow/settings.tcl

open_step 5_place
estimate_parasitics -placement

# Build the trees from the southwest pin to balanced leaves
# IHP's fan-out limit of 8 binds the leaves; the upper levels get the router's
# non-default rule of double spacing. CLOCK_TOP=designed lays the core clock's
# trunk by script and leaves the builder the leaves below it.
if {[env_or CLOCK_TOP builder] eq "designed"} {
    source flow/clock_top.tcl
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
        -sink_clustering_size 8 -sink_clustering_max_diameter 100 -apply_ndr half {*}[env_or CTS_ARGS ""]
}

# Time against the built tree, with the port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the two-port macros' read registers after their macros
# A read leaves about 0.4 ns for wire and skew and has no logic to repair. The
# macros and their read registers part near the root of the tree, so the 5%
# derates of sign-off cost the read about 0.28 ns, and routing moved them up to
# 0.2 ns further apart than this estimate shows. Buffers therefore go ahead of
# the read registers' clock pins until they are clocked 0.2 ns after their
# macro, one leaf net at a time and at most three deep.
proc pin_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}
set read_buffers 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"] {
    set wrapper [string map {[ \\[ ] \\]} [file rootname [get_full_name $macro]]]
    set macro_arrival [pin_arrival [get_pins -of_objects $macro -filter "name == A_CLK"]]
    set read_pins [get_pins -of_objects [get_cells -quiet $wrapper.rd_data*] -filter "name == CLK"]
    set leaves {}
    foreach pin $read_pins {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {leaf pins} $leaves {
        for {set depth 0} {$depth < 3} {incr depth} {
            set lead [expr {$macro_arrival - [pin_arrival $pins]}]
            if {$lead <= -0.2} break
            insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $pins \
                -buffer_name read_clock -net_name read_clock -load_pins_on_diff_nets
            incr read_buffers
            estimate_parasitics -placement
        }
    }
}
puts "read clock buffers: $read_buffers"
detailed_placement

# Repair setup, then hold at the fast corner
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -corner slow > $layout/reports/6_cts_skew.txt
report_clock_skew -corner fast >> $layout/reports/6_cts_skew.txt
report_clock_latency -corner slow > $layout/reports/6_cts_latency.txt
report_step 6_cts
save_step 6_cts
