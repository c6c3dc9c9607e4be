# Moment bus ECO of nzega_meu

source flow/settings.tcl
source flow/corners.tcl

set eco $::env(ECO_DIR)
set ::clock_tree_built 1

# Open the routed database under the ECO constraints
read_libraries
read_db $layout/8_final.odb
read_sdc $::env(ECO_SDC)
set_wires
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $eco
read_corner_spef $layout/8_final.spef $eco

# Write reports and results to the ECO folder from here on
set layout $eco
report_step 9_eco_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell of the start, fill aside
set start {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    dict set start [$inst getName] [list $master {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "start: [dict size $start] cells"

remove_fillers
global_route -start_incremental

# Find the east end of the macro array
set core [$block getCoreArea]
set array_east [$core xMin]
foreach inst [$block getInsts] {
    if {[string match *2P* [[$inst getMaster] getName]]} {
        set array_east [expr {max($array_east, [[$inst getBBox] xMax])}]
    }
}

# List the moment pins from south to north along the east edge
set moment {}
foreach bterm [$block getBTerms] {
    if {[string match mom_* [$bterm getName]]} {
        lappend moment [list [$bterm getName] [[$bterm getBBox] yMin]]
    }
}
set moment [lsort -integer -index 1 $moment]

# Spread them over the north edge above the east region, on Metal2 tracks
# The bus turns the northeast corner with its order kept, so the southmost pin
# of the east edge becomes the eastmost of the north edge.
set track 0.48
set west [expr {$array_east / double($dbu) + 20}]
set east [expr {[$core xMax] / double($dbu) - 20}]
set pitch [expr {floor(($east - $west) / ([llength $moment] - 1) / $track) * $track}]
set pin_y [expr {[[$block getDieArea] yMax] / double($dbu) - 0.36}]
set pin_x [expr {floor($east / $track) * $track}]
set east_pin $pin_x
set moved_nets {}
foreach pin $moment {
    set name [lindex $pin 0]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $pin_x $pin_y] -pin_size {0.2 0.72}
    lappend moved_nets [[$block findBTerm $name] getNet]
    set pin_x [expr {$pin_x - $pitch}]
}
puts "moved [llength $moment] pins to the north edge, x [format %.2f [expr {$pin_x + $pitch}]] to [format %.2f $east_pin] um, pitch [format %.2f $pitch] um"

# Split each long haul to a new output pin with a repeater at its middle
# The port buffers stay beside the old pins on the east edge, so an output net
# now crosses up to 1.8 mm to the north edge, near the load limit of a port
# buffer. Base cells keep their places while the repeaters are legalized.
set repeater_reach [expr {800 * $dbu}]
set repeaters 0
foreach net $moved_nets {
    set bterm [lindex [$net getBTerms] 0]
    if {[$bterm getIoType] ne "OUTPUT"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found driver_x driver_y
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > $repeater_reach} {
            set middle [list [expr {($pin_x + $driver_x) / 2.0 / $dbu}] [expr {($pin_y + $driver_y) / 2.0 / $dbu}]]
            insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $middle \
                -buffer_name mom_repeater -net_name mom_haul
            incr repeaters
        }
    }
}
set placed {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        lappend placed [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach item $placed {
    [lindex $item 0] setPlacementStatus [lindex $item 1]
}
puts "inserted $repeaters repeaters on the moment outputs"

# Drop the wires of the moved nets, so that the router lays them anew
foreach net $moved_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Route the moved nets and time the whole layout on extracted parasitics
# The repair reads the slow corner's capacitance, as the base's repair does.
detailed_route -output_drc $eco/reports/9_eco_pins_drc.rpt
set repair_rules [write_corner_rules slow $eco/rules_slow.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $repair_rules
write_spef $eco/9_eco_pins.spef
read_spef $eco/9_eco_pins.spef
report_step 9_eco_pins

# Keep the clock nets as the tree left them
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}
puts "held [llength $clock_nets] clock nets"

# Keep the base cells as they are, so that the repair adds buffers alone
# A resized cell can be moved by legalization, and the base placement is frozen.
set held_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}

# Repair slew, load and timing with buffers
# Hold gets a margin just under zero. At zero the repair still pads ends that meet hold narrowly,
# and those ends of the base layout were signed off as they are.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin -0.001
foreach net $clock_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus [lindex [dict get $start [$inst getName]] 3]
}

# Name the unit of a cell from the nearest hierarchical name around it
# Repair cells and many gates have flat names, so the search goes out over up
# to three cells, passing over clock and wide nets.
proc unit_of {inst} {
    set cells [list $inst]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach cell $cells {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                if {[llength [$net getITerms]] > 16} continue
                if {[regexp {^([^.]+)\.} [$net getName] -> unit]} {
                    return $unit
                }
                foreach other [$net getITerms] {
                    if {[regexp {^([^.]+)\.} [[$other getInst] getName] -> unit]} {
                        return $unit
                    }
                    lappend next [$other getInst]
                }
            }
        }
        set cells $next
    }
    return top
}

# Sort the cells into added, resized and moved, and list them
set changes [open $eco/changes.txt w]
set count [dict create added 0 resized 0 moved 0 removed 0]
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start $name]} {
        set kind added
        if {[[$inst getMaster] isSequential]} {
            error "the repair added the register $name"
        }
    } elseif {[lindex [dict get $start $name] 0] ne $master} {
        set kind resized
    } elseif {[lrange [dict get $start $name] 1 2] ne [$inst getLocation]} {
        set kind moved
    } else {
        continue
    }
    dict incr count $kind
    lappend touched $inst
    puts $changes "$kind $name $master [unit_of $inst]"
}
dict for {name record} $start {
    if {[$block findInst $name] eq "NULL"} {
        dict incr count removed
        puts $changes "removed $name [lindex $record 0]"
    }
}
close $changes
set total [expr {[dict get $count added] + [dict get $count resized] + [dict get $count moved] + [dict get $count removed]}]
puts "changed cells: $count, $total in all"
if {$total > 3000} {
    error "the ECO changes $total cells, over its limit of 3000"
}

# Drop the wires of every net at a changed cell
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
report_step 9_eco_repair

detailed_route -output_drc $eco/reports/9_eco_drc.rpt
check_antennas -report_file $eco/reports/9_eco_antennas.rpt

# Fill the rows again and join the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

save_step 8_final
write_verilog $eco/8_final.v

# Time the ECO layout at the slow corner's capacitance
# The final timing, as sign-off extracts it, follows in a step of its own.
extract_parasitics -ext_model_file $repair_rules
write_spef $eco/9_eco_final.spef
read_spef $eco/9_eco_final.spef
report_step 9_eco_final
