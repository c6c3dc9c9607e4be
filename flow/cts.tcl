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

# Clock the two-port macros one level up the tree
# A macro read is a wire to a register beside the macro, so only the clock can
# give it room, and the builder hangs each macro clock pin on a leaf buffer of
# its own. Each pin therefore moves to the net that feeds its leaf buffer, where
# that net has room under the fanout limit of 8, and a driver weaker than
# sg13g2_buf_8 is sized up to it. A leaf buffer left without a load is removed.
# The macro inputs, launched on the falling edge, have about 2 ns to spare.
# It changes base layers, so it is off for release 1.2's masks and waits for
# the next full mask set (MACRO_CLOCK_UP=1).
if {[env_or MACRO_CLOCK_UP 0]} {
    set block [ord::get_db_block]
    set strong_buffer [[ord::get_db] findMaster sg13g2_buf_8]
    set macros {}
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
            lappend macros $inst
        }
    }
    set moved_pins 0
    set removed_buffers 0
    foreach inst $macros {
        foreach pin_name {A_CLK B_CLK} {
            set pin [$inst findITerm $pin_name]
            set leaf [$pin getNet]
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffer [$driver getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
            set parent [[$buffer findITerm A] getNet]
            set parent_driver [$parent getFirstOutput]
            if {$parent_driver eq "NULL"} continue
            if {[llength [$parent getITerms]] - 1 >= 8} continue
            set parent_buffer [$parent_driver getInst]
            if {[regexp {^sg13g2_buf_([124])$} [[$parent_buffer getMaster] getName]]} {
                $parent_buffer swapMaster $strong_buffer
            }
            $pin disconnect
            $pin connect $parent
            incr moved_pins

            # Remove the leaf buffer once it drives nothing
            if {[llength [$leaf getITerms]] == 1} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $leaf
                incr removed_buffers
            }
        }
    }
    puts "macro clock pins moved up: $moved_pins of 44, leaf buffers removed: $removed_buffers"
    estimate_parasitics -placement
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
