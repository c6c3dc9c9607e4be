# Routing check of nzega_meu

source flow/settings.tcl

set step [env_or CHECK_STEP 8_final]
set reports $layout/reports
set failures 0

# Read the open items, where the list exists
set pending_list [env_or PENDING_LIST signoff/pending]
set pending {}
if {[file exists $pending_list]} {
    set handle [open $pending_list]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
            lappend pending $key
        }
    }
    close $handle
}

# Report a result, counting a miss only where no open item lists it
proc check {name item passed detail} {
    if {$passed} {
        puts "PASS $name: $detail"
        return
    }
    foreach key $::pending {
        if {[string match $key $item] || [string match $key:* $item]} {
            puts "OPEN $name: $detail, listed as $key"
            return
        }
    }
    puts "FAIL $name: $detail"
    incr ::failures
}

# Read a report of the flow, failing where it is missing
proc read_report {name} {
    set file $::reports/$name
    if {![file exists $file]} {
        puts "FAIL $name: the report is missing"
        incr ::failures
        return ""
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

puts "checking $step"

# Count the violations of the last detailed route, whose report is the newest
# Every line must open a violation or belong to the one above it, so that a
# report in an unknown form fails rather than passing as clean.
set drc_report ""
set newest -1
foreach file [glob -nocomplain -directory $reports *_drc.rpt] {
    if {[file mtime $file] > $newest} {
        set newest [file mtime $file]
        set drc_report [file tail $file]
    }
}
if {$drc_report eq ""} {
    puts "FAIL route_drc: the router wrote no violation report in $reports"
    incr failures
} else {
    set violations 0
    set unparsed {}
    set in_record 0
    foreach line [split [read_report $drc_report] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type:} $line]} {
            incr violations
            set in_record 1
        } elseif {!$in_record || ![regexp {^\s} $line]} {
            lappend unparsed $line
        }
    }
    if {[llength $unparsed]} {
        check route_drc_report $design:routing 0 "[llength $unparsed] lines of $drc_report not understood, such as '[lindex $unparsed 0]'"
    }
    check route_drc $design:routing [expr {$violations == 0}] "$violations violations in $drc_report"
}

# Read the worst slack of the routed layout, on extracted parasitics
set text [read_report $step.txt]
foreach {kind item} [list max $design:slack:setup/func/slow min $design:slack:hold/func/fast] {
    set found [regexp -all -inline -line "^worst slack $kind (.*)$" $text]
    set value [lindex $found 1]
    if {[llength $found] != 2 || ![string is double -strict $value]} {
        puts "FAIL slack_$kind: no single readable 'worst slack $kind' line in $step.txt"
        incr failures
        continue
    }
    set name [expr {$kind eq "max" ? "setup_slack" : "hold_slack"}]
    check $name $item [expr {$value >= 0.0}] "worst slack $value ns"
}

# Find signal nets that have pins to join and no wire
read_db $layout/$step.odb
set block [ord::get_db_block]
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
check unrouted_nets $design:routing [expr {![llength $unrouted]}] \
    [expr {[llength $unrouted] ? "[llength $unrouted] nets without wire, such as [join [lrange $unrouted 0 4] {, }]" : "all $routed signal nets have wire"}]

# Find supply pins that no supply net reaches
set loose {}
set supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        incr supplies
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend loose "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
check supply_pins $design:grid [expr {![llength $loose]}] \
    [expr {[llength $loose] ? "[llength $loose] supply pins unconnected, such as [join [lrange $loose 0 4] {, }]" : "all $supplies supply pins are on supply nets"}]

if {$failures} {
    puts "routing check: $failures failed"
    exit 1
}
puts "routing check: all passed"
