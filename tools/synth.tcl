# Synthesis of nzega_meu

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# Read the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers for wire estimates, and the macros' outlines
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef -library $sram/lef/$macro.lef
}

# Keep cells out that the layout steps cannot use
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers as written, for the register checks of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Allow the formatter's record queue, which is built of registers
set_memory_limit 8192

# Read the sources of the file list
set list $::env(RTL_LIST)
set list_dir [file dirname $list]
set sources {}
set includes {}
set handle [open $list]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
        lappend includes {*}[split [string trimright $dir +] +]
        continue
    }
    if {![file exists $line] && [file exists [file join $list_dir $line]]} {
        set line [file join $list_dir $line]
    }
    lappend sources $line
}
close $handle
set options [list -top $top]
foreach dir $includes {
    lappend options -include $dir
}
foreach parameter [expr {[info exists ::env(RTL_PARAMETERS)] ? $::env(RTL_PARAMETERS) : ""}] {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$sources
link_design $top

# Time the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $out/stages

# Write the netlist and its reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
stat > $out/stat.txt
report_checks -path_count 20 > $out/paths.txt
