# Equivalence of a netlist with the RTL

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tools/eqcheck.tcl NETLIST FOLDER"
    exit 1
}
lassign $argv netlist folder

set top $::env(DESIGN_TOP)
set threads $::env(THREADS)
set clocks $::env(EQUIV_CLOCKS)
set held $::env(EQUIV_HOLD)
set cut_ports $::env(EQUIV_CUT_PORTS)
set wall $::env(EQUIV_WALL_S)
set stages $::env(SYNTH_DIR)/stages
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Run in the real folder, because eqcheck refuses a path through a link and
# inputs that lie in its own folder.
set folder [file normalize $folder]
set inputs $folder/in
file delete -force $inputs
file mkdir $inputs
file delete -force $folder/report.json $folder/eqcheck.log

# Collect the slow corner's libraries, macros last
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $::env(MACROS) {
    lappend libraries $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the RTL file list
set sources {}
set handle [open $::env(RTL_LIST)]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend sources $line
    }
}
close $handle

# Write the reference without the scan outputs
puts "equiv: writing the reference of $top from [llength $sources] sources [expr {[info exists ::env(EQUIV_PARAMETERS)] ? $::env(EQUIV_PARAMETERS) : {}}]"
set command [list gatesyn ref --top $top -o $inputs/reference.v --findings $inputs/findings.txt]
foreach library $libraries {
    lappend command --lib $library
}
foreach port $cut_ports {
    lappend command --remove-port $port
}
foreach parameter [expr {[info exists ::env(EQUIV_PARAMETERS)] ? $::env(EQUIV_PARAMETERS) : ""}] {
    lappend command -G $parameter
}
exec {*}$command {*}$sources >@ stdout 2>@ stderr

# Let an x of the reference take any value only where the RTL has one
set golden_x free
set handle [open $inputs/findings.txt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(x|undriven|full_case|parallel_case) } $line]} {
        set golden_x dont_care
        puts "equiv: the reference holds x ($line), so its x may take any value"
        break
    }
}
close $handle

# Copy the netlist without the scan outputs
puts "equiv: copying $netlist without [join $cut_ports {, }]"
set handle [open $netlist]
set text [read $handle]
close $handle
if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^)\]*)\\)\\s*;" $text -> list]} {
    puts stderr "equiv: no module $top in $netlist"
    exit 1
}
set ports {}
foreach port [split [string range $text {*}$list] ","] {
    set port [string trim $port]
    if {$port ni $cut_ports} {
        lappend ports $port
    }
}
set text [string replace $text {*}$list [join $ports ",\n    "]]
foreach port $cut_ports {
    set output "\\n\\s*output\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;"
    if {[regexp "\\n\\s*wire\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $text]} {
        set done [regsub $output $text "" text]
    } else {
        set done [regsub $output $text "\n wire \\1$port;" text]
    }
    if {!$done} {
        puts stderr "equiv: $netlist declares no output $port"
        exit 1
    }
}
set handle [open $inputs/netlist.v w]
puts -nonewline $handle $text
close $handle

# Guide the search by the synthesis stages
# Leave the sized stage out, because the routed netlist stayed undecided with
# it (exit 2) once repair had resized and buffered the cells.
file mkdir $inputs/stages
foreach file [glob -directory $stages *] {
    if {[file tail $file] ne "sized.v"} {
        file copy $file $inputs/stages
    }
}

# Quote a list for the job file
proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

# Write the job
set constants [join [lmap pair $held { string map {= {: }} $pair }] {, }]
set handle [open $folder/job.yaml w]
puts $handle "input_paths:"
puts $handle "  - [quoted {in/reference.v in/reference.v.boxes}]"
puts $handle "  - [quoted {in/netlist.v in/reference.v.boxes}]"
puts $handle "verilog_design1_top: $top"
puts $handle "verilog_design2_top: $top"
puts $handle "liberty_files: [quoted $libraries]"
puts $handle "mode: replace"
puts $handle "coarse_cells: true"
puts $handle "golden_x: $golden_x"
puts $handle "clock: [quoted $clocks]"
puts $handle "control_rule: off"
puts $handle "constants: {$constants}"
puts $handle "hints: [quoted in/stages]"
puts $handle "threads: $threads"
puts $handle "budget_wall_s: $wall"
puts $handle "report_json: report.json"
puts $handle "log_file: eqcheck.log"
close $handle

# Prove, and pass only on exit 0
puts "equiv: proving $netlist against the RTL in $folder"
set start [clock seconds]
cd $folder
set status 0
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    set code [lindex [dict get $options -errorcode] 0]
    set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : 5}]
}
set seconds [expr {[clock seconds] - $start}]
# Exit 3 on a proved difference, and 1 on any other failure, which is no verdict
if {$status == 1} {
    puts "equiv: DIFFERS, eqcheck exit 1 after $seconds s: a difference was proved; see $folder/eqcheck.log"
    exit 3
}
if {$status != 0} {
    puts "equiv: FAIL, eqcheck exit $status after $seconds s (2 no answer, 3 to 5 refused), no verdict; see $folder/eqcheck.log"
    exit 1
}
puts "equiv: PASS, $netlist equals the RTL, proved in $seconds s"
