# Floorplan of nzega_meu

source flow/settings.tcl

read_libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FLOW)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Find the placement site
foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite CoreSite]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Round down, or up, to a multiple of a grid
proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# Sum the area of cells and macros
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Size the core from the starting utilization and the aspect ratio
set utilization [expr {[env_or CORE_UTILIZATION 62] / 100.0}]
set aspect [env_or CORE_ASPECT 1.4]
set core_height [expr {sqrt($area / $utilization / $aspect)}]
set core_width [expr {$aspect * $core_height}]
set core_width [snap [env_or CORE_WIDTH $core_width] $site_width]
set core_height [snap [env_or CORE_HEIGHT $core_height] $row_height]
puts "cells and macros [format %.0f $area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"
set record [open $layout/floorplan.txt w]
puts $record "netlist_area_um2 [format %.1f $area]"
puts $record "core_width_um $core_width"
puts $record "core_height_um $core_height"
puts $record "utilization_target [expr {$utilization * 100}]"
puts $record "aspect_target $aspect"
puts $record "pinned [expr {[env_or CORE_WIDTH ""] ne "" || [env_or CORE_HEIGHT ""] ne ""}]"
close $record

# Leave room for the supply ring, with the core on the site and row grid
set margin [env_or CORE_MARGIN 20]
set core_x [snap_up $margin $site_width]
set core_y [snap_up $margin $row_height]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Sort the macros by their place in the design
set history {}
set sums {}
set phase {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {g_acc\\?\[(\d+)\\?\]} $name -> index]} {
        dict set sums $index $inst
    } elseif {[regexp {g_hist\\?\[(\d+)\\?\]} $name -> index]} {
        dict set history $index $inst
    } elseif {[regexp {u_phase.*u_buf(\d)} $name -> index]} {
        dict set phase $index $inst
    } else {
        error "macro $name belongs to no group of the floorplan"
    }
}
if {[dict size $sums] != 16 || [dict size $history] != 6 || [dict size $phase] != 2} {
    error "expected 16 sum, 6 history and 2 phase macros, found [dict size $sums], [dict size $history] and [dict size $phase]"
}

# Assign the slots of the array, by column and row from R1 (south) to R8
# Column 1 holds history, with R4 and R5 left open for the lag multipliers.
# Column 2 holds the lag 0 and lag 1 sums, column 3 the lag 2 and lag 3 sums.
set slots [list \
    1 1 [dict get $history 0]  1 2 [dict get $history 1]  1 3 [dict get $history 2] \
    1 6 [dict get $history 3]  1 7 [dict get $history 4]  1 8 [dict get $history 5] \
    2 1 [dict get $sums 0]   2 2 [dict get $sums 1]   2 3 [dict get $sums 2]   2 4 [dict get $sums 3] \
    2 5 [dict get $sums 4]   2 6 [dict get $sums 5]   2 7 [dict get $sums 10]  2 8 [dict get $sums 11] \
    3 1 [dict get $sums 6]   3 2 [dict get $sums 7]   3 3 [dict get $sums 12]  3 4 [dict get $sums 13] \
    3 5 [dict get $sums 8]   3 6 [dict get $sums 9]   3 7 [dict get $sums 14]  3 8 [dict get $sums 15]]

# Size the array: four channels between eight rows
set array_master [[dict get $sums 0] getMaster]
set macro_width [um [$array_master getWidth]]
set macro_height [um [$array_master getHeight]]
set channel [expr {($core_height - 8 * $macro_height) / 4}]
if {$channel < 60} {
    error "channels of [format %.1f $channel] um leave no room for the slices"
}
set lag_strip [env_or LAG_STRIP 450]
set column_gap [env_or COLUMN_GAP 70]
puts "array channels [format %.1f $channel] um high"

# Place the columns west to east after the lag strip
set column_x {}
for {set column 0} {$column < 3} {incr column} {
    set x [expr {$core_x + $lag_strip + $column * ($macro_width + $column_gap)}]
    lappend column_x [expr {$core_x + [snap_up [expr {$x - $core_x}] $site_width]}]
}

# Place the rows south to north on the row grid
# Odd rows are mirrored so that their pins face north, even rows face south, so R1
# and R8 face inwards from the core edges and the pairs in between stand back to back.
set row_y [dict create 1 0.0]
dict set row_y 2 [snap [expr {$macro_height + $channel}] $row_height]
dict set row_y 3 [snap_up [expr {[dict get $row_y 2] + $macro_height}] $row_height]
dict set row_y 4 [snap [expr {3 * $macro_height + 2 * $channel}] $row_height]
dict set row_y 5 [snap_up [expr {[dict get $row_y 4] + $macro_height}] $row_height]
dict set row_y 6 [snap [expr {5 * $macro_height + 3 * $channel}] $row_height]
dict set row_y 7 [snap_up [expr {[dict get $row_y 6] + $macro_height}] $row_height]
dict set row_y 8 [snap [expr {$core_height - $macro_height}] $row_height]

foreach {column row inst} $slots {
    set x [lindex $column_x [expr {$column - 1}]]
    set y [expr {$core_y + [dict get $row_y $row]}]
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Place the phase buffers in the northeast, pins facing south
# They stand below the north edge, which is kept for the moment bus of the later
# revision, and away from the east edge, which carries the moment pins. Where the
# east region is too narrow for both side by side, the second stands below the first.
set buffer_master [[dict get $phase 0] getMaster]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]
set north_gap [env_or PHASE_NORTH_GAP 60]
set east_gap [env_or PHASE_EAST_GAP 120]
set array_east [expr {[lindex $column_x 2] + $macro_width - $core_x}]
set step_x [snap_up [expr {$buffer_width + $column_gap}] $site_width]
set step_y [snap_up [expr {$buffer_height + $column_gap}] $row_height]
set buffer_y [snap [expr {$core_height - $north_gap - $buffer_height}] $row_height]
set buffer_x [snap [expr {$core_width - $east_gap - $buffer_width - $step_x}] $site_width]
set places [list $buffer_x $buffer_y [expr {$buffer_x + $step_x}] $buffer_y]
if {$buffer_x < $array_east + $column_gap} {
    set buffer_x [snap [expr {$core_width - $east_gap - $buffer_width}] $site_width]
    set places [list $buffer_x $buffer_y $buffer_x [expr {$buffer_y - $step_y}]]
}
if {$buffer_x < $array_east + $column_gap} {
    error "the east region is too narrow for the phase buffers"
}
foreach index {0 1} {x y} $places {
    set inst [dict get $phase $index]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Cut the rows under the macros, and the stubs that are too short to use
cut_rows -halo_width_x 5 -halo_width_y 3.78 -row_min_width 14

source flow/pins.tcl

save_step 1_floorplan
