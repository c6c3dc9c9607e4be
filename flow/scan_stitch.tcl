# Scan chains of nzega_meu, stitched by place

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set core_chains 15
set band_height 40.0
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

# Find the cell pin that drives a net
proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
# Returns the port's name and whether the clock arrives inverted.
proc clock_source {term} {
    set inverted 0
    while {1} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return [list "" $inverted]
        }
        foreach port [$net getBTerms] {
            return [list [$port getName] $inverted]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $inverted]
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set term [$inst findITerm A]
            }
            sg13g2_buf_* {
                set term [$inst findITerm A]
            }
            sg13g2_*lgcp_* {
                set term [$inst findITerm CLK]
            }
            default {
                return [list "" $inverted]
            }
        }
    }
}

# Tell a synchronizer's first stage: its data comes from another clock or a constant
proc first_stage {inst clock} {
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$driver eq ""} {
        return 1
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return 1
    }
    if {[string match sg13g2_sdf* $master]} {
        return [expr {[lindex [clock_source [$source findITerm CLK]] 0] ne $clock}]
    }
    return 0
}

# Order flops in bands from south to north, each band west to east and back
proc serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($::dbu * $::band_height))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Sort the scan flops by clock and edge
set dbu [$block getDbUnitsPerMicron]
set core_flops {}
set fabric_flops {}
set edge {}
set stage {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} continue
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    dict set edge $inst [expr {$inverted ? "falling" : "rising"}]
    dict set stage $inst [first_stage $inst $clock]
    switch $clock {
        clk { lappend core_flops $inst }
        hclk { lappend fabric_flops $inst }
        default { error "[$inst getName] is clocked by neither clk nor hclk" }
    }
}

# Split the core flops into strips of equal count, west to east
set by_x [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]
set by_x [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
set groups {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend groups [lrange $by_x $first $last]
}
lappend groups $fabric_flops

# Order each chain: falling-edge flops first, northwards, then rising-edge ones back south
# The tail must not be a synchronizer's first stage, so such a tail trades places
# with the nearest flop before it that is not one.
set chains {}
foreach group $groups {
    set falling {}
    set rising {}
    foreach inst $group {
        if {[dict get $edge $inst] eq "falling"} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set order [concat [serpentine $falling] [lreverse [serpentine $rising]]]
    for {set index [expr {[llength $order] - 1}]} {$index > 0 && [dict get $stage [lindex $order $index]]} {incr index -1} {}
    if {$index < [llength $order] - 1} {
        set tail [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $tail
    }
    lappend chains $order
}

# Gate a scan port with scan_en, so that it is quiet in functional mode
# The gates are kept from repair, which would otherwise fold them into other logic.
proc scan_gate {name input output} {
    set gate [odb::dbInst_create $::block $::and_master $name]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $::scan_enable
    [$gate findITerm X] connect $output
    $gate setDoNotTouch 1
    return $gate
}

# Give a flop's Q output a net, if nothing reads it yet
proc output_net {inst} {
    set term [$inst findITerm Q]
    if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $::block "[$inst getName]_scan"]
    }
    return [$term getNet]
}

# Stitch each chain from scan_in through the flops to scan_out
set report [open $layout/scan_chains.txt w]
set index 0
foreach order $chains {
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]

    set head_net [odb::dbNet_create $block "scan_head_$index"]
    scan_gate "scan_head_gate_$index" [$port_in getNet] $head_net
    set previous $head_net
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    set tail_net [odb::dbNet_create $block "scan_tail_$index"]
    $port_out disconnect
    $port_out connect $tail_net
    scan_gate "scan_tail_gate_$index" $previous $tail_net

    set clock [expr {$index < $core_chains ? "clk" : "hclk"}]
    puts $report "chain $index $clock [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName] [dict get $edge $inst]"
    }
    puts "scan: chain $index on $clock, [llength $order] flops"
    incr index
}
close $report

# Remove the buffers and tie cells that held scan_out low, now that they drive nothing
foreach pass {buffers ties} {
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                break
            }
        }
    }
}
