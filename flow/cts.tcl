# Clock tree of nzega_meu

source flow/settings.tcl

# Build the tree against the constraints of CTS_SDC where one is given
# The tree builder spends skew on timing, and in release 2.0 the scan pins'
# shift budgets drew it into a tree of 0.46 ns of skew, against 0.18 ns
# without them. The full constraints are read once the tree stands.
set ::env(STEP_SDC) [env_or CTS_SDC $::env(SDC_FLOW)]
open_step 5_place
unset ::env(STEP_SDC)
estimate_parasitics -placement

# Build the trees from the southwest pin to balanced leaves
# IHP's fan-out limit of 8 binds the leaves; the upper levels get the router's
# non-default rule of double spacing. CLOCK_TOP=trunk then lays the builder's
# chain from the pin to the tree's first branch straight (flow/clock_trunk.tcl).
# CLOCK_TOP=designed lays the core clock's trunk by script and leaves the
# builder the leaves below it.
if {[env_or CLOCK_TOP builder] eq "designed"} {
    source flow/clock_top.tcl
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
        -sink_clustering_size 8 -sink_clustering_max_diameter 100 -apply_ndr half {*}[env_or CTS_ARGS ""]
    if {[env_or CLOCK_TOP builder] eq "trunk"} {
        source flow/clock_trunk.tcl
    }
}

# Time against the built tree, with the port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the read ports of the two-port macros early
if {[env_or MACRO_READ_LEAD ""] ne ""} {
    source flow/macro_clocks.tcl
}

# Repair setup, then hold at the fast corner
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_args
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_args
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -corner slow > $layout/reports/6_cts_skew.txt
report_clock_skew -corner fast >> $layout/reports/6_cts_skew.txt
report_clock_latency -corner slow > $layout/reports/6_cts_latency.txt
report_step 6_cts
save_step 6_cts
