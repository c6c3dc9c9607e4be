# Edits of a routed layout from its spare cells

# Note every cell of the start, fill included
proc note_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}

# Fail where a cell was added, removed, resized or moved, or fill changed
proc check_cells_kept {block start} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            lappend changed "added $name"
        } elseif {[lrange [dict get $start $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed "changed $name"
        }
    }
    if {[llength $changed] || [llength [$block getInsts]] != [dict size $start]} {
        error "the ECO changed cells: [lrange $changed 0 9]"
    }
    puts "cells: [dict size $start], none added, removed, resized or moved"
}

# Drop the wires of changed nets, so that the router lays them anew
proc drop_wires {nets} {
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Collect the free spare diodes of the islands
proc free_spare_diodes {block} {
    set diodes {}
    foreach inst [$block getInsts] {
        if {[string match spare_*_antennanp_* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
            lappend diodes $inst
        }
    }
    return $diodes
}

# Join the free spare diode nearest to the gate of each net
proc join_spare_diodes {nets} {
    global diodes dbu
    foreach net $nets {
        set gate {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set gate [$iterm getAvgXY]
            }
        }
        lassign $gate found gate_x gate_y
        set nearest {}
        foreach diode $diodes {
            lassign [$diode getLocation] diode_x diode_y
            set distance [expr {hypot($diode_x - $gate_x, $diode_y - $gate_y)}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $diode]
            }
        }
        if {$nearest eq {}} {
            error "no free spare diode left for [$net getName]"
        }
        set diode [lindex $nearest 1]
        set diodes [lsearch -all -inline -not -exact $diodes $diode]
        $diode setDoNotTouch 0
        [$diode findITerm A] connect $net
        puts "  [$net getName]: joined [$diode getName], [format %.1f [expr {[lindex $nearest 0] / $dbu}]] um from the gate"
    }
}

# Route the changed nets, then repair antennas with the spare diodes
# The router's own antenna cure would add diodes, so it is left out. Each round
# joins the free diode nearest to the gate of a net that breaks the rule, and
# routes the net again.
proc route_changes {nets folder step route_args} {
    global diodes
    set block [ord::get_db_block]
    set diodes [free_spare_diodes $block]
    drop_wires $nets
    global_route -end_incremental
    detailed_route {*}$route_args -output_drc $folder/reports/${step}_drc.rpt
    for {set round 1} {$round <= 3} {incr round} {
        set report $folder/reports/${step}_antennas_$round.rpt
        check_antennas -report_file $report
        set broken {}
        set source [open $report]
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} {
                set current $name
            } elseif {[regexp {VIOLATED} $line] && [info exists current]} {
                lappend broken $current
            }
        }
        close $source
        set broken [lsort -unique $broken]
        puts "antenna round $round: [llength $broken] nets break the rule"
        if {![llength $broken]} break
        global_route -start_incremental
        set repaired {}
        foreach name $broken {
            lappend repaired [$block findNet $name]
        }
        join_spare_diodes $repaired
        drop_wires $repaired
        global_route -end_incremental
        detailed_route {*}$route_args -output_drc $folder/reports/${step}_drc_$round.rpt
    }
}
