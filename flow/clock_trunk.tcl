# Core clock trunk

# Lay the builder's chain from the southwest pin to the first branch of the
# tree straight, in the largest buffer, on a wide rule
# The builder buffers the long wire from the corner pin with cells of any size,
# placed where its own tree starts, which can lie well past the branch. Every
# sink sits behind this chain, so what the straight chain saves comes off the
# insertion delay of the whole tree and leaves the skew as it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell [lindex $clock_buffers 0]
set trunk_step [env_or CLOCK_TRUNK_STEP 1200.0]

# Follow the chain from the pin while each net has one buffer as its load
set clock_net [[$block findBTerm clk] getNet]
set trunk_nets [list $clock_net]
set chain {}
set net $clock_net
while {1} {
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
    lappend trunk_nets $net
}
set branch_net $net
if {![llength $chain]} {
    error "clock_trunk: no buffer chain from the clk pin"
}

# Aim the chain at the middle of the branch's loads
set sum_x 0.0
set sum_y 0.0
set count 0
foreach term [$branch_net getITerms] {
    if {![$term isInputSignal]} continue
    set box [[$term getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
}
set end_x [expr {$sum_x / $count}]
set end_y [expr {$sum_y / $count}]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set length [expr {abs($end_x - $pin_x) + abs($end_y - $pin_y)}]

# Use as many buffers as the length needs, at least those the builder used
# A stage costs about 0.17 ns of cell delay and a longer wire on the wide rule
# little, so the step is long. The last buffer stands short of the branch, so
# that it drives the branch's loads over a short wire.
set needed [expr {max(1, int(ceil($length / $trunk_step)))}]
set master [[ord::get_db] findMaster $trunk_cell]
while {[llength $chain] < $needed} {
    set index [llength $chain]
    set inst [odb::dbInst_create $block $master clk_trunk_$index]
    set output [odb::dbNet_create $block clk_trunk_${index}_net]
    $output setSigType CLOCK
    set last_output [[[lindex $chain end] findITerm X] getNet]
    foreach term [$last_output getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $output
        }
    }
    [$inst findITerm A] connect $last_output
    [$inst findITerm X] connect $output
    lappend chain $inst
    lappend trunk_nets $output
}
set segments [llength $chain]
set index 0
foreach inst $chain {
    incr index
    set share [expr {double($index) / ($segments + 0.25)}]
    set x [expr {$pin_x + $share * ($end_x - $pin_x)}]
    set y [expr {$pin_y + $share * ($end_y - $pin_y)}]
    if {[[$inst getMaster] getName] ne $trunk_cell} {
        replace_cell [$inst getName] $trunk_cell
    }
    $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legalize the chain, then hold it
detailed_placement
foreach inst $chain {
    set location [$inst getLocation]
    puts [format "clock trunk: %s at %.1f %.1f" [$inst getName] \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
puts [format "clock trunk: %d buffers over %.0f um to the branch at %.1f %.1f" $segments $length $end_x $end_y]

# Route the chain wide and apart
# The last net carries the branch's loads, which the builder sized, so it stays free.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
}
