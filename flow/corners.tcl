# Timing corners of the views and checks

# Library names and capacitance scale of each corner
# The platform's extraction rules are nominal only, so the slow corner takes every
# capacitance 12% up (max RC) and the fast corner 12% down (min RC), with the
# resistance left nominal.
set corners {
    slow {cells slow_1p08V_125C memories slow_1p08V_125C capacitance 1.12}
    typ  {cells typ_1p20V_25C   memories typ_1p20V_25C   capacitance 1.00}
    fast {cells fast_1p32V_m40C memories fast_1p32V_m55C capacitance 0.88}
}

# Read the cell and memory libraries of one corner alone
proc read_corner_libraries {corner} {
    global corners platform sram macros
    set setting [dict get $corners $corner]
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $setting cells].lib
    foreach macro $macros {
        read_liberty $sram/lib/${macro}_[dict get $setting memories].lib
    }
}

# Write the extraction rules of one corner, with the capacitance columns scaled
# Each row of a coupling table holds distance, coupling, fringe and resistance. The
# RESOVER tables hold resistance alone and are copied as they are.
proc write_corner_rules {corner rules} {
    global corners platform
    set scale [dict get $corners $corner capacitance]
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
    return $rules
}

# Write a copy of nominal parasitics with one corner's capacitance scale
# The scale goes into the unit line of the copy, as sign-off applies it.
proc write_corner_spef {spef corner copy} {
    global corners
    set scale [dict get $corners $corner capacitance]
    set source [open $spef]
    set target [open $copy w]
    set found 0
    while {[gets $source line] >= 0} {
        if {!$found && [regexp {^\*C_UNIT 1 PF} $line]} {
            set line "*C_UNIT $scale PF"
            set found 1
        }
        puts $target $line
    }
    close $source
    close $target
    if {!$found} {
        error "$spef has no capacitance unit of 1 PF"
    }
    return $copy
}

# Read nominal parasitics into the slow and fast corners with their capacitance scale
proc read_corner_spef {spef folder} {
    foreach corner {slow fast} {
        set copy $folder/[file rootname [file tail $spef]]_$corner.spef
        read_spef -corner $corner [write_corner_spef $spef $corner $copy]
    }
}
