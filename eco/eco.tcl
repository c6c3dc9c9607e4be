# Moment bus ECO of nzega_meu

source flow/settings.tcl
source flow/corners.tcl
source flow/moment_bus.tcl
source eco/spare_edit.tcl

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

set start [note_cells $block]
puts "start: [dict size $start] cells"

global_route -start_incremental

# Move the moment pins to the north edge, on Metal2
set moved_nets {}
foreach pin [north_moment_plan $block] {
    lassign $pin name pin_x pin_y
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $pin_x $pin_y] -pin_size {0.2 0.72}
    lappend moved_nets [[$block findBTerm $name] getNet]
}
puts "moved [llength $moved_nets] pins to the north edge"

# Collect the free spare repeaters, one held back in every island
# A spare is free while its input sits on its island's tie net.
set free_repeaters {}
set island_repeaters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_buf_4_\d+$} [$inst getName] -> island]} continue
    set tie [[$inst findITerm A] getNet]
    if {$tie eq "NULL" || ![string match spare_${island}_tie_* [$tie getName]]} continue
    dict lappend island_repeaters $island $inst
}
dict for {island insts} $island_repeaters {
    lappend free_repeaters {*}[lrange [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] 1 end]
}
puts "free spare repeaters: [llength $free_repeaters] in [dict size $island_repeaters] islands"

# List each long haul with its middle
# The far end of an output's haul is its driver, that of an input its load.
set repeater_reach [expr {800 * $dbu}]
set hauls {}
foreach net $moved_nets {
    set bterm [lindex [$net getBTerms] 0]
    set ends [$net getITerms]
    if {[llength $ends] != 1} {
        error "[$net getName] has [llength $ends] cell pins, where one was expected"
    }
    lassign [[lindex $ends 0] getAvgXY] found end_x end_y
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {abs($pin_x - $end_x) + abs($pin_y - $end_y)}]
    if {$length > $repeater_reach} {
        lappend hauls [list $net $bterm [expr {($pin_x + $end_x) / 2}] [expr {($pin_y + $end_y) / 2}] $length]
    }
}

# Give each haul the free spare repeater nearest its middle, the closest pairs first
set pairs {}
foreach haul $hauls {
    lassign $haul net bterm middle_x middle_y
    foreach spare $free_repeaters {
        lassign [[$spare findITerm A] getAvgXY] found spare_x spare_y
        lappend pairs [list [expr {hypot($spare_x - $middle_x, $spare_y - $middle_y)}] [$net getName] [$spare getName]]
    }
}
set taken_hauls [dict create]
set taken_spares [dict create]
set repeaters [open $eco/repeaters.txt w]
puts $repeaters "# port spare kind x_um y_um middle_x_um middle_y_um from_middle_um haul_um"
set touched_nets {}
set bypassed {}
set haul_index 0
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance net_name spare_name
    if {[dict exists $taken_hauls $net_name] || [dict exists $taken_spares $spare_name]} continue
    dict set taken_hauls $net_name 1
    dict set taken_spares $spare_name 1
    foreach haul $hauls {
        if {[[lindex $haul 0] getName] eq $net_name} break
    }
    lassign $haul net bterm middle_x middle_y length
    set spare [$block findInst $spare_name]
    set input [$spare findITerm A]
    set tie [$input getNet]

    # Keep the port's name on the net at the pin
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $tie setDoNotTouch 1
    set port_name [$net getName]
    set far_end [lindex [$net getITerms] 0]
    if {[$bterm getIoType] eq "OUTPUT"} {
        $net rename mom_haul_$haul_index
        set pin_net [odb::dbNet_create $block $port_name]
        $bterm disconnect
        $bterm connect $pin_net
        $input connect $net
        [$spare findITerm X] connect $pin_net
    } else {
        set pin_net $net
        set net [odb::dbNet_create $block mom_haul_$haul_index]
        $far_end disconnect
        $far_end connect $net
        $input connect $pin_net
        [$spare findITerm X] connect $net
        # A delay cell at the far end held the east pin's hold; the haul's own
        # delay now does, so the repeater drives the delay cell's loads itself
        # and the delay cell, still driven, drives nothing.
        set far_cell [$far_end getInst]
        if {[string match sg13g2_dlygate* [[$far_cell getMaster] getName]]} {
            set delayed [[$far_cell findITerm X] getNet]
            foreach load [$delayed getITerms] {
                if {[$load getInst] ne $far_cell} {
                    $load disconnect
                    $load connect $net
                }
            }
            lappend bypassed [list [$bterm getName] [$far_cell getName] $delayed]
            lappend touched_nets $delayed
        }
    }
    lappend touched_nets $net $pin_net $tie
    incr haul_index

    lassign [$spare getLocation] spare_x spare_y
    puts $repeaters "[$bterm getName] $spare_name [[$spare getMaster] getName] [format %.2f [expr {$spare_x / double($dbu)}]] [format %.2f [expr {$spare_y / double($dbu)}]] [format %.2f [expr {$middle_x / double($dbu)}]] [format %.2f [expr {$middle_y / double($dbu)}]] [format %.1f [expr {$distance / $dbu}]] [format %.1f [expr {$length / double($dbu)}]]"
}
close $repeaters
if {$haul_index != [llength $hauls]} {
    error "[llength $hauls] hauls, but only $haul_index spare repeaters"
}
puts "repeated $haul_index hauls with spare buffers"

# Route the moved nets, the new ones and the ties that lost a load
route_changes [concat $moved_nets $touched_nets] $eco 9_eco [env_or ECO_ROUTE_ARGS ""]
global_connect

# Take each bypassed delay cell's output off its net, which now has no load and no wire
foreach entry $bypassed {
    lassign $entry port cell_name delayed
    [[$block findInst $cell_name] findITerm X] disconnect
    odb::dbNet_destroy $delayed
    puts "$port: the repeater drives the loads of delay cell $cell_name, whose output is now open"
}

check_cells_kept $block $start

save_step 8_final
write_verilog $eco/8_final.v

# Time the ECO layout at the slow corner's capacitance
# The final timing, as sign-off extracts it, follows in a step of its own.
set repair_rules [write_corner_rules slow $eco/rules_slow.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $repair_rules
write_spef $eco/9_eco_final.spef
read_spef $eco/9_eco_final.spef
report_step 9_eco_final
