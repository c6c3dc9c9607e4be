# Spare cell islands of nzega_meu

source flow/settings.tcl
source flow/moment_bus.tcl

open_step 4_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]

# Contents of every island
# The repeaters of the moment bus haul are buffers of the fourth size. Every
# input is tied low, so that each spare idles with a known output.
set island_cells {
    sg13g2_inv_1 1 sg13g2_inv_4 1 sg13g2_buf_1 1 sg13g2_buf_4 1
    sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1
    sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_antennanp 1
}
set repeater sg13g2_buf_4
set tie_cell [lindex $tie_low 0]
set tie_pin [lindex $tie_low 1]
set tie_loads 8

# Note the rows, the placement regions and the placed area
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    dict lappend rows $row_y [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set bin [expr {10 * $dbu}]
array set used {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[info exists used($key)]} {
        set used($key) [expr {$used($key) + $area}]
    } else {
        set used($key) $area
    }
}
set core_y [$core yMin]

# Lay out an island: rows of cells about a given width, the ties in the middle row
proc island_rows {cells row_width} {
    set rows {}
    set row {}
    set width 0
    foreach cell $cells {
        set cell_width [[lindex $cell 1] getWidth]
        if {$width > 0 && $width + $cell_width > $row_width} {
            lappend rows $row
            set row {}
            set width 0
        }
        lappend row $cell
        incr width $cell_width
    }
    lappend rows $row
    return $rows
}

# Width of the widest row of an island
proc rows_width {rows} {
    set widest 0
    foreach row $rows {
        set width 0
        foreach cell $row {
            incr width [[lindex $cell 1] getWidth]
        }
        set widest [expr {max($widest, $width)}]
    }
    return $widest
}

# Find whether an island of a given size fits at a place, and how full the place is
# Returns -1 where a row is missing or cut, or a region or another island is in the way.
proc island_fill {x y width height_rows} {
    global rows region_boxes islands_taken core_y row_height site_width bin used
    set row_index [expr {round(double($y - $core_y) / $row_height - $height_rows / 2.0)}]
    set y_low [expr {$core_y + $row_index * $row_height}]
    set y_high [expr {$y_low + $height_rows * $row_height}]
    set x_low [expr {$x - $width / 2}]
    set x_low [expr {$x_low - $x_low % $site_width}]
    set x_high [expr {$x_low + $width}]
    for {set row_y $y_low} {$row_y < $y_high} {incr row_y $row_height} {
        if {![dict exists $rows $row_y]} {
            return -1
        }
        set inside 0
        foreach segment [dict get $rows $row_y] {
            if {[lindex $segment 0] <= $x_low && $x_high <= [lindex $segment 1]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return -1
        }
    }
    foreach box [concat $region_boxes $islands_taken] {
        lassign $box bx0 by0 bx1 by1
        if {$x_low < $bx1 && $bx0 < $x_high && $y_low < $by1 && $by0 < $y_high} {
            return -1
        }
    }
    set area 0.0
    for {set bx [expr {$x_low / $bin}]} {$bx <= $x_high / $bin} {incr bx} {
        for {set by [expr {$y_low / $bin}]} {$by <= $y_high / $bin} {incr by} {
            if {[info exists used($bx,$by)]} {
                set area [expr {$area + $used($bx,$by)}]
            }
        }
    }
    return [list $x_low $y_low $x_high $y_high $area]
}

# Search outward from a grid point for the emptiest place that an island fits
# Within 40 um the emptiest place wins, further out the nearest ring.
proc island_place {x y width height_rows} {
    global dbu
    set best {}
    set inner 0
    for {set outer [expr {40 * $dbu}]} {$outer <= 400 * $dbu} {incr outer [expr {20 * $dbu}]} {
        set step [expr {max(5 * $dbu, $outer / 8)}]
        for {set dx [expr {-$outer}]} {$dx <= $outer} {incr dx $step} {
            for {set dy [expr {-$outer}]} {$dy <= $outer} {incr dy $step} {
                set distance [expr {hypot($dx, $dy)}]
                if {$distance > $outer || ($inner > 0 && $distance <= $inner)} continue
                set found [island_fill [expr {$x + $dx}] [expr {$y + $dy}] $width $height_rows]
                if {$found eq -1} continue
                set score [expr {[lindex $found 4] + $distance * $distance / 4.0}]
                if {$best eq {} || $score < [lindex $best 0]} {
                    set best [list $score {*}$found]
                }
            }
        }
        if {$best ne {}} {
            return [lrange $best 1 4]
        }
        set inner $outer
    }
    error "no place for a spare island near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
}

# List an island's cells, with its tie cells in the middle
proc island_list {extra_repeaters} {
    global island_cells repeater tie_cell tie_loads db
    set cells {}
    set inputs 0
    foreach {master_name count} $island_cells {
        if {$master_name eq $repeater} {
            incr count $extra_repeaters
        }
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $master_name $master]
            if {$master_name eq "sg13g2_antennanp"} continue
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    incr inputs
                }
            }
        }
    }
    set ties [expr {int(ceil(double($inputs) / $tie_loads))}]
    set tie_cells [lrepeat $ties [list $tie_cell [$db findMaster $tie_cell]]]
    set middle [expr {[llength $cells] / 2}]
    return [concat [lrange $cells 0 [expr {$middle - 1}]] $tie_cells [lrange $cells $middle end]]
}

