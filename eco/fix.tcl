# Revision 2 fix of nzega_meu from the spare cells of release 1.2's base

source flow/settings.tcl
source flow/corners.tcl
source eco/spare_edit.tcl

set fix $::env(FIX_DIR)
set ::clock_tree_built 1

# Open release 1.2's routed base under its flow constraints
read_libraries
read_db $layout/8_final.odb
read_sdc $::env(SDC_FLOW)
set_wires
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $fix
read_corner_spef $layout/8_final.spef $fix

# Write reports and results to the fix folder from here on
set layout $fix
report_step 9_fix_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [note_cells $block]
puts "start: [dict size $start] cells"

global_route -start_incremental

# Helpers for the ECO points
proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the base"
    }
    return $inst
}
proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $iterm
}
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    return $net
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Signals of the patch
# A signal is an existing net (with the cell that drives it) or a new net that
# a patch cell drives. A cut moves a load pin of the base onto a signal.
set signals [dict create]
set cuts {}
proc existing {name net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "[$net getName] has no driver"
    }
    dict set ::signals $name [list net $net [centre [$driver getInst]]]
}
proc cut {iterm name} {
    lappend ::cuts [list $iterm $name]
}

# Alternatives for each function of two inputs a and b and output y
# A mux with its select on b and b on the 1 side is an OR, an a21oi or an
# o21ai with a on both of its first inputs a NOR or a NAND. MUXN leaves the
# mux's 1 side on its tie, which gives b AND NOT a.
set functions [dict create \
    OR   {{or2_1 {A a B b X y}} {mux2_1 {A0 a A1 b S b X y}}} \
    NOR  {{nor2_1 {A a B b Y y}} {a21oi_1 {A1 a A2 a B1 b Y y}}} \
    NAND {{nand2_1 {A a B b Y y}} {o21ai_1 {A1 a A2 a B1 b Y y}}} \
    AND  {{and2_1 {A a B b X y}}} \
    XOR  {{xor2_1 {A a B b X y}}} \
    XNOR {{xnor2_1 {A a B b Y y}}} \
    INV  {{inv_1 {A a Y y}} {inv_4 {A a Y y}}} \
    INV4 {{inv_4 {A a Y y}}} \
    MUXN {{mux2_1 {S a A0 b X y}}}]

# Requests: each is a change's label and a list of choices, each choice a list
# of gates {function a b y}; the choice that lies nearest its points is taken.
set requests {}
proc request {change args} {
    lappend ::requests [list $change $args]
}
proc gate {function a b y} {
    return [list $function $a $b $y]
}

# Velocity: v1_q takes sat16(-v0_q)
# With p_i the OR of bits 0 to i-1, bit i of the negation is v_i XOR p_i. The
# ORs form a prefix tree of four levels whose polarity alternates, so that
# every kind of spare gate can serve and the path keeps to one cycle. The one
# overflow, -32768, turns into 32767 by ORing every low bit with its flag.
set engine g_eng\[0\].u_eng
for {set bit 0} {$bit < 16} {incr bit} {
    set source [cell "$engine.v0_q\[$bit\]\$_DFF_P_"]
    set target [cell "$engine.v1_q\[$bit\]\$_DFF_P_"]
    existing v$bit [net_of [pin $source Q]]
    cut [pin $target D] v_out$bit
}

