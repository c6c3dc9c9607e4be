# Trim of the macro read clocks on the routed layout

source flow/settings.tcl
source flow/corners.tcl
source flow/read_registers.tcl

open_step 7_route 1
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each macro's read clock pin and its read registers, which hang on leaves of
# the pin's own driver, move together when the driver's input moves. The group
# aims to have its read registers just under the latest of the other sinks,
# which keeps the read clock as late as the read allows and the skew over every
# sink at the read's own clock lead and the spread of the groups. The drivers
# were placed on estimates, which read the routed tree 0.0 to 0.12 ns early pin
# by pin, so each driver's input moves here to the net of the free clock tree
# near it that brings its group nearest its aim, as routed.
set read_margin [env_or MACRO_READ_MARGIN 0.08]
set trim_tolerance [env_or MACRO_READ_TOLERANCE 0.05]
set near_distance [env_or MACRO_READ_TAP_DISTANCE 300.0]
set fanout_limit 8

# Extract as sign-off does, with each corner's capacitance scale
proc extract_corners {name} {
    global platform layout
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $layout/$name.spef
    read_corner_spef $layout/$name.spef $layout
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
}

# Return the arrival at a pin or at a net's driver
proc pin_arrival {term} {
    get_property [get_pins [$term getName /]] arrival_max_rise
}
proc net_arrival {net} {
    pin_arrival [$net getFirstOutput]
}

# Return the arrival and name of every sink of clk but the read clock pins and
# the read registers
# As the clock tree check counts them, falling-edge registers from the falling
# edge, and clock gates are no sinks.
proc sink_arrivals {} {
    global read_pin_names
    set clock [get_clocks clk]
    set half [expr {[get_property $clock period] / 2.0}]
    set sinks {}
    foreach edge {rise fall} {
        set offset [expr {$edge eq "rise" ? 0.0 : $half}]
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set name [get_full_name $pin]
            if {[dict exists $read_pin_names $name]} continue
            set gate 0
            foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    set gate 1
                }
            }
            if {!$gate} {
                lappend sinks [list [expr {[get_property $pin arrival_max_rise] - $offset}] $name]
            }
        }
    }
    return $sinks
}

# Remove the tree buffers that the read registers left without a load
# The read registers moved from the builder's leaves at the tree step, and a
# buffer that drives nothing still switches every cycle. The nets that fed
# them are routed again.
global_route -start_incremental
set fed_nets {}
set removed_buffers 0
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
        lappend fed_nets [[[$inst findITerm A] getNet] getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        incr removed_buffers
    }
}
foreach net_name [lsort -unique $fed_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {$removed_buffers} {
    detailed_route -output_drc $layout/reports/7_trim_drc_0.rpt
}
puts "tree buffers left without a load and removed: $removed_buffers"

# Collect the nets of the free core clock tree, behind buffers alone
# A read clock driver may take any of them, but never a net behind a clock gate
# or another read clock driver.
set free_nets [dict create]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    # Leave the held trunk and the pin's net out
    if {![$net isDoNotTouch]} {
        dict set free_nets [$net getName] $net
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
            && ![string match macro_read_clock_buf_* [$inst getName]]} {
            lappend queue [[$inst findITerm X] getNet]
        }
    }
}
puts "free clock tree: [dict size $free_nets] nets"

# Return the earliest clock arrival of the registers that a macro's read port feeds
proc earliest_read_register {macro} {
    set clock_pins [read_register_clocks $macro]
    if {![llength $clock_pins]} {
        error "clock_trim: no read register behind [$macro getName]"
    }
    return [tcl::mathfunc::min {*}[lmap term $clock_pins {pin_arrival $term}]]
}

# Find the read clock drivers and their pins
set drivers {}
foreach inst [$block getInsts] {
    if {![string match macro_read_clock_buf_* [$inst getName]]} continue
    foreach term [[[$inst findITerm X] getNet] getITerms] {
        if {[[$term getMTerm] getName] eq "A_CLK"} {
            lappend drivers [list $inst $term]
        }
    }
}
if {![llength $drivers]} {
    error "clock_trim: no read clock driver in the layout"
}
set read_pin_names [dict create]
foreach entry $drivers {
    set pin [lindex $entry 1]
    dict set read_pin_names [get_full_name [get_pins [$pin getName /]]] 1
    foreach clock_pin [read_register_clocks [$pin getInst]] {
        dict set read_pin_names [get_full_name [get_pins [$clock_pin getName /]]] 1
    }
}

