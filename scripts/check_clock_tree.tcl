# Clock tree check of nzega_meu

source flow/settings.tcl
source flow/corners.tcl

set corner $::env(CHECK_CORNER)
set spef [env_or CHECK_SPEF $::env(HANDOFF_DIR)/${design}_$corner.spef]

# Limits and targets of the core clock tree, in ns
set insertion_limit 3.0
set insertion_target 2.6
set skew_limit 0.6
set skew_target 0.5

puts "checking the core clock tree at the $corner corner"
read_corner_libraries $corner
read_db $layout/8_final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Take the derates off, since the targets bound the tree itself
# On-chip variation is timed by sign-off with the derates of the constraints.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Collect every sink of clk with the delay of its own edge
# Falling-edge registers see clk through an inverter, so their arrival counts from
# the falling edge at the port, half a period in. Clock gates drive the tree and are
# no sinks.
set clock [get_clocks clk]
set fall_time [expr {[get_property $clock period] / 2.0}]
set latency {}
foreach edge {rise fall} {
    set offset [expr {$edge eq "rise" ? 0.0 : $fall_time}]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set drives_clock 0
        foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} continue
        set arrival [get_property $pin arrival_max_rise]
        dict set latency [get_full_name $pin] [expr {$arrival - $offset}]
    }
}

# Sort the sinks into register and macro pins
set macro_latency {}
dict for {name delay} $latency {
    set instance [get_property [get_pins $name] instance]
    if {[string match RM_IHPSG13_* [get_property $instance ref_name]]} {
        dict set macro_latency $name $delay
    }
}
set ranked [lsort -real -stride 2 -index 1 $latency]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest
set skew [expr {$latest - $earliest}]
set sum [tcl::mathop::+ {*}[dict values $latency]]
puts [format "%d sinks, %d of them macro clock pins" [dict size $latency] [dict size $macro_latency]]
puts [format "earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "latest %.3f ns at %s" $latest $latest_pin]
puts [format "mean %.3f ns" [expr {$sum / [dict size $latency]}]]
if {[dict size $macro_latency]} {
    set macro_delays [dict values $macro_latency]
    puts [format "macro clock pins %.3f to %.3f ns" [tcl::mathfunc::min {*}$macro_delays] [tcl::mathfunc::max {*}$macro_delays]]
}

# Judge insertion delay and skew against limit and target
set failures 0
foreach {name value limit target} [list insertion $latest $insertion_limit $insertion_target skew $skew $skew_limit $skew_target] {
    if {$value > $limit} {
        puts [format "FAIL %s_%s: %.3f ns, limit %.1f ns" $name $corner $value $limit]
        incr failures
    } elseif {$value > $target} {
        puts [format "PASS %s_%s: %.3f ns, within the limit of %.1f ns but over the target of %.1f ns" $name $corner $value $limit $target]
    } else {
        puts [format "PASS %s_%s: %.3f ns, target %.1f ns" $name $corner $value $target]
    }
}

# Find the sinks behind each clock gate through the tree's buffers and inverters
set gated_sinks {}
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    incr gates
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                dict set gated_sinks [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"] 1
            }
        }
    }
}

# Hold every register to a clock, counting those behind the gates
set registers 0
set unclocked {}
set clocked_pins {}
foreach clock_name {clk hclk} {
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock [get_clocks $clock_name] -clock_pins] {
            dict set clocked_pins [get_full_name $pin] 1
        }
    }
}
set gated_registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
    incr registers
    if {[dict exists $gated_sinks $name]} {
        incr gated_registers
    }
    if {![dict exists $clocked_pins $name]} {
        lappend unclocked $name
    }
}
puts [format "%d registers, %d of them behind %d clock gates" $registers $gated_registers $gates]
if {[llength $unclocked]} {
    puts "FAIL registers_$corner: [llength $unclocked] of $registers registers reached by no clock, first [lindex $unclocked 0]"
    incr failures
} elseif {$gates && $gated_registers == 0} {
    puts "FAIL gated_$corner: no register found behind the $gates clock gates"
    incr failures
} else {
    puts "PASS registers_$corner: all $registers registers reached by clk or hclk, $gated_registers through a clock gate"
}

# Hold every macro clock pin to the tree
set macro_pins 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]] {
    if {[regexp {^[AB]_CLK$} [get_property $pin name]]} {
        incr macro_pins
    }
}
if {[dict size $macro_latency] != $macro_pins} {
    puts "FAIL macro_pins_$corner: [dict size $macro_latency] of $macro_pins macro clock pins reached by clk"
    incr failures
} else {
    puts "PASS macro_pins_$corner: all $macro_pins macro clock pins reached by clk"
}

if {$failures} {
    puts "clock tree check at $corner: $failures failed"
    exit 1
}
puts "clock tree check at $corner: all passed"
