# Hand-off views of nzega_meu

source flow/settings.tcl
source flow/corners.tcl

set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $handoff $work

# Read this corner's libraries alone
# With several corners loaded, every timing model gets the slow corner's delays.
read_corner_libraries $corner
read_db $layout/8_final.odb

# Scale the capacitance columns of the extraction rules
# Each row of a coupling table holds distance, coupling, fringe and resistance. The
# RESOVER tables hold resistance alone and are copied as they are.
set scale [dict get $corners $corner capacitance]
set rules $work/rules_$corner.rules
set source [open $platform/rcx_patterns.rules]
set target [open $rules w]
set resistance_table 0
while {[gets $source line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
        set resistance_table [expr {$table eq "RESOVER"}]
    } elseif {!$resistance_table && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
        lassign $line distance coupling fringe resistance
        set line "$distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance"
    }
    puts $target $line
}
close $source
close $target

# Extract the corner's parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $handoff/${design}_$corner.spef
read_spef $handoff/${design}_$corner.spef

# Copy the constraints without the ports' driving cells
# write_timing_model counts a driving cell into every arc of its port, which the
# chip would then count a second time.
set view_sdc $work/sdc_$corner
file mkdir $view_sdc
foreach file [glob constraints/*.sdc] {
    set source [open $file]
    set text [read $source]
    close $source
    set target [open $view_sdc/[file tail $file] w]
    foreach line [split $text "\n"] {
        if {![string match set_driving_cell* $line]} {
            puts $target $line
        }
    }
    close $target
}

# Write the timing view from the layout's constraints
# These leave test_mode and scan_en free, so the view holds the scan paths too and
# the chip selects the mode by its own case analysis.
set ::clock_tree_built 1
read_sdc $view_sdc/[file tail $::env(SDC_FLOW)]
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
puts "wrote $handoff/${design}_$corner.lib"

if {$corner ne "slow"} {
    exit
}

# Write the abstract and the routed netlist without fill
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
puts "wrote $handoff/$design.lef"
write_verilog -remove_cells $fill_cells $handoff/$design.v

# Write the constraints of each mode with the port budgets resolved at the slow corner
read_sdc -mode func $::env(SDC_FUNC)
write_sdc -mode func $handoff/${design}_func.sdc
puts "wrote $handoff/${design}_func.sdc"
read_sdc -mode shift $::env(SDC_SHIFT)
write_sdc -mode shift $handoff/${design}_shift.sdc
puts "wrote $handoff/${design}_shift.sdc"