# Lay a regular grid over the core
set pitch [expr {[env_or SPARE_PITCH 170] * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $grid_rows}]
puts "spare grid: $columns by $grid_rows points, [format %.1f [expr {$step_x / $dbu}]] by [format %.1f [expr {$step_y / $dbu}]] um apart"

# Find each moment pin's haul to the north edge, and its middle
set haul_reach [expr {800 * $dbu}]
set haul_middles {}
foreach pin [north_moment_plan $block] {
    lassign $pin name north_x north_y
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set east_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set east_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set north_x [expr {round($north_x * $dbu)}]
    set north_y [expr {round($north_y * $dbu)}]
    if {abs($north_x - $east_x) + abs($north_y - $east_y) > $haul_reach} {
        lappend haul_middles [list [expr {($north_x + $east_x) / 2}] [expr {($north_y + $east_y) / 2}]]
    }
}
puts "moment hauls over 800 um: [llength $haul_middles]"

# Place the islands of the grid points that fall on rows first, then those that
# fall on macros, which move out to the channels
set row_width [expr {[env_or SPARE_ROW_WIDTH 16] * $dbu}]
set plain_rows [island_rows [island_list 0] $row_width]
set plain_width [expr {[rows_width $plain_rows] + 2 * $site_width}]
set points {}
set islands_taken {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
        set on_row [expr {[island_fill $x $y [expr {$site_width * 2}] 1] ne -1}]
        lappend points [list [format c%02d_r%02d $column $row] $x $y [expr {!$on_row}]]
    }
}
set points [lsort -integer -index 3 $points]

# Merge a point that moved to within half a pitch of an island already placed
set islands {}
foreach point $points {
    lassign $point name x y
    lassign [island_place $x $y $plain_width [llength $plain_rows]] x_low y_low x_high y_high
    set center_x [expr {($x_low + $x_high) / 2}]
    set center_y [expr {($y_low + $y_high) / 2}]
    set close 0
    foreach island $islands {
        if {hypot([lindex $island 1] - $center_x, [lindex $island 2] - $center_y) < $pitch / 2} {
            set close 1
            break
        }
    }
    if {$close} {
        puts "island $name merged with a neighbour"
        continue
    }
    lappend islands [list $name $center_x $center_y]
    lappend islands_taken [list $x_low $y_low $x_high $y_high]
}
puts "spare islands: [llength $islands]"

