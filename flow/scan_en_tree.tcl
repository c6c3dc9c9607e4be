# Scan enable tree of nzega_meu

source flow/settings.tcl

open_step 4_spares

set block [ord::get_db_block]
set db [ord::get_db]
# Keep every driver within the library's fan-out limit of 8, which repair
# would otherwise meet by rebuilding the tree from its smallest buffers
set leaf_fanout [env_or SCAN_EN_LEAF_FANOUT 8]
set branch_fanout [env_or SCAN_EN_BRANCH_FANOUT 8]

# Walk from the pin to the sinks
# Placement's repair left scan_en an untimed tree of small buffers and
# inverters, dozens of levels deep. Its cells are collected for removal, and
# each sink keeps the polarity that it had behind them.
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
    error "scan_en_tree: no port scan_en"
}
set root_net [$port getNet]
set old_cells {}
set old_nets {}
set sinks(0) {}
set sinks(1) {}
set queue [list [list $root_net 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind] && ![string match "spare_*" [$inst getName]]} {
            if {[$inst isDoNotTouch]} {
                error "scan_en_tree: tree cell [$inst getName] is kept from change"
            }
            lappend old_cells $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend old_nets [$out getNet]
                    lappend queue [list [$out getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
                }
            }
        } else {
            lappend sinks($inverted) $term
        }
    }
}
puts "scan_en_tree: [llength $sinks(0)] sinks of scan_en, [llength $sinks(1)] of its inverse, behind [llength $old_cells] old buffers and inverters"

# Count the sinks by kind for the report
array set kinds {}
foreach polarity {0 1} {
    foreach term $sinks($polarity) {
        set key "[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName][expr {$polarity ? " (inverted)" : ""}]"
        if {![info exists kinds($key)]} {
            set kinds($key) 0
        }
        incr kinds($key)
    }
}

# Take the old tree out
# The scan port gates are kept from repair, so each is freed for the rewiring alone.
set kept_sinks {}
foreach polarity {0 1} {
    foreach term $sinks($polarity) {
        if {[[$term getInst] isDoNotTouch]} {
            lappend kept_sinks [$term getInst]
            [$term getInst] setDoNotTouch 0
        }
        $term disconnect
    }
}
foreach inst $old_cells {
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
    odb::dbNet_destroy $net
}

source flow/fanout_tree.tcl
set tree_prefix scan_en

set report(levels) {}
set report(fanouts) {}

# Build the leaves
# Leaves take up to SCAN_EN_LEAF_FANOUT sinks on sg13g2_buf_4, branches up to
# SCAN_EN_BRANCH_FANOUT leaves on sg13g2_buf_8, and trunk levels of
# sg13g2_buf_16 follow until the root's fan-out is reached. The inverted sinks
# get leaves of their own under one sg13g2_inv_4. Repair later sizes the
# drivers and buffers the long wires against the shift budget.
set loads [lmap term $sinks(0) {concat [term_place $term] [list $term]}]
set true_loads [drive_groups $loads $leaf_fanout sg13g2_buf_4 leaf]
set inverse_top {}
if {[llength $sinks(1)]} {
    set loads [lmap term $sinks(1) {concat [term_place $term] [list $term]}]
    set inverse_leaves [drive_groups $loads $leaf_fanout sg13g2_buf_4 inverse_leaf]
    set inverse_top [drive_groups $inverse_leaves [llength $inverse_leaves] sg13g2_inv_4 inverse]
}

# Branches, then trunk levels until the root's fan-out is reached
set true_loads [drive_groups $true_loads $branch_fanout sg13g2_buf_8 branch]
set level 0
while {[llength $true_loads] > $branch_fanout} {
    set true_loads [drive_groups $true_loads $branch_fanout sg13g2_buf_16 trunk$level]
    incr level
}

# Root beside the pin, just inside the core
set core [$block getCoreArea]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
set root_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
set root_master [$db findMaster sg13g2_buf_16]
set root [odb::dbInst_create $block $root_master scan_en_root]
$root setLocation [expr {$root_x - [$root_master getWidth] / 2}] [expr {$root_y - [$root_master getHeight] / 2}]
$root setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block scan_en_root_net]
$trunk_net setSigType SIGNAL
[$root findITerm A] connect $root_net
[$root findITerm X] connect $trunk_net
foreach load [concat $true_loads $inverse_top] {
    [lindex $load 2] connect $trunk_net
}
dict incr report(levels) "root sg13g2_buf_16"
foreach inst $kept_sinks {
    $inst setDoNotTouch 1
}


dict lappend report(fanouts) root [expr {[llength $true_loads] + [llength $inverse_top]}]

# Report the sinks and the levels
set handle [open $layout/reports/scan_en_tree.txt w]
puts $handle "scan_en tree, built from the placed sinks (flow/scan_en_tree.tcl)"
puts $handle "old tree removed: [llength $old_cells] buffers and inverters"
puts $handle "sinks by pin:"
foreach key [lsort [array names kinds]] {
    puts $handle [format "  %-40s %6d" $key $kinds($key)]
}
puts $handle "drivers by level (level, cell, count, fan-out min/mean/max):"
dict for {key count} $report(levels) {
    set fanouts [dict get $report(fanouts) [lindex $key 0]]
    set mean [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}]
    puts $handle [format "  %-14s %-14s %5d   %d / %.1f / %d" {*}$key $count \
        [tcl::mathfunc::min {*}$fanouts] $mean [tcl::mathfunc::max {*}$fanouts]]
}
close $handle
puts "scan_en_tree: [dict size $report(levels)] kinds of driver, report in $layout/reports/scan_en_tree.txt"

estimate_parasitics -placement
report_step 4_scan_en
save_step 4_scan_en
