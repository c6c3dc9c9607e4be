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
