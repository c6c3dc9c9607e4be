# Core utilization of nzega_meu

source flow/settings.tcl

set step [env_or CHECK_STEP 8_final]
set utilization_limit 80.0

puts "measuring the core utilization of $step"
read_db $layout/$step.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, leaving out fill
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros_placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros_placed
    } elseif {[$master getName] ni $fill_cells} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# Relate them to the core and to the room that the macros leave
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "core %.0f um2" $core_area]
puts [format "%d cells %.0f um2, %d macros %.0f um2" $cells $cell_area $macros_placed $macro_area]
puts [format "cells fill %.1f%% of the core outside the macros" $cell_density]

if {$utilization > $utilization_limit} {
    puts [format "FAIL utilization: cells and macros cover %.1f%% of the core, at most %.0f%%" $utilization $utilization_limit]
    exit 1
}
puts [format "PASS utilization: cells and macros cover %.1f%% of the core, at most %.0f%%" $utilization $utilization_limit]
