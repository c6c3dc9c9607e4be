# Placement regions of the accumulator slices and the history units

# Hold each unit's logic in the channel that its macro's pins face
# The final sum and the write data of a slice come from one adder on the macro's
# read data. Left free, the placer splits that cone across the macro row, and its
# gates then drive wires around the macro. A history unit's read registers, left
# free, stood far enough from the macro that repair buffered the read data, in
# the path that the read clock's lead must cover. Synthesis has flattened the
# logic, so its gates are found through their fan-in from the unit's registers
# and macro pins, and only gates that no other unit reaches join the region.
set block [ord::get_db_block]
set depth [env_or SLICE_REGION_DEPTH 40]
set gap [env_or SLICE_REGION_GAP 4]

# Tell registers, clock gates and macros, where the search stops
proc stops_search {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}
}

# Collect the synthesized gates in the fan-in of a set of input pins
proc fan_in_gates {terms} {
    set found [dict create]
    set queue $terms
    while {[llength $queue]} {
        set queue [lassign $queue term]
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set name [$inst getName]
            if {[dict exists $found $name] || [stops_search $inst] || ![string match _* $name]} {
                continue
            }
            dict set found $name $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue $input
                }
            }
        }
    }
    return $found
}

# Find each unit's own cells and the gates that feed them
set members [dict create]
set inputs [dict create]
set units {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_acc\[(\d+)\]\.u_acc\.} $name -> index]} {
        set unit slice_$index
    } elseif {[regexp {^g_hist\[(\d+)\]\.u_hist\.} $name -> index]} {
        set unit history_$index
    } else {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        set macro($unit) $inst
        lappend units $unit
    } else {
        dict lappend members $unit $inst
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            dict lappend inputs $unit $term
        }
    }
}
set units [lsort -dictionary $units]
set owners [dict create]
foreach unit $units {
    dict for {name inst} [fan_in_gates [dict get $inputs $unit]] {
        dict lappend owners $name $unit
        set gate($name) $inst
    }
}

# Make a region in the channel beside each unit's macro pins
# Macros placed R0 have their pins on the south edge, mirrored ones on the north.
set core [$block getCoreArea]
set tech_units [[ord::get_db_tech] getDbUnitsPerMicron]
set depth_units [expr {round($depth * $tech_units)}]
set gap_units [expr {round($gap * $tech_units)}]
set shared 0
foreach unit $units {
    set box [$macro($unit) getBBox]
    if {[$macro($unit) getOrient] eq "R0"} {
        set y_high [expr {[$box yMin] - $gap_units}]
        set y_low [expr {$y_high - $depth_units}]
    } else {
        set y_low [expr {[$box yMax] + $gap_units}]
        set y_high [expr {$y_low + $depth_units}]
    }
    set name $unit
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y_low [$box xMax] $y_high
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [dict get $members $unit] {
        $group addInst $inst
        incr count
    }
    set gates 0
    dict for {gate_name owner_units} $owners {
        if {[llength [lsort -unique $owner_units]] == 1 && [lindex $owner_units 0] eq $unit} {
            $group addInst $gate($gate_name)
            incr gates
        }
    }
    puts "$unit: region [format %.1f [expr {[$box xMin] / double($tech_units)}]] [format %.1f [expr {$y_low / double($tech_units)}]] to [format %.1f [expr {[$box xMax] / double($tech_units)}]] [format %.1f [expr {$y_high / double($tech_units)}]], $count unit cells and $gates gates"
}
dict for {gate_name owner_units} $owners {
    if {[llength [lsort -unique $owner_units]] > 1} {
        incr shared
    }
}
puts "gates reached from more than one unit: $shared"
