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
read_db [env_or HANDOFF_DATABASE $layout/8_final.odb]

# Take the corner's parasitics from the final extraction
# The final step extracts nominal parasitics as sign-off does; each corner's view
# carries them with its capacitance scale in the unit line.
set spef [write_corner_spef [env_or HANDOFF_SPEF $layout/8_final.spef] $corner $handoff/${design}_$corner.spef]
read_spef $spef

# Copy the constraints without the ports' driving cells
# write_timing_model counts a driving cell into every arc of its port, which the
# chip would then count a second time. The folders keep their places relative to
# each other, because a revision's constraints source the base ones by a relative path.
set view_sdc $work/sdc_$corner
foreach folder [lsort -unique [list constraints [file dirname $::env(SDC_FLOW)]]] {
    file mkdir $view_sdc/$folder
    foreach file [glob $folder/*.sdc] {
        set source [open $file]
        set text [read $source]
        close $source
        set target [open $view_sdc/$folder/[file tail $file] w]
        foreach line [split $text "\n"] {
            if {![string match set_driving_cell* $line]} {
                puts $target $line
            }
        }
        close $target
    }
}

# Write the timing view from the layout's constraints
# These leave test_mode and scan_en free, so the view holds the scan paths too and
# the chip selects the mode by its own case analysis.
set ::clock_tree_built 1
read_sdc $view_sdc/$::env(SDC_FLOW)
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
