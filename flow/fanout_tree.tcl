# Fan-out trees of high fan-out nets

# Centre of an instance terminal's cell
proc term_place {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split loads {x y term} into groups of at most fanout
# The loads are sorted along the wider side of their box and cut into two
# parts, each a whole number of full groups.
proc split_loads {loads fanout} {
    set count [llength $loads]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set first_groups [expr {$groups / 2}]
    set first [expr {($count * $first_groups + $groups - 1) / $groups}]
    return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $fanout] \
        [split_loads [lrange $sorted $first end] $fanout]]
}

# Place a driver of master at the centre of each group, wire the group to it,
# and return the drivers' inputs as the next level's loads
set serial 0
proc drive_groups {loads fanout master_name level {sig_type SIGNAL}} {
    global block db serial report tree_prefix
    set master [$db findMaster $master_name]
    set drivers {}
    foreach group [split_loads $loads $fanout] {
        set x 0
        set y 0
        foreach load $group {
            set x [expr {$x + [lindex $load 0]}]
            set y [expr {$y + [lindex $load 1]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set name "${tree_prefix}_${level}_$serial"
        incr serial
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType $sig_type
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                $term connect $net
            }
        }
        foreach load $group {
            [lindex $load 2] connect $net
        }
        lappend drivers [list $x $y [$inst findITerm A]]
        dict incr report(levels) "$level $master_name"
        dict lappend report(fanouts) $level [llength $group]
    }
    return $drivers
}
