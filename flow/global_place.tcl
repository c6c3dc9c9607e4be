# Global placement of nzega_meu

source flow/settings.tcl

open_step 3_scan

set density [env_or PLACE_DENSITY 0.60]

# Drop the buffers of synthesis, which were chosen before the cells had places
remove_buffers

# Keep each accumulator slice beside its macro
source flow/slice_regions.tcl

# Place once for wire length, to find where the flops and ports lie
global_placement -skip_io -density $density
source flow/pins.tcl

# Keep the sample input beside its pins
source flow/unit_regions.tcl

# Stitch the scan chains by place
source flow/scan_stitch.tcl

# Place again for timing and routing, with the chains
global_placement -timing_driven -routability_driven -density $density

# Move each scan gate to its far end: the head gate beside the first flop of its chain,
# the tail gate beside its scan_out pin. The gates are kept from repair, so the long
# wires must lie on the nets around them, which repair can buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
for {set index 0} {$index < 16} {incr index} {
    set head [$block findInst "scan_head_gate_$index"]
    foreach term [[[$head findITerm X] getNet] getITerms] {
        if {[$term isInputSignal]} {
            $head setLocation {*}[[$term getInst] getLocation]
        }
    }
    set tail [$block findInst "scan_tail_gate_$index"]
    set pin [lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0]
    set box [$pin getBBox]
    $tail setLocation [$box xMin] [$core yMin]
}

estimate_parasitics -placement
report_step 4_global_place
save_step 4_global_place
