# North-edge plan of the moment bus

# Give each moment pin its place on the north edge, as {name x y} in microns
# The bus turns the northeast corner with its order kept, so the southmost pin
# of the east edge becomes the eastmost of the north edge. The pins spread over
# the east region, from 20 um east of the macro array to 20 um short of the
# core's east edge, on Metal2 tracks.
proc north_moment_plan {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set array_east [$core xMin]
    foreach inst [$block getInsts] {
        if {[string match *2P* [[$inst getMaster] getName]]} {
            set array_east [expr {max($array_east, [[$inst getBBox] xMax])}]
        }
    }
    set moment {}
    foreach bterm [$block getBTerms] {
        if {[string match mom_* [$bterm getName]]} {
            lappend moment [list [$bterm getName] [[$bterm getBBox] yMin]]
        }
    }
    set moment [lsort -integer -index 1 $moment]

    set track 0.48
    set west [expr {$array_east / double($dbu) + 20}]
    set east [expr {[$core xMax] / double($dbu) - 20}]
    set pitch [expr {floor(($east - $west) / ([llength $moment] - 1) / $track) * $track}]
    set pin_y [expr {[[$block getDieArea] yMax] / double($dbu) - 0.36}]
    set pin_x [expr {floor($east / $track) * $track}]
    set plan {}
    foreach pin $moment {
        lappend plan [list [lindex $pin 0] $pin_x $pin_y]
        set pin_x [expr {$pin_x - $pitch}]
    }
    return $plan
}
