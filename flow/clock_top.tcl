# Designed top of the core clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_um {value} { expr {double($value) / $::dbu} }
proc to_dbu {value} { expr {round($value * $::dbu)} }

set trunk_cell [lindex $clock_buffers 0]
set trunk_step 1500
set tap_columns 4
set tap_rows 4

# Find the clock net and its loads
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set core [$block getCoreArea]
set core_x [to_um [$core xMin]]
set core_y [to_um [$core yMin]]
set core_width [expr {[to_um [$core xMax]] - $core_x}]
set core_height [expr {[to_um [$core yMax]] - $core_y}]

# Tell clock gates and inverters, which drive a clock, from the sinks
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[sta::is_clock $pin]} {
                return [$iterm getNet]
            }
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set output [drives_clock $inst]
    if {$output ne ""} {
        lappend gates [list $iterm $output]
    } else {
        lappend sinks $iterm
    }
}
puts "clock top: clk drives [llength $sinks] sinks and [llength $gates] gates"

# Place a trunk buffer, driven by a given net, and return its output net
set trunk_nets {}
proc trunk_buffer {name x y input} {
    global block trunk_cell trunk_nets
    set master [[ord::get_db] findMaster $trunk_cell]
    set inst [odb::dbInst_create $block $master $name]
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {[to_dbu $x] - $width / 2}] [expr {[to_dbu $y] - $height / 2}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend trunk_nets $output
    return $output
}

# Find the tap region of a place
proc region_of {x y} {
    global core_x core_y core_width core_height tap_columns tap_rows
    set column [expr {max(0, min($tap_columns - 1, int(($x - $core_x) / $core_width * $tap_columns)))}]
    set row [expr {max(0, min($tap_rows - 1, int(($y - $core_y) / $core_height * $tap_rows)))}]
    return $column,$row
}

# Divide the core into tap regions, each tap at the centroid of its sinks
set region_sinks {}
foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    dict lappend region_sinks [region_of $x $y] $iterm
}

# Set the quadrant and tap places
# A quadrant buffer stands at the mean of its taps, so the tap wires are even.
set taps {}
set quadrant_taps {}
dict for {region members} $region_sinks {
    lassign [split $region ,] column row
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    dict set taps $region [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
    set quadrant [expr {2 * $column / $tap_columns}],[expr {2 * $row / $tap_rows}]
    dict lappend quadrant_taps $quadrant $region
}

# Run the spine from the pin to the core centre
set centre_x [expr {$core_x + $core_width / 2}]
set centre_y [expr {$core_y + $core_height / 2}]
set length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set segments [expr {max(1, int(ceil($length / $trunk_step)))}]
set net $clock_net
for {set index 1} {$index <= $segments} {incr index} {
    set share [expr {double($index) / $segments}]
    set net [trunk_buffer clk_spine_$index [expr {$pin_x + $share * ($centre_x - $pin_x)}] \
        [expr {$pin_y + $share * ($centre_y - $pin_y)}] $net]
}
set spine_net $net

# Branch to the quadrants, then to the taps
set tap_nets {}
set quadrant_nets {}
dict for {quadrant regions} $quadrant_taps {
    set sum_x 0.0
    set sum_y 0.0
    foreach region $regions {
        lassign [dict get $taps $region] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set quadrant_x [expr {$sum_x / [llength $regions]}]
    set quadrant_y [expr {$sum_y / [llength $regions]}]
    set quadrant_net [trunk_buffer clk_quadrant_[string map {, _} $quadrant] $quadrant_x $quadrant_y $spine_net]
    dict set quadrant_nets $quadrant [list $quadrant_x $quadrant_y $quadrant_net]
    foreach region $regions {
        lassign [dict get $taps $region] x y members
        set tap_net [trunk_buffer clk_tap_[string map {, _} $region] $x $y $quadrant_net]
        lappend tap_nets $tap_net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $tap_net
        }
    }
}
puts "clock top: [llength [dict keys $quadrant_nets]] quadrants, [llength $tap_nets] taps, spine of $segments buffers"

# Hang a gate on the nearest quadrant, at the centroid of its loads
proc hang_gate {inst clock_pin output} {
    global quadrant_nets
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [$output getITerms] {
        if {![$load isInputSignal]} continue
        lassign [centre [$load getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set master [$inst getMaster]
    $inst setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set nearest ""
    set best Inf
    dict for {quadrant place} $quadrant_nets {
        lassign $place quadrant_x quadrant_y quadrant_net
        set distance [expr {abs($quadrant_x - $x) + abs($quadrant_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $quadrant_net
        }
    }
    set clock_iterm [$inst findITerm $clock_pin]
    $clock_iterm disconnect
    $clock_iterm connect $nearest
}

# Copy each gate whose bank is wider or taller than a tap region, one copy per region
# A single gate for such a bank would root a second chip-wide tree behind the trunk
# and arrive far later than the taps. The copies share the gate's inputs, so they
# switch together.
set gate_nets {}
set copies 0
foreach gate $gates {
    lassign $gate iterm output
    set inst [$iterm getInst]
    set clock_pin [[$iterm getMTerm] getName]
    set shares {}
    set xs {}
    set ys {}
    foreach load [$output getITerms] {
        if {![$load isInputSignal]} continue
        lassign [centre [$load getInst]] x y
        dict lappend shares [region_of $x $y] $load
        lappend xs $x
        lappend ys $y
    }
    set regions [lsort [dict keys $shares]]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span_x <= $core_width / $tap_columns && $span_y <= $core_height / $tap_rows} {
        set regions [lrange $regions 0 0]
    }
    foreach region [lrange $regions 1 end] {
        set name [$inst getName]_[string map {, _} $region]
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$pin isOutputSignal]} continue
            [$copy findITerm [[$pin getMTerm] getName]] connect $net
        }
        [$copy findITerm [[[$output getFirstOutput] getMTerm] getName]] connect $copy_net
        foreach load [dict get $shares $region] {
            $load disconnect
            $load connect $copy_net
        }
        hang_gate $copy $clock_pin $copy_net
        lappend gate_nets $copy_net
        incr copies
    }
    hang_gate $inst $clock_pin $output
    lappend gate_nets $output
}
puts "clock top: [llength $gate_nets] gates on the quadrants, $copies of them copies"

# Legalize the trunk and the moved gates, then hold the trunk
# The repairs size or remove cells placed by hand unless they are held. The tap
# nets stay free, because the tree builder hangs its leaves on them.
detailed_placement
foreach net $trunk_nets {
    set driver [[$net getFirstOutput] getInst]
    $driver setPlacementStatus FIRM
    set_dont_touch [get_cells [$driver getName]]
    if {[lsearch -exact $tap_nets $net] < 0} {
        set_dont_touch [get_nets [$net getName]]
    }
}
set_dont_touch [get_nets [$clock_net getName]]

# Route the trunk wide and apart
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net [$clock_net getName]
foreach net $trunk_nets {
    if {[lsearch -exact $tap_nets $net] < 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
estimate_parasitics -placement

# Build the leaves below the taps and the gates, and the AHB tree from its pin
set leaf_nets {}
foreach net [concat $tap_nets $gate_nets] {
    lappend leaf_nets [$net getName]
}
lappend leaf_nets [[[$block findBTerm hclk] getNet] getName]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -sink_clustering_size 8 -sink_clustering_max_diameter 100 -apply_ndr half \
    -clk_nets $leaf_nets {*}[env_or CTS_ARGS ""]
