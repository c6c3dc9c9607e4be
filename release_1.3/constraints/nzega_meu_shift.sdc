# Nzega-MEU release 1.3, scan shift

# Core and fabric clocks from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

source [file join [file dirname [info script]] .. .. constraints nzega_meu_common.sdc]

# Select the scan path and bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Chains 0 to 14 and the core's pins
set core_inputs [get_ports {rst_n smp_valid smp_data* smp_first_gate smp_last_gate smp_last_pulse mom_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {smp_ready mom_valid mom_data* mom_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 8.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 8.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Chain 15 and the AHB-Lite pins
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[15]}]
set fabric_outputs [get_ports {hreadyout hrdata* hresp scan_out[15]}]
set_input_delay {*}$fabric -max 8.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 8.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Paths between the clocks
# No chain mixes the clocks, and the functional inputs of the scan registers are not
# selected while scan_en is 1, so no path between the clocks carries shifted data.
# Setup stays timed at the shift period, and hold between the clocks is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