# Prefix tree: names starting with n are inverted
# A net with many loads enters each gate as b, which an a21oi, o21ai or mux
# takes on one pin, so that no net exceeds the fanout limit of 8. The two
# hubs, p_4 and p_8, are driven by inv_4 spares to keep their slew within
# the limit over several islands.
foreach {function y a b} {
    NOR  v_n0_1 v0 v1  NOR v_n2_3 v2 v3  NOR v_n4_5 v4 v5  NOR v_n6_7 v6 v7
    NOR  v_n8_9 v8 v9  NOR v_n10_11 v10 v11  NOR v_n12_13 v12 v13
    INV  v_n2 v2 {}  INV v_n6 v6 {}  INV v_n8 v8 {}  INV v_n10 v10 {}  INV v_n14 v14 {}
    NAND v_p3 v_n0_1 v_n2  AND v_np4 v_n0_1 v_n2_3  INV4 v_p4 v_np4 {}
    NAND v_g4_6 v_n4_5 v_n6  NAND v_g4_7 v_n4_5 v_n6_7
    NAND v_g8_10 v_n8_9 v_n10  NAND v_g8_11 v_n8_9 v_n10_11  NAND v_g12_14 v_n12_13 v_n14
    AND  v_n8_10 v_n8_9 v_n10  AND v_n8_11 v_n8_9 v_n10_11
    NOR  v_np5 v4 v_p4  MUXN v_np6 v_p4 v_n4_5  NOR v_np7 v_g4_6 v_p4
    OR   v_p8 v_g4_7 v_p4  INV4 v_np8 v_p8 {}  INV4 v_np8_high v_p8 {}
    NOR  v_n8_12 v12 v_g8_11  MUXN v_n8_13 v_g8_11 v_n12_13  NOR v_n8_14 v_g12_14 v_g8_11
    NAND v_p9 v_n8 v_np8  NAND v_p10 v_n8_9 v_np8  NAND v_p11 v_n8_10 v_np8  NAND v_p12 v_n8_11 v_np8
    NAND v_p13 v_n8_12 v_np8_high  NAND v_p14 v_n8_13 v_np8_high  NAND v_p15 v_n8_14 v_np8_high
} {
    request velocity [list [gate $function $a $b $y]]
}

# Overflow flag in two copies, each driven strong for half of the low bits,
# and the sign bit
request velocity [list [gate INV v15 {} v_n15]]
foreach half {low high} {
    request velocity [list [gate OR v_n15 v_p15 v_min_n_$half]]
    request velocity [list [gate INV4 v_min_n_$half {} v_min_$half]]
}
request velocity [list [gate AND v_n15 v_p15 v_out15]]

# Low bits, each with the flag ORed in
# A bit whose prefix is inverted takes XNOR for XOR. Each bit may instead
# take the inverted result and a NAND with the inverted flag.
request velocity [list [gate OR v_min_low v0 v_out0]]
for {set bit 1} {$bit < 15} {incr bit} {
    set half [expr {$bit < 8 ? "low" : "high"}]
    set prefixes {1 v0 2 v_n0_1 3 v_p3 4 v_p4 5 v_np5 6 v_np6 7 v_np7 8 v_np8_high}
    set prefix [expr {[dict exists $prefixes $bit] ? [dict get $prefixes $bit] : "v_p$bit"}]
    set inverted [string match v_n* $prefix]
    set true [expr {$inverted ? "XNOR" : "XOR"}]
    set false [expr {$inverted ? "XOR" : "XNOR"}]
    request velocity [list [gate $true v$bit $prefix v_t$bit] [gate OR v_min_$half v_t$bit v_out$bit]] \
        [list [gate $false v$bit $prefix v_u$bit] [gate NAND v_u$bit v_min_n_$half v_out$bit]]
}

# Phase test: phase_ok_q also needs LOW_POWER clear
set phase [cell "$engine.phase_ok_q\$_DFF_P_"]
existing phase_test [net_of [pin $phase D]]
existing low_power [net_of [pin [cell "$engine.g_frame\[6\].g_flags.low_power\$_DFF_P_"] Q]]
cut [pin $phase D] phase_ok
request phase [list [gate INV low_power {} low_power_n]]
request phase [list [gate AND phase_test low_power_n phase_ok]]

# ID: a read of address 0 gives 0x32 in the low byte, where it gave 0x31
# Bit 0 is cleared and bit 1 set ahead of the two output buffers.
for {set bit 0} {$bit < 12} {incr bit} {
    existing a$bit [net_of [pin [cell "u_regs.data_addr\[$bit\]\$_DFFE_PN0P_"] Q]]
}
existing data_read [net_of [pin [cell {u_regs.data_read$_DFF_PN0_}] Q]]
foreach bit {0 1} {
    set buffer [[[$block findBTerm "hrdata\[$bit\]"] getNet] getFirstOutput]
    if {$buffer eq "NULL"} {
        error "hrdata\[$bit\] has no driver"
    }
    set input [pin [$buffer getInst] A]
    existing hrdata_old$bit [net_of $input]
    cut $input hrdata_new$bit
}
for {set pair 0} {$pair < 6} {incr pair} {
    request id [list [gate NOR a[expr {2 * $pair}] a[expr {2 * $pair + 1}] id_zero$pair]]
}
for {set quad 0} {$quad < 3} {incr quad} {
    request id [list [gate NAND id_zero[expr {2 * $quad}] id_zero[expr {2 * $quad + 1}] id_some$quad]]
}
request id [list [gate OR id_some0 id_some1 id_some01]]
request id [list [gate OR id_some01 id_some2 id_nonzero]]
request id [list [gate NOR id_some01 id_some2 id_zero]]
request id [list [gate AND hrdata_old0 id_nonzero hrdata_new0]]
request id [list [gate AND data_read id_zero id_read]]
request id [list [gate OR hrdata_old1 id_read hrdata_new1]]

