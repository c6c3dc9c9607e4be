# Read clocks of the two-port macros

# Give each read clock pin (A_CLK) a driver of its own from the tree, and clock
# the macro's read registers from that driver through a delay
# A macro read is the macro's access time and a wire to a register beside it, so
# only the clock can give it room. The builder hangs the pin and the read
# registers on leaves of their own, anywhere in the spread of the tree, and the
# skew over every sink leaves no room for a lead over the earliest of them. So
# each pin gets a driver of its own, and the macro's read registers hang on
# leaves behind that driver, whose delay fixes the read's clock lead by
# construction. The driver is fed from the tree net up the pin's own branch
# that leaves the pin a set lead ahead of the registers' median arrival, so that
# the read registers come near the median. The lead counts from the median,
# because the estimates before routing read every arrival about 0.2 ns early.
# The read registers' own paths, into the slice's adder, have over 0.5 ns to
# spare. The write clock pins (B_CLK) stay on their leaves, because their data
# is launched on the falling edge and would lose what the read side gains.
set read_clock_lead [env_or MACRO_READ_LEAD 0.30]
set read_leaf_cell [env_or MACRO_READ_LEAF_CELL sg13g2_buf_2]
set fanout_limit 8
set near_distance [env_or MACRO_READ_TAP_DISTANCE 300.0]

# Measure arrivals without derates, as the clock tree check does
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

# Find the registers' median arrival on clk
set register_arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
    lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_arrivals [lsort -real $register_arrivals]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set read_clock_target [expr {$median - $read_clock_lead}]
puts [format "register clock pins: %d, median %.3f ns, read clock target %.3f ns" \
    [llength $register_arrivals] $median $read_clock_target]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source flow/fanout_tree.tcl
source flow/read_registers.tcl
set report(levels) {}
set report(fanouts) {}
set read_pins {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
        lappend read_pins [$inst findITerm A_CLK]
    }
}

# Place a driver for the pin on a tap, beside the pin where the tap is near
# A far tap would carry the long wire to the pin on a net of the tree, and slow
# its other loads, so there the driver stands at the tap's driver and carries it.
proc place_read_driver {buffer pin tap} {
    global dbu near_distance
    set pin_box [$pin getBBox]
    set tap_location [[[$tap getFirstOutput] getInst] getLocation]
    set distance [expr {(abs([$pin_box xMin] - [lindex $tap_location 0]) \
        + abs([$pin_box yMin] - [lindex $tap_location 1])) / double($dbu)}]
    if {$distance <= $near_distance} {
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    } else {
        $buffer setLocation {*}$tap_location
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $tap
}

# Try each tap up the pin's branch with each driver size, and keep the closest
# The candidates are the tree nets near the pin with room under the fan-out
# limit that the clock reaches at least 0.05 ns before the target; far nets
# serve only where no near one does, since their estimates stray most.
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set index 0
set chosen {}
foreach pin $read_pins {
    set name [$pin getName /]
    set candidates {}
    set far_candidates {}
    set net [$pin getNet]
    for {set level 0} {$level < 30 && [llength $candidates] < 4} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        set input [$driver_inst findITerm A]
        if {$input eq "NULL" || ![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
        # Keep read drivers off the held trunk
        if {[$driver_inst isDoNotTouch]} break
        set net [$input getNet]
        set tap_driver [$net getFirstOutput]
        if {$tap_driver eq "NULL"} break
        set arrival [get_property [get_pins [$tap_driver getName /]] arrival_max_rise]
        set loads [expr {[llength [$net getITerms]] - 1}]
        lassign [[$tap_driver getInst] getLocation] tap_x tap_y
        set pin_box [$pin getBBox]
        set distance [expr {(abs([$pin_box xMin] - $tap_x) + abs([$pin_box yMin] - $tap_y)) / double($dbu)}]
        if {$arrival <= $read_clock_target - 0.05 && $loads < $fanout_limit} {
            if {$distance <= $near_distance} {
                lappend candidates $net
            } else {
                lappend far_candidates $net
            }
        }
    }
    if {[llength $candidates] == 0} {
        set candidates [lrange $far_candidates 0 1]
    }
    if {[llength $candidates] == 0} {
        error "no tree net up the branch of $name has room and the arrival for [format %.3f $read_clock_target] ns"
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] macro_read_clock_buf_$index]
    set out_net [odb::dbNet_create $block macro_read_clock_$index]
    $out_net setSigType CLOCK
    $buffer setPlacementStatus PLACED
    $pin disconnect
    $pin connect $out_net
    [$buffer findITerm X] connect $out_net

    # Move the read registers onto leaves of the driver's net
    set read_clocks [read_register_clocks [$pin getInst]]
    if {[llength $read_clocks]} {
        set loads [lmap term $read_clocks {concat [term_place $term] [list $term]}]
        foreach load $loads {
            [lindex $load 2] disconnect
        }
        set tree_prefix read_clock_$index
        foreach leaf [drive_groups $loads 8 $read_leaf_cell leaf CLOCK] {
            [lindex $leaf 2] connect $out_net
        }
    }
    set best {}
    foreach tap $candidates {
        foreach size $sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            place_read_driver $buffer $pin $tap
            estimate_parasitics -placement
            set error [expr {abs([get_property [get_pins $name] arrival_max_rise] - $read_clock_target)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $tap $size]
            }
        }
    }
    lassign $best error tap size
    $buffer swapMaster [[ord::get_db] findMaster $size]
    place_read_driver $buffer $pin $tap
    dict set chosen $name [list $buffer $tap]
    incr index
}
estimate_parasitics -placement

# Report the read clock arrivals
set arrivals {}
dict for {name entry} $chosen {
    lassign $entry buffer tap
    set arrival [get_property [get_pins $name] arrival_max_rise]
    lappend arrivals $arrival
    puts [format "read clock %s: %.3f ns from %s by %s" $name $arrival [$tap getName] [[$buffer getMaster] getName]]
}
puts [format "read clock pins: %d, %.3f to %.3f ns, target %.2f ns" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $read_clock_target]

# Restore the derates of the constraints for repair
read_sdc $::env(SDC_FLOW)
estimate_parasitics -placement
