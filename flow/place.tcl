# Repair and detailed placement of nzega_meu

source flow/settings.tcl

# Start from the scan enable tree, or from the spares where no tree is built
open_step [env_or PLACE_FROM 4_scan_en]
estimate_parasitics -placement

# Buffer the ports, and split the loads of tie cells
buffer_ports

# Buffer the scan ports too, which buffer_ports passes over because their gates
# are kept from repair. Each gate is freed for the insertion alone.
set block [ord::get_db_block]
for {set index 0} {$index < 16} {incr index} {
    set head [$block findInst "scan_head_gate_$index"]
    set in_net [[$head findITerm A] getNet]
    if {[$in_net getBTerms] ne ""} {
        $head setDoNotTouch 0
        insert_buffer -buffer_cell sg13g2_buf_2 -net [$in_net getName] \
            -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
        $head setDoNotTouch 1
    }
    set tail [$block findInst "scan_tail_gate_$index"]
    set out_net [[$tail findITerm X] getNet]
    if {[$out_net getBTerms] ne ""} {
        $tail setDoNotTouch 0
        insert_buffer -buffer_cell sg13g2_buf_2 -net [$out_net getName] \
            -buffer_name scan_out_buffer_$index -net_name scan_out_buffered_$index
        $tail setDoNotTouch 1
    }
}
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# Repair slew, load and fan-out, which gives scan_en and the resets their buffer trees
repair_design

# Legalize
detailed_placement

# Repair setup against ideal clocks, then the limits that its new buffers break
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_args
repair_design

# Legalize again
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_step 5_place
save_step 5_place