# Collect the free spares by kind
# A spare is free while each input sits on its island's tie net and its output
# drives nothing.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+_r\d+)_(.+)_\d+$} [$inst getName] -> island kind]} continue
    if {$kind in {tie tielo antennanp}} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set open 0
            }
        } elseif {$net eq "NULL" || ![string match spare_${island}_tie_* [$net getName]]} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free $kind [list $inst [centre $inst] $island]
    }
}
dict for {kind spares} $free {
    puts "free spares: [llength $spares] $kind"
}

# Points of a gate: the drivers of its inputs and the loads of its output,
# where they are placed already
proc gate_points {a b y {self -1}} {
    set points {}
    foreach name [list $a $b] {
        if {$name ne {} && [dict exists $::signals $name]} {
            lappend points [lindex [dict get $::signals $name] 2]
        }
    }
    foreach entry $::cuts {
        if {[lindex $entry 1] eq $y} {
            lappend points [centre [[lindex $entry 0] getInst]]
        }
    }
    set index 0
    foreach gate $::assigned {
        lassign $gate change function input_a input_b output inst kind pins island location
        if {$index != $self} {
            if {$output in [list $a $b]} {
                lappend points $location
            }
            if {$y in [list $input_a $input_b]} {
                lappend points $location
            }
        }
        incr index
    }
    return $points
}
proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Find the nearest free spare of any kind that gives the function
proc nearest_spare {function target} {
    set best {}
    foreach option [dict get $::functions $function] {
        lassign $option kind pins
        if {![dict exists $::free $kind]} continue
        set index 0
        foreach spare [dict get $::free $kind] {
            set length [distance [lindex $spare 1] $target]
            if {$best eq {} || $length < [lindex $best 0]} {
                set best [list $length $kind $index $pins]
            }
            incr index
        }
    }
    if {$best eq {}} {
        error "no free spare left for a $function gate"
    }
    return $best
}
proc take_spare {kind index} {
    set spare [lindex [dict get $::free $kind] $index]
    dict set ::free $kind [lreplace [dict get $::free $kind] $index $index]
    return $spare
}

# Place each request's gates on spares, the nearest choice first
set assigned {}
set fallback [mean [lmap entry $cuts { centre [[lindex $entry 0] getInst] }]]
foreach entry $requests {
    lassign $entry change choices
    set best {}
    foreach choice $choices {
        set saved_free $free
        set saved_assigned $assigned
        set cost 0.0
        foreach gate $choice {
            lassign $gate function a b y
            set points [gate_points $a $b $y]
            set target [expr {[llength $points] ? [mean $points] : $fallback}]
            lassign [nearest_spare $function $target] length kind index pins
            lassign [take_spare $kind $index] inst location island
            lappend assigned [list $change $function $a $b $y $inst $kind $pins $island $location]
            set cost [expr {$cost + $length}]
        }
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $free $assigned]
        }
        set free $saved_free
        set assigned $saved_assigned
    }
    lassign $best cost free assigned
}

