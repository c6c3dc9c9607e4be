# Placement check of nzega_meu

source flow/settings.tcl

set step [env_or CHECK_STEP 5_place]
open_step $step

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set failures 0
proc check {name passed detail} {
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]

foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite CoreSite]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Tell whether a value lies on a grid
proc on_grid {value grid} {
    set steps [expr {$value / $grid}]
    expr {abs($steps - round($steps)) < 1e-3}
}

puts "checking $step"

# Compare the outline with the floorplan's targets
set record [open $layout/floorplan.txt]
set targets [read $record]
close $record
set start [expr {100.0 * [dict get $targets netlist_area_um2] / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
if {[dict get $targets pinned]} {
    check outline 1 "pinned at [format %.2f $core_width] x [format %.2f $core_height] um"
} else {
    check utilization_start [expr {abs($start - [dict get $targets utilization_target]) < 0.5}] \
        "netlist at [format %.2f $start]% of the core, target [dict get $targets utilization_target]%"
    check aspect [expr {abs($aspect - [dict get $targets aspect_target]) < 0.01}] \
        "core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f $aspect]"
}

# Measure the placed utilization
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check utilization_placed [expr {$placed <= 80.0}] "cells and macros cover [format %.1f $placed]% of the core, at most 80%"
check all_placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Find the macros of the array and of the phase buffers
set array {}
set buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match *2P* [[$inst getMaster] getName]]} {
        lappend array $inst
    } else {
        lappend buffers $inst
    }
}
check macro_count [expr {[llength $array] == 22 && [llength $buffers] == 2}] "[llength $array] two-port and [llength $buffers] single-port macros"

# Group the array into columns and rows by place
set xs [lsort -real -unique [lmap inst $array { um [lindex [$inst getLocation] 0] }]]
set ys [lsort -real -unique [lmap inst $array { um [lindex [$inst getLocation] 1] }]]
check array_shape [expr {[llength $xs] == 3 && [llength $ys] == 8}] "[llength $xs] columns and [llength $ys] rows"

