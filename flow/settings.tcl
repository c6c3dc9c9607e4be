# Layout settings

set design $::env(DESIGN_TOP)
set layout $::env(LAYOUT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros $::env(MACROS)

set_thread_count $::env(THREADS)

# Take a setting from the environment where it is given
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Layers
set signal_layers Metal2-TopMetal1
set clock_layers Metal4-TopMetal1
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Cells
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set scan_cells {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Margins
# Hold into the SRAMs needs 0.1 ns in hand. Repair on global routes keeps 0.15 ns
# of setup for what detailed routing adds to long wires around the macros.
set hold_margin 0.1
set setup_margin 0.0
set route_setup_margin 0.15

# Repair keeps every buffer where the flow builds the scan_en tree, since
# buffer removal would strip that tree and repair would rebuild the net from
# its smallest buffers
set repair_timing_args [expr {[env_or KEEP_BUFFERS 0] ? "-skip_buffer_removal" : ""}]

# Read the slow corner for setup and the fast one for hold
proc read_libraries {} {
    global platform sram macros
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $macros {
        read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
    }
}

# Set the wire values and layers of the estimates
proc set_wires {} {
    global platform signal_layers clock_layers
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Open the database of an earlier step, with its timing
# Behind the clock tree the constraints propagate the clocks and count port budgets
# from the registers' mean clock arrival.
proc open_step {name {tree_built 0}} {
    global layout
    set ::clock_tree_built $tree_built
    read_libraries
    read_db $layout/$name.odb
    read_sdc [env_or STEP_SDC $::env(SDC_FLOW)]
    set_wires
    set_dont_use $::env(DONT_USE_CELLS)
}

# Save a step as database and DEF
proc save_step {name} {
    global layout
    write_db $layout/$name.odb
    write_def $layout/$name.def
    puts "saved $layout/$name.odb"
}

# Report timing at both corners
proc report_step {name} {
    global layout
    set file $layout/reports/$name.txt
    report_checks -path_delay max -group_path_count 5 -format end > $file
    report_checks -path_delay max -corner slow -digits 3 >> $file
    report_checks -path_delay min -corner fast -digits 3 >> $file
    report_tns >> $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_design_area >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts "$name: setup WNS [format %.3f [worst_slack -max]] ns, TNS [format %.1f [total_negative_slack -max]] ns, hold WNS [format %.3f [worst_slack -min]] ns"
}
