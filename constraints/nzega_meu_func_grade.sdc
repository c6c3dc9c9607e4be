# Nzega-MEU, functional mode of a speed grade
#
# The file that sources this one names the grade:
#   clk_period     core clock period in ns
#   sample_share   sample stream budget as a share of the core period
#   moment_share   moment stream budget as a share of the core period
# Every other figure is the same at each grade: the fabric clock, the AHB-Lite
# budgets, the margins and the on-chip variation.

foreach name {clk_period sample_share moment_share} {
    if {![info exists $name]} {
        error "nzega_meu_func_grade.sdc: $name is not set by the grade's file"
    }
}

# A budget in ns from a share of the core period
proc nzega_meu_budget {share} {
    return [format %.4g [expr {$share * $::clk_period}]]
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]

source [file join [file dirname [info script]] nzega_meu_common.sdc]

# Hold the test pins at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Sample stream
set sample_inputs [get_ports {smp_valid smp_data* smp_first_gate smp_last_gate smp_last_pulse}]
set_input_delay {*}$core -max [nzega_meu_budget $sample_share] $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs
set_output_delay {*}$core -max [nzega_meu_budget $sample_share] [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# Moment stream
set moment_outputs [get_ports {mom_valid mom_data* mom_last}]
set_input_delay {*}$core -max [nzega_meu_budget $moment_share] [get_ports mom_ready]
set_input_delay {*}$core -min 0.0 [get_ports mom_ready]
set_output_delay {*}$core -max [nzega_meu_budget $moment_share] $moment_outputs
set_output_delay {*}$core -min 0.0 $moment_outputs

# AHB-Lite
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fabric -max 8.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 8.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Resets
# rst_n reaches only reset synchronizers, in both clocks. hresetn is released in step
# with hclk, but it also clears the reset synchronizer of the clk half of the
# handshakes, where a port delay on hclk would count against the crossing bound. Both
# are therefore bounded by one core period from the pin, with no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between the clocks
# Each crossing enters a two-stage synchronizer or is data held stable until its
# synchronized request, so it needs only a bound of one core period and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