# The rounds after the last that moves only take back moves that went wrong.
set move_rounds [env_or MACRO_READ_TRIM_ROUNDS 3]
set last_moves [dict create]
set frozen [dict create]
for {set round 1} {$round <= $move_rounds + 1} {incr round} {
    extract_corners 7_trim_$round

    # Find the latest of the other sinks
    set arrivals [lsort -real -index 0 [sink_arrivals]]
    set latest_pin [lindex $arrivals end 1]
    set arrivals [lmap entry $arrivals {lindex $entry 0}]
    set latest [lindex $arrivals end]
    puts [format "read clock round %d: median %.3f ns, latest %.3f ns at %s" $round \
        [lindex $arrivals [expr {[llength $arrivals] / 2}]] $latest $latest_pin]

    # Choose each pin's tap before any move, since a move leaves its nets unextracted
    # A candidate predicts the pin as its own arrival plus the driver's present
    # stage delay, and only taps near the driver count, where that holds.
    set moves {}
    foreach entry $drivers {
        lassign $entry inst pin
        set arrival [pin_arrival $pin]
        set tap [[$inst findITerm A] getNet]
        set tap_time [net_arrival $tap]
        foreach value [list $arrival $tap_time] {
            if {![string is double -strict $value] || abs($value) > 100.0} {
                error "clock_trim: no arrival at [$pin getName /] or its tap [$tap getName] ($arrival, $tap_time)"
            }
        }
        set stage_delay [expr {$arrival - $tap_time}]
        set lead [expr {[earliest_read_register [$pin getInst]] - $arrival}]
        set aim [expr {$latest - $lead - $read_margin}]
        lassign [$inst getLocation] driver_x driver_y
        set best $tap
        set best_cost [expr {abs($arrival - $aim)}]

        # Take back a move of the last round that left its group further off
        set name [$inst getName]
        if {[dict exists $last_moves $name]} {
            lassign [dict get $last_moves $name] old_tap old_cost
            if {$best_cost > $old_cost + 0.01} {
                puts [format "  %s: %.3f ns, aim %.3f ns, moved back to %s" [$pin getName /] $arrival $aim [$old_tap getName]]
                lappend moves $inst $tap $old_tap $best_cost
                dict set frozen $name 1
                continue
            }
        }
        if {$round > $move_rounds || [dict exists $frozen $name]} continue
        if {$best_cost <= $trim_tolerance} {
            puts [format "  %s: %.3f ns, read lead %.3f ns, aim %.3f ns, kept on %s" [$pin getName /] $arrival $lead $aim [$tap getName]]
            continue
        }
        dict for {net_name net} $free_nets {
            if {$net eq $tap || [llength [$net getITerms]] - 1 >= $fanout_limit} continue
            set net_driver [$net getFirstOutput]
            if {$net_driver eq "NULL" || [$net_driver getInst] eq $inst} continue
            lassign [[$net_driver getInst] getLocation] tap_x tap_y
            if {(abs($tap_x - $driver_x) + abs($tap_y - $driver_y)) / double($dbu) > $near_distance} continue
            set net_time [net_arrival $net]
            if {![string is double -strict $net_time] || abs($net_time) > 100.0} continue
            set predicted [expr {$net_time + $stage_delay}]
            set cost [expr {abs($predicted - $aim)}]
            if {$cost < $best_cost - 0.02} {
                set best $net
                set best_cost $cost
            }
        }
        puts [format "  %s: %.3f ns, read lead %.3f ns, aim %.3f ns, %s" [$pin getName /] $arrival $lead $aim \
            [expr {$best eq $tap ? "kept on [$tap getName]" : "to move from [$tap getName] to [$best getName]"}]]
        if {$best ne $tap} {
            lappend moves $inst $tap $best [expr {abs($arrival - $aim)}]
        }
    }
    set last_moves [dict create]
    if {![llength $moves]} break

    # Move and route the changed nets again
    global_route -start_incremental
    set changed {}
    foreach {inst tap best cost} $moves {
        if {[llength [$best getITerms]] - 1 >= $fanout_limit} continue
        set input [$inst findITerm A]
        $input disconnect
        $input connect $best
        dict set last_moves [$inst getName] [list $tap $cost]
        lappend changed $tap $best
    }
    foreach net [lsort -unique $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $layout/reports/7_trim_drc_$round.rpt
    check_antennas -report_file $layout/reports/7_trim_antennas_$round.rpt
    puts "read clock round $round: [expr {[llength $changed] / 2}] drivers moved"
}

# Report the read clocks as routed
extract_corners 7_trim
set read_clocks {}
foreach entry $drivers {
    lassign $entry inst pin
    set arrival [pin_arrival $pin]
    lappend read_clocks $arrival
    puts [format "read clock %s: %.3f ns from %s" [$pin getName /] $arrival [[[$inst findITerm A] getNet] getName]]
}
puts [format "read clock pins after the trim: %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$read_clocks] [tcl::mathfunc::max {*}$read_clocks]]

save_step 7_trim
