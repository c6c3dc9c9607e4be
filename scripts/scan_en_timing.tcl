# Timing of scan_en in scan shift

source flow/settings.tcl
source flow/corners.tcl

set corner $::env(SCAN_EN_CORNER)
set spef $::env(SCAN_EN_SPEF)
set sdc $::env(SCAN_EN_SDC)
set report $::env(SCAN_EN_REPORT)

puts "timing scan_en of $layout at the $corner corner with $sdc"
read_corner_libraries $corner
read_db $layout/8_final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sort the pins that scan_en drives by kind
# Falling-edge flip-flops are rising-edge cells behind an inverter, so they are told
# apart by the edge of the source clock that triggers them.
set flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
set falling [all_registers -fall_clock [all_clocks] -edge_triggered]
set falling_names {}
foreach cell $falling {
    dict set falling_names [get_full_name $cell] 1
}
set rising_flops {}
set falling_flops {}
foreach cell $flops {
    if {[dict exists $falling_names [get_full_name $cell]]} {
        lappend falling_flops $cell
    } else {
        lappend rising_flops $cell
    }
}
set gates [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set enable_names {A_MEN A_REN A_WEN B_MEN B_REN B_WEN}

# Collect the pins of each kind
set kinds {rising_flop falling_flop clock_gate macro_enable chain_head scan_output}
dict set ends rising_flop [get_pins -quiet -of_objects $rising_flops -filter "lib_pin_name == SCE"]
dict set ends falling_flop [get_pins -quiet -of_objects $falling_flops -filter "lib_pin_name == SCE"]
dict set ends clock_gate [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SCE"]
dict set ends scan_output [get_ports -quiet scan_out*]

# Leave out the macro enables that are tied off
set macro_pins {}
set tied 0
foreach pin [get_pins -quiet -of_objects $macros] {
    if {[get_property $pin lib_pin_name] ni $enable_names} continue
    set net [get_nets -quiet -of_objects $pin]
    set tie_driven 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match sg13g2_tie* [get_property [get_property $driver instance] ref_name]]} {
            set tie_driven 1
        }
    }
    if {$tie_driven || $net eq ""} {
        incr tied
    } else {
        lappend macro_pins $pin
    }
}
dict set ends macro_enable $macro_pins
puts [format "%d scan flip-flops (%d on falling edges), %d clock gates, %d macros with %d enable pins in use and %d tied off, %d scan outputs" \
    [llength $flops] [llength $falling_flops] [llength $gates] [llength $macros] [llength $macro_pins] $tied [llength [dict get $ends scan_output]]]

# Count the pins of each kind
# The chain heads take scan_in through a gate with scan_en, one for each scan input,
# and are known by their scan data pin once a path reaches them.
set expected {}
dict for {kind pins} $ends {
    dict set expected $kind [llength $pins]
}
dict set expected chain_head [llength [get_ports -quiet scan_in*]]

# Map every pin to its kind
set kind_of {}
dict for {kind pins} $ends {
    foreach pin $pins {
        dict set kind_of [get_full_name $pin] $kind
    }
}

# Print the clock arrival that the input delays count from
set arrivals {}
foreach clock {clk hclk} {
    lappend arrivals [format "%s %.3f ns" $clock [mean_clock_arrival $clock]]
}
puts "mean clock arrival at the registers: [join $arrivals {, }]"

# Time setup and hold from scan_en to every pin that it reaches
# Each pin keeps its worst path, whichever clock launched it.
set out [open $report w]
puts $out "scan_en in scan shift, $corner corner"
puts $out "layout $layout/8_final.odb"
puts $out "parasitics $spef"
puts $out "constraints $sdc"
puts $out "mean clock arrival at the registers: [join $arrivals {, }]"
puts $out ""
puts $out [format "%-6s %-13s %6s %8s %10s  %s" check kind pins reached "worst (ns)" "worst pin"]
set problems {}
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set slacks {}
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "unreadable $check slack '$slack' at $name"
        }
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }

    # Sort the reached pins by kind
    set reached {}
    dict for {name slack} $slacks {
        if {[dict exists $kind_of $name]} {
            set kind [dict get $kind_of $name]
        } elseif {[string match */SCD $name]} {
            set kind chain_head
        } else {
            set kind other
        }
        dict lappend reached $kind $name $slack
    }

    # Report the worst slack of each kind
    # Sign-off's shift mode judges the slack, so a negative one is only reported here.
    foreach kind [concat $kinds other] {
        set count [expr {$kind eq "other" ? 0 : [dict get $expected $kind]}]
        set pairs [expr {[dict exists $reached $kind] ? [dict get $reached $kind] : {}}]
        if {$kind ne "other" && !$count} {
            lappend problems "no pin of kind $kind in the layout"
            continue
        }
        if {$kind eq "other" && ![llength $pairs]} continue
        set worst ""
        set worst_pin ""
        foreach {name slack} $pairs {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin $name
            }
        }
        set hit [expr {[llength $pairs] / 2}]
        if {$kind eq "other"} {
            set count $hit
        }
        if {!$hit} {
            lappend problems "$check: no timed path from scan_en reaches a pin of kind $kind"
            continue
        }
        set line [format "%-6s %-13s %6d %8d %+10.3f  %s" $check $kind $count $hit $worst $worst_pin]
        puts $line
        puts $out $line
        if {$hit < $count} {
            set missing {}
            if {[dict exists $ends $kind]} {
                foreach pin [dict get $ends $kind] {
                    if {![dict exists $slacks [get_full_name $pin]]} {
                        lappend missing [get_full_name $pin]
                    }
                }
            }
            lappend problems "$check: [expr {$count - $hit}] of $count pins of kind $kind have no timed path from scan_en [join [lrange $missing 0 4] {, }]"
        }
    }
}

puts $out ""
close $out

# Append the worst path of each kind
foreach delay {max min} {
    foreach kind $kinds {
        if {![dict exists $ends $kind] || ![llength [dict get $ends $kind]]} continue
        set pins [dict get $ends $kind]
        report_checks -from [get_ports scan_en] -to $pins -path_delay $delay \
            -format full_clock_expanded -digits 3 >> $report
    }
}

# Refuse a report with pins that no path reaches
if {[llength $problems]} {
    set out [open $report a]
    foreach problem $problems {
        puts "FAIL $problem"
        puts $out "FAIL $problem"
    }
    close $out
    error "scan_en timing at the $corner corner is incomplete, see $report"
}
puts "wrote $report"