# Hold each slot to its group, orientation and grid
set expected {
    1 1 g_hist 0  1 2 g_hist 1  1 3 g_hist 2  1 6 g_hist 3  1 7 g_hist 4  1 8 g_hist 5
    2 1 g_acc 0   2 2 g_acc 1   2 3 g_acc 2   2 4 g_acc 3   2 5 g_acc 4   2 6 g_acc 5   2 7 g_acc 10  2 8 g_acc 11
    3 1 g_acc 6   3 2 g_acc 7   3 3 g_acc 12  3 4 g_acc 13  3 5 g_acc 8   3 6 g_acc 9   3 7 g_acc 14  3 8 g_acc 15
}
set slot_faults {}
set placed_slots {}
foreach inst $array {
    lassign [$inst getLocation] x y
    set column [expr {[lsearch -real $xs [um $x]] + 1}]
    set row [expr {[lsearch -real $ys [um $y]] + 1}]
    dict set placed_slots "$column $row" $inst
    set want [expr {$row % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $want} {
        lappend slot_faults "[$inst getName] is [$inst getOrient], not $want"
    }
    if {![on_grid [expr {[um $x] - $core_left}] $site_width] || ![on_grid [expr {[um $y] - $core_bottom}] $row_height]} {
        lappend slot_faults "[$inst getName] is off the site grid"
    }
}
foreach {column row group index} $expected {
    if {![dict exists $placed_slots "$column $row"]} {
        lappend slot_faults "column $column row $row is empty"
        continue
    }
    set name [[dict get $placed_slots "$column $row"] getName]
    if {![regexp "^${group}\\\\?\\\[$index\\\\?\\\]" $name]} {
        lappend slot_faults "column $column row $row holds $name, not ${group}\[$index\]"
    }
}
check macro_slots [expr {![llength $slot_faults]}] [expr {[llength $slot_faults] ? [join [lrange $slot_faults 0 9] "; "] : "22 slots with their groups, orientations and grid"}]

# Hold R1 and R8 to the core edges, and the columns to their gaps
set bottom_row [lindex $ys 0]
set top_row_end [expr {[lindex $ys end] + [um [[[lindex $array 0] getMaster] getHeight]]}]
check edge_rows [expr {abs($bottom_row - $core_bottom) < 1e-3 && $core_top - $top_row_end < $row_height}] \
    "R1 at [format %.2f $bottom_row], R8 ends [format %.2f [expr {$core_top - $top_row_end}]] um below the core top"
set macro_width [um [[[lindex $array 0] getMaster] getWidth]]
set gaps [list [expr {[lindex $xs 1] - [lindex $xs 0] - $macro_width}] [expr {[lindex $xs 2] - [lindex $xs 1] - $macro_width}]]
check column_gaps [expr {[tcl::mathfunc::min {*}$gaps] >= 40 && [tcl::mathfunc::max {*}$gaps] <= 100}] "gaps of [join [lmap gap $gaps { format %.1f $gap }] { and }] um"
set array_west [lindex $xs 0]
set array_east [expr {[lindex $xs 2] + $macro_width}]

# Hold the phase buffers to the northeast, facing south
set buffer_faults {}
foreach inst $buffers {
    lassign [$inst getLocation] x y
    if {[$inst getOrient] ne "R0" || [um $x] < $array_east || [um $y] < ($core_bottom + $core_top) / 2} {
        lappend buffer_faults "[$inst getName] at [format %.1f [um $x]] [format %.1f [um $y]] [$inst getOrient]"
    }
}
check phase_buffers [expr {![llength $buffer_faults]}] [expr {[llength $buffer_faults] ? [join $buffer_faults "; "] : "both R0 in the northeast"}]

# Keep cells out of the macros' halos
set halo_x 5.0
set halo_y 3.78
set intruders 0
set boxes [lmap inst [concat $array $buffers] { $inst getBBox }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach box $boxes {
        if {[$cell xMax] > [$box xMin] - $halo_x * $dbu + 1 && [$cell xMin] < [$box xMax] + $halo_x * $dbu - 1 &&
            [$cell yMax] > [$box yMin] - $halo_y * $dbu + 1 && [$cell yMin] < [$box yMax] + $halo_y * $dbu - 1} {
            incr intruders
            break
        }
    }
}
check halos [expr {$intruders == 0}] "$intruders cells inside a macro halo of $halo_x x $halo_y um"

# Leave no row stub under 14 um
set stubs 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [expr {[$box xMax] - [$box xMin]}]] < 14.0} {
        incr stubs
    }
}
check row_stubs [expr {$stubs == 0}] "$stubs rows shorter than 14 um"

# Hold each port to its edge
proc side_of {x y} {
    global die_right die_top
    set distances [list [expr {$y}] bottom [expr {$die_top - $y}] top [expr {$x}] left [expr {$die_right - $x}] right]
    lindex [lsort -real -stride 2 -index 0 $distances] 1
}
set middle [expr {($core_bottom + $core_top) / 2}]
set pin_faults {}
set counted 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {![llength $pins]} {
        lappend pin_faults "$name has no pin"
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [side_of $x $y]
    incr counted
    switch -glob $name {
        clk - rst_n { set ok [expr {$side eq "bottom" && $x < $core_left + 60}] }
        test_mode - scan_en - scan_in* - scan_out* { set ok [expr {$side eq "bottom" && $x < $array_west}] }
        smp_* { set ok [expr {$side eq "left" && abs($y - $middle) < 0.2 * $core_height}] }
        mom_* { set ok [expr {$side eq "right" && $y > $middle}] }
        default { set ok [expr {$side eq "bottom" && $x > $array_east}] }
    }
    if {!$ok} {
        lappend pin_faults "$name on the $side edge at [format %.1f $x] [format %.1f $y]"
    }
}
check pin_sides [expr {![llength $pin_faults]}] [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 9] "; "] : "$counted ports on their edges, none behind the macro rows or on the north edge"}]

# Hold signals to TopMetal1 and keep TopMetal2 free
set top_signal [lindex [split $signal_layers -] 1]
check signal_layers [expr {$top_signal eq "TopMetal1"}] "signals and clocks route up to $top_signal"
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
check top_metal2 [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2"

# Trace a net back through buffers, delay cells and inverters to the pin or port that drives it
# A source reached through an odd number of inverters counts as none.
proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]}
}
proc net_source {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [expr {$inverted ? "" : $port}]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [expr {$inverted ? "" : $driver}]
        }
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
proc source_of {term} {
    net_source [$term getNet]
}