# Give each haul a repeater in the island nearest its middle
array set extra {}
foreach middle $haul_middles {
    lassign $middle x y
    set nearest {}
    foreach island $islands {
        set distance [expr {hypot([lindex $island 1] - $x, [lindex $island 2] - $y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 1]} {
            set nearest [list [lindex $island 0] $distance]
        }
    }
    set key [lindex $nearest 0]
    set extra($key) [expr {[info exists extra($key)] ? $extra($key) + 1 : 1}]
}

# Create the islands
# Spares are FIRM, so that legalization builds around them, and kept from the
# repairs and the tree builder.
set islands_taken {}
set kind_count [dict create]
set cell_count 0
foreach island $islands {
    lassign $island name x y
    set cells [island_list [expr {[info exists extra($name)] ? $extra($name) : 0}]]
    set rows_of_cells [island_rows $cells $row_width]
    set width [expr {[rows_width $rows_of_cells] + 2 * $site_width}]
    set found [island_place $x $y $width [llength $rows_of_cells]]
    lassign $found x_low y_low x_high y_high
    lappend islands_taken [list [expr {$x_low - $site_width * 2}] [expr {$y_low - $row_height}] [expr {$x_high + $site_width * 2}] [expr {$y_high + $row_height}]]

    set index_of [dict create]
    set placed {}
    set row_y $y_low
    foreach row $rows_of_cells {
        set segment [lindex [dict get $rows $row_y] 0]
        foreach candidate [dict get $rows $row_y] {
            if {[lindex $candidate 0] <= $x_low && $x_low < [lindex $candidate 1]} {
                set segment $candidate
            }
        }
        set cell_x [expr {$x_low + $site_width}]
        foreach cell $row {
            lassign $cell master_name master
            set kind [string range $master_name 7 end]
            dict incr index_of $kind
            set inst [odb::dbInst_create $block $master spare_${name}_${kind}_[expr {[dict get $index_of $kind] - 1}]]
            $inst setOrient [lindex $segment 2]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            dict incr kind_count $kind
            lappend placed $inst
            incr cell_x [$master getWidth]
        }
        incr row_y $row_height
    }

    # Tie the inputs, each tie cell to its nearest loads
    set tie_insts [lsearch -all -inline -glob [lmap inst $placed {$inst getName}] *_tielo_*]
    set tie_nets {}
    foreach tie_name $tie_insts {
        set tie [$block findInst $tie_name]
        set net [odb::dbNet_create $block [string map {_tielo_ _tie_} $tie_name]]
        [$tie findITerm $tie_pin] connect $net
        lappend tie_nets [list $net [$tie getLocation] 0]
    }
    foreach inst $placed {
        set master_name [[$inst getMaster] getName]
        if {$master_name eq $tie_cell || $master_name eq "sg13g2_antennanp"} continue
        lassign [$inst getLocation] inst_x inst_y
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            set choice -1
            set choice_distance 0
            for {set index 0} {$index < [llength $tie_nets]} {incr index} {
                lassign [lindex $tie_nets $index] net location loads
                if {$loads >= $tie_loads} continue
                set distance [expr {abs([lindex $location 0] - $inst_x) + abs([lindex $location 1] - $inst_y)}]
                if {$choice < 0 || $distance < $choice_distance} {
                    set choice $index
                    set choice_distance $distance
                }
            }
            lassign [lindex $tie_nets $choice] net location loads
            $iterm connect $net
            lset tie_nets $choice [list $net $location [expr {$loads + 1}]]
        }
    }
    foreach inst $placed {
        $inst setDoNotTouch 1
    }
    foreach tie $tie_nets {
        [lindex $tie 0] setDoNotTouch 1
    }
    incr cell_count [llength $placed]
}
global_connect

# Report the islands and their cells
set spares [expr {$cell_count - [dict get $kind_count tielo]}]
puts "spare cells: $spares in [llength $islands] islands, with [dict get $kind_count tielo] tie cells"
dict for {kind count} $kind_count {
    puts "  $kind $count"
}
set list [open $layout/reports/4_spares.txt w]
foreach island $islands {
    lassign $island name x y
    puts $list "$name [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] [expr {[info exists extra($name)] ? $extra($name) : 0}]"
}
close $list

save_step 4_spares
