# Placement region of the sample input

# Hold the sample input's port side beside its pins on the west edge
# Left free, the placer pulls the write side of the sample FIFO toward the
# array in the centre channel, so the sample handshake (smp_valid in, smp_ready
# out) crosses half the die. The gates from the smp_* inputs up to the first
# registers' data pins, those registers, and the cone of smp_ready join a region
# around the pins, sized for half density. Reset and configuration logic stays
# out, because it serves the rest of the die.
set block [ord::get_db_block]
set tech_units [[ord::get_db_tech] getDbUnitsPerMicron]
set sample_density [env_or SAMPLE_REGION_DENSITY 0.5]

# Tell a data input of a register, where the search stops
proc is_register_data {term} {
    set inst [$term getInst]
    expr {[$inst findITerm CLK] ne "NULL" && [[$term getMTerm] getName] eq "D"}
}

# Walk forward from the sample inputs to the registers
set members [dict create]
set queue {}
foreach port [$block getBTerms] {
    if {[string match smp_* [$port getName]] && [$port getIoType] eq "INPUT"} {
        lappend queue [$port getNet]
    }
}
set seen_nets [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen_nets [$net getName]]} continue
    dict set seen_nets [$net getName] 1
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[stops_search $inst]} {
            if {[is_register_data $term]} {
                dict set members [$inst getName] $inst
            }
            continue
        }
        if {[dict exists $members [$inst getName]]} continue
        dict set members [$inst getName] $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Add the register behind smp_ready and the gates between
set ready_net [[$block findBTerm smp_ready] getNet]
foreach term [$ready_net getITerms] {
    if {[$term isOutputSignal]} {
        set driver [$term getInst]
        if {![stops_search $driver]} {
            dict set members [$driver getName] $driver
            dict for {name inst} [fan_in_gates [lmap t [$driver getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}]] {
                dict set members $name $inst
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match {u_sample.smp_ready*} [string map {\\ ""} [$inst getName]]]} {
        dict set members [$inst getName] $inst
    }
}
if {[dict size $members] == 0} {
    error "unit_regions: no cell behind the sample inputs"
}

# Size the region on the west edge, centred on the sample pins
set area 0.0
set registers 0
dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {[$inst findITerm CLK] ne "NULL"} {
        incr registers
    }
}
set pin_low inf
set pin_high -inf
foreach port [$block getBTerms] {
    if {![string match smp_* [$port getName]]} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    set pin_low [expr {min($pin_low, [$box yMin])}]
    set pin_high [expr {max($pin_high, [$box yMax])}]
}
set core [$block getCoreArea]
set height [expr {$pin_high - $pin_low}]
set width [expr {round($area / $sample_density / $height)}]
set region [odb::dbRegion_create $block sample_input]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $pin_low [expr {[$core xMin] + $width}] $pin_high
set group [odb::dbGroup_create $region sample_input]
dict for {name inst} $members {
    $group addInst $inst
}
puts [format "sample input: region %.1f x %.1f um at the west edge, %d registers and %d gates" \
    [expr {$width / double($tech_units)}] [expr {$height / double($tech_units)}] \
    $registers [expr {[dict size $members] - $registers}]]