# Follow the chains that the stitching wrote
set chain_file $layout/scan_chains.txt
if {![file exists $chain_file]} {
    check scan_chains 0 "no chains are stitched"
} else {
    set handle [open $chain_file]
    set chains {}
    set current ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock count]} {
            set current $index
            dict set chains $index clock $clock
            dict set chains $index flops {}
        } elseif {[regexp {^\s+(\S+) (\S+)} $line -> name edge]} {
            dict with chains $current { lappend flops [list $name $edge] }
        }
    }
    close $handle
    set chain_faults {}
    if {[dict size $chains] != 16} {
        lappend chain_faults "[dict size $chains] chains, not 16"
    }
    set members 0
    dict for {index chain} $chains {
        set clock [dict get $chain clock]
        if {$clock ne [expr {$index < 15 ? "clk" : "hclk"}]} {
            lappend chain_faults "chain $index is on $clock"
        }
        set edges [lmap flop [dict get $chain flops] { lindex $flop 1 }]
        if {[string first "rising falling" $edges] >= 0} {
            lappend chain_faults "chain $index has a falling-edge flop behind a rising-edge one"
        }
        set previous "scan_head_gate_$index"
        foreach flop [dict get $chain flops] {
            set inst [$block findInst [lindex $flop 0]]
            if {$inst eq "NULL"} {
                lappend chain_faults "[lindex $flop 0] is missing"
                break
            }
            set source [source_of [$inst findITerm SCD]]
            if {$source eq "" || [[$source getInst] getName] ne $previous} {
                lappend chain_faults "chain $index breaks before [lindex $flop 0]"
                break
            }
            set previous [$inst getName]
            incr members
        }
        set tail [$block findInst "scan_tail_gate_$index"]
        if {$tail eq "NULL" || [[[source_of [$tail findITerm A]] getInst] getName] ne $previous} {
            lappend chain_faults "chain $index does not end at its tail gate"
        }
        set head [$block findInst "scan_head_gate_$index"]
        if {$head eq "NULL" || [[source_of [$head findITerm A]] getName] ne "scan_in\[$index\]"} {
            lappend chain_faults "chain $index does not start at scan_in\[$index\]"
        }
        set driver [net_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
        if {$driver eq "" || [[$driver getInst] getName] ne "scan_tail_gate_$index"} {
            lappend chain_faults "scan_out\[$index\] is not driven by its chain"
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {$members != $scan_flops} {
        lappend chain_faults "$members flops in chains of $scan_flops scan flops"
    }
    check scan_chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 9] "; "] : "16 chains hold all $scan_flops scan flops, falling edges first"}]
}

# Hold scan_en to a buffer tree under the fan-out limit
set widest 0
set enable_faults 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set source [source_of [$inst findITerm SCE]]
    if {$source eq "" || [$source getName] ne "scan_en"} {
        incr enable_faults
    }
}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr loads
            set inst [$term getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
check scan_enable [expr {$enable_faults == 0 && $widest <= 8}] "$enable_faults scan flops off scan_en, widest net of its tree drives $widest pins"

# Hold each slice's and history unit's cells to its region beside the macro pins
set region_faults {}
set held 0
set units {}
for {set index 0} {$index < 16} {incr index} {
    lappend units slice_$index
}
for {set index 0} {$index < 6} {incr index} {
    lappend units history_$index
}
foreach unit $units {
    set region [$block findRegion $unit]
    if {$region eq "NULL"} {
        lappend region_faults "no region $unit"
        continue
    }
    set boxes [$region getBoundaries]
    set members 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            lassign [$inst getLocation] x y
            set inside 0
            foreach box $boxes {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend region_faults "[$inst getName] outside $unit"
            }
        }
    }
    if {$members == 0} {
        lappend region_faults "$unit holds no cells"
    }
    incr held $members
}
check unit_regions [expr {![llength $region_faults]}] [expr {[llength $region_faults] ? "[llength $region_faults] faults, such as [join [lrange $region_faults 0 4] {; }]" : "[llength $units] regions hold all $held of their cells"}]

if {$failures} {
    puts "placement check: $failures failed"
    exit 1
}
puts "placement check: all passed"
