# Read registers of the two-port macros

# Return the clock pins of the registers that a macro's read port feeds,
# through any buffer or inverter that repair put on the read data
proc read_register_clocks {macro} {
    set clock_pins {}
    foreach term [$macro getITerms] {
        if {![string match A_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        set loads [[$term getNet] getITerms]
        while {[llength $loads]} {
            set loads [lassign $loads load]
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            set clock_pin [$load_inst findITerm CLK]
            if {$clock_pin ne "NULL"} {
                lappend clock_pins $clock_pin
            } elseif {[regexp {^sg13g2_(buf|inv)_} [[$load_inst getMaster] getName]]} {
                foreach output [$load_inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set loads [concat $loads [[$output getNet] getITerms]]
                    }
                }
            }
        }
    }
    return [lsort -unique $clock_pins]
}
