# Nzega-MEU, shift budgets of the scan and reset pins in the layout steps
#
# The layout steps time one mode, the functional one, at the grade's core
# period on clk (7.5 or 8.0 ns) and 20 ns on hclk. The scan pins change only
# in scan shift, at 40 ns on both clocks,
# where the limits give every port 8.0 ns late and 0.0 ns early from the mean
# clock arrival. This file gives scan_en, scan_in and scan_out that budget in
# the layout, so that placement, the buffer stage and repair build and size
# the scan_en tree and the chain ends for the shift that sign-off times.
#
# Reason for the multicycle paths: each moves a scan pin's setup check from the
# next functional edge to the edge that scan shift has, 40 ns after the launch
# for a rising capture and 20 ns for a falling one, and its hold check back to
# the launching edge. They stand in the layout's constraints only. Sign-off's
# shift mode times the same paths at the shift period with no exception, and
# its functional mode holds scan_en at 0, so no path that these lines relax is
# left untimed at its own period.

# Budgets from the mean clock arrival, as in scan shift
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 8.0 $scan_core_inputs
set_input_delay {*}$core -min 0.0 $scan_core_inputs
set_output_delay {*}$core -max 8.0 $scan_core_outputs
set_output_delay {*}$core -min 0.0 $scan_core_outputs
set_input_delay {*}$fabric -max 8.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 8.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[15]}]

# scan_en also reaches chain 15 and the register file's clock gates on hclk:
# it takes the same budget there, and each register is timed against the
# budget of its own clock. The paths that cross from one budget to the other
# clock are not timed, since the functional constraints limit every path
# between the clocks to one core period, which a shift input budget of 8.0 ns
# leaves no room under; in scan shift both clocks are one 40 ns clock and each
# register is timed against both budgets.
set_input_delay {*}$fabric -max 8.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# Shift edges on clk: the rising edge 5 periods on (40 ns at 8.0 ns, 37.5 ns
# at 7.5 ns) and the falling edge 2.5 periods on (20 ns and 18.75 ns), each at
# or before the shift edge, so the check is as tight as in shift or tighter
set_multicycle_path -setup 5 -from $scan_core_inputs -rise_to [get_clocks clk]
set_multicycle_path -hold 4 -from $scan_core_inputs -rise_to [get_clocks clk]
set_multicycle_path -setup 3 -from $scan_core_inputs -fall_to [get_clocks clk]
set_multicycle_path -hold 2 -from $scan_core_inputs -fall_to [get_clocks clk]
set_multicycle_path -setup 5 -to $scan_core_outputs
set_multicycle_path -hold 4 -to $scan_core_outputs

# Shift edges on hclk: the next rising edge 2 periods on
set_multicycle_path -setup 2 -from [get_ports {scan_en scan_in[15]}] -to [get_clocks hclk]
set_multicycle_path -hold 1 -from [get_ports {scan_en scan_in[15]}] -to [get_clocks hclk]
set_multicycle_path -setup 2 -to [get_ports {scan_out[15]}]
set_multicycle_path -hold 1 -to [get_ports {scan_out[15]}]

# Reset pins in scan shift
# With test_mode at 1 the reset synchronizers are bypassed, and scan shift
# times the removal of each reset pin at the registers from 0.0 ns after the
# mean clock arrival. The functional constraints cut the hold side of the reset
# pins, so it is restored here for hold repair, with the shift budget's early
# arrival. The late side stays bounded by the functional maximum delay.
unset_path_exceptions -hold -from [get_ports {rst_n hresetn}]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]
