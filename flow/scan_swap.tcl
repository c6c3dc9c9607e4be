# Scan flops for nzega_meu

source flow/settings.tcl

open_step 2_pdn

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the masters of each pair
set twins {}
foreach {plain scan} $scan_cells {
    dict set twins $plain [[ord::get_db] findMaster $scan]
}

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

# Replace a flop by a new one of another master, under the same name and nets
# The database swaps masters only between cells with the same pins.
proc replace_flop {inst master} {
    set block [$inst getBlock]
    set name [$inst getName]
    $inst rename "${name}_plain"
    set twin [odb::dbInst_create $block $master $name]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
        [$twin findITerm [[$term getMTerm] getName]] connect $net
    }
    odb::dbInst_destroy $inst
    return $twin
}

# Swap each plain flop for its scan twin, and enable scan from scan_en
# Scan flops that synthesis placed itself join too, unless their scan pins carry logic.
set swapped 0
set joined 0
set skipped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
        set inst [replace_flop $inst [dict get $twins $name]]
        incr swapped
    } elseif {[string match sg13g2_sdf* $name]} {
        set driver [driver_of [[$inst findITerm SCE] getNet]]
        if {$driver ne "" && [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
            lappend skipped [$inst getName]
            continue
        }
        [$inst findITerm SCE] disconnect
        incr joined
    } else {
        continue
    }
    [$inst findITerm SCE] connect $scan_enable
}
puts "scan: $swapped flops swapped, $joined scan flops of synthesis joined, [llength $skipped] left out"
foreach name $skipped {
    puts "scan: $name uses its scan pins for logic"
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
}

global_connect

save_step 3_scan