# Improve the placement by moving gates to free spares or swapping like ones
# A gate's delay is estimated from its kind and the half perimeter of the net
# that it drives, since a one-drive spare is slow on a long wire. The cost
# stresses the latest endpoints of the patch, and the wire length breaks ties.
set fixed_points [dict create]
dict for {name signal} $signals {
    dict lappend fixed_points $name [lindex $signal 2]
}
set endpoints {}
foreach entry $cuts {
    dict lappend fixed_points [lindex $entry 1] [centre [[lindex $entry 0] getInst]]
    lappend endpoints [lindex $entry 1]
}
set existing_signals [lsort -unique [lmap gate $assigned {
    lassign $gate change function a b
    lmap name [list $a $b] { expr {$name ne {} && [dict exists $signals $name] ? $name : [continue]} }
}]]
set existing_signals [lsort -unique [concat {*}$existing_signals]]
set users [dict create]
set index 0
foreach gate $assigned {
    lassign $gate change function a b y
    foreach name [lsort -unique [list $a $b $y]] {
        if {$name ne {}} {
            dict lappend users $name $index
        }
    }
    incr index
}
proc net_span {name} {
    set points [expr {[dict exists $::fixed_points $name] ? [dict get $::fixed_points $name] : {}}]
    foreach index [dict get $::users $name] {
        lappend points [lindex $::assigned $index 9]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}
set intrinsic {inv_1 0.20 inv_4 0.15 nand2_1 0.30 nor2_1 0.35 and2_1 0.40 or2_1 0.40 mux2_1 0.50 xor2_1 0.45 xnor2_1 0.45 a21oi_1 0.55 o21ai_1 0.50}
set per_um {inv_4 0.0010 a21oi_1 0.0045 o21ai_1 0.0045}

# Longest net that a driver may take before its slew nears the limit of
# 2.5 ns at the slow corner: about 300 um for a one-drive spare or a
# register, 900 um for inv_4
set reach_of {inv_4 900.0 a21oi_1 200.0 o21ai_1 200.0}
set register_reach 300.0
proc placement_cost {} {
    set arrival [dict create]
    set wire 0.0
    set over 0.0
    foreach name $::existing_signals {
        set over [expr {$over + max(0.0, [net_span $name] - $::register_reach)}]
    }
    foreach gate $::assigned {
        lassign $gate change function a b y inst kind
        set start 0.0
        foreach name [list $a $b] {
            if {$name ne {} && [dict exists $arrival $name]} {
                set start [expr {max($start, [dict get $arrival $name])}]
            }
        }
        set span [expr {[net_span $y] + 10.0 * [llength [dict get $::users $y]]}]
        set wire [expr {$wire + $span}]
        set limit [expr {[dict exists $::reach_of $kind] ? [dict get $::reach_of $kind] : 300.0}]
        set over [expr {$over + max(0.0, $span - $limit)}]
        set base [expr {[dict exists $::intrinsic $kind] ? [dict get $::intrinsic $kind] : 0.30}]
        set slope [expr {[dict exists $::per_um $kind] ? [dict get $::per_um $kind] : 0.0030}]
        dict set arrival $y [expr {$start + $base + $slope * $span}]
    }
    set cost 0.0
    foreach name $::endpoints {
        set cost [expr {$cost + [dict get $arrival $name] ** 4}]
    }
    return [expr {$cost + 0.001 * $wire + 10.0 * $over ** 2}]
}
set reach [expr {600 * $dbu}]

set current_cost [placement_cost]
for {set pass 1} {$pass <= 8} {incr pass} {
    set moves 0
    for {set index 0} {$index < [llength $assigned]} {incr index} {
        set gate [lindex $assigned $index]
        lassign $gate change function a b y inst kind pins island location
        set best {}
        set best_cost $current_cost

        # Try each free spare of a kind that gives the function
        foreach option [dict get $functions $function] {
            lassign $option new_kind new_pins
            if {![dict exists $free $new_kind]} continue
            set spare_index 0
            foreach spare [dict get $free $new_kind] {
                lassign $spare new_inst new_location new_island
                if {[distance $new_location $location] <= $reach} {
                    lset assigned $index [list $change $function $a $b $y $new_inst $new_kind $new_pins $new_island $new_location]
                    set cost [placement_cost]
                    if {$cost < $best_cost - 1e-6} {
                        set best_cost $cost
                        set best [list free $new_kind $spare_index]
                    }
                }
                incr spare_index
            }
        }
        lset assigned $index $gate

        # Try swapping with another gate of the same function
        for {set other 0} {$other < [llength $assigned]} {incr other} {
            set second [lindex $assigned $other]
            if {$other == $index || [lindex $second 1] ne $function} continue
            lset assigned $index [list {*}[lrange $gate 0 4] {*}[lrange $second 5 9]]
            lset assigned $other [list {*}[lrange $second 0 4] {*}[lrange $gate 5 9]]
            set cost [placement_cost]
            lset assigned $index $gate
            lset assigned $other $second
            if {$cost < $best_cost - 1e-6} {
                set best_cost $cost
                set best [list swap $other]
            }
        }

        # Take the best move
        if {$best eq {}} continue
        if {[lindex $best 0] eq "free"} {
            lassign $best how new_kind spare_index
            lassign [take_spare $new_kind $spare_index] new_inst new_location new_island
            set new_pins [lindex [lsearch -index 0 -inline [dict get $functions $function] $new_kind] 1]
            dict lappend free $kind [list $inst $location $island]
            lset assigned $index [list $change $function $a $b $y $new_inst $new_kind $new_pins $new_island $new_location]
        } else {
            set other [lindex $best 1]
            set second [lindex $assigned $other]
            lset assigned $index [list {*}[lrange $gate 0 4] {*}[lrange $second 5 9]]
            lset assigned $other [list {*}[lrange $second 0 4] {*}[lrange $gate 5 9]]
        }
        set current_cost $best_cost
        incr moves
    }
    puts "placement pass $pass: $moves moves, cost [format %.1f $current_cost]"
    if {!$moves} break
}
puts "patch: [llength $assigned] spare cells"

# Make the nets of the new signals
proc signal_net {name} {
    if {[dict exists $::signals $name]} {
        return [lindex [dict get $::signals $name] 1]
    }
    set net [odb::dbNet_create $::block fix_$name]
    dict set ::signals $name [list net $net {}]
    lappend ::touched $net
    return $net
}

# Wire each spare: inputs off their tie nets, output onto its signal
set touched {}
foreach gate $assigned {
    lassign $gate change function a b y inst kind pins island location
    $inst setDoNotTouch 0
    foreach {pin_name role} $pins {
        set iterm [pin $inst $pin_name]
        if {$role eq "y"} {
            $iterm connect [signal_net $y]
            continue
        }
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        lappend touched $tie
        set net [signal_net [expr {$role eq "a" ? $a : $b}]]
        $iterm connect $net
        lappend touched $net
    }
}

# Move the load pins of the ECO points onto the patch
set nets_file [open $fix/fix_nets.txt w]
puts $nets_file "# kind pin_or_net from_net to_net_or_driver"
foreach entry $cuts {
    lassign $entry iterm name
    set old [$iterm getNet]
    lappend touched $old
    $iterm disconnect
    $iterm connect [signal_net $name]
    puts $nets_file "cut [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] [[signal_net $name] getName]"
}
puts "cut [llength $cuts] load pins over to the patch"

# Stop where a net of the patch exceeds the fanout limit
set crowded {}
foreach net [lsort -unique $touched] {
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {$loads > 8 && ![string match spare_*_tie_* [$net getName]]} {
        lappend crowded "[$net getName] ($loads)"
    }
}
if {[llength $crowded]} {
    error "nets over the fanout limit of 8: $crowded"
}

# List the nets that the patch makes, with their drivers
foreach gate $assigned {
    lassign $gate change function a b y inst
    puts $nets_file "made [[lindex [dict get $signals $y] 1] getName] $change [$inst getName]"
}
close $nets_file

# Route the changed nets and cure antennas with spare diodes
route_changes [lsort -unique $touched] $fix 9_fix [env_or ECO_ROUTE_ARGS ""]
global_connect
check_cells_kept $block $start

# List the spare cells of the patch with their distance to their loads
set listing [open $fix/fix_cells.txt w]
puts $listing "# change function cell kind island x_um y_um loads farthest_load_um"
foreach gate $assigned {
    lassign $gate change function a b y inst kind pins island location
    lassign $location x y_position
    set net [lindex [dict get $signals $y] 1]
    set farthest 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre [$iterm getInst]] load_x load_y
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y_position))}]
        incr loads
    }
    puts $listing "$change $function [$inst getName] $kind $island [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y_position / $dbu}]] $loads [format %.1f [expr {$farthest / $dbu}]]"
}
close $listing

save_step 8_final
write_verilog $fix/8_final.v

# Time the fixed layout at the slow corner's capacitance
# The final timing, as sign-off extracts it, follows in a step of its own.
set repair_rules [write_corner_rules slow $fix/rules_slow.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $repair_rules
write_spef $fix/9_fix_final.spef
read_spef $fix/9_fix_final.spef
report_step 9_fix_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $fix/reports/9_fix_electrical.txt
