# Nzega-MEU release 1.3, scan shift with scan_en timed

source [file join [file dirname [info script]] nzega_meu_shift.sdc]

# Free scan_en
# The shift mode holds scan_en at 1, so its buffer tree and its paths to the scan
# flip-flops, the clock gates and the macro enables are not timed there. Freed, it is
# timed as the core input that the shift constraints already make it, with their
# budget of 8.0 ns late and 0.0 ns early from the mean clock arrival, which is also
# the limits' budget for every port in shift.
unset_case_analysis [get_ports scan_en]

# Time scan_en against hclk as well
# Chain 15 and the register file's clock gates are clocked by hclk, and the shift
# constraints check no hold between the clocks. scan_en therefore takes the same
# budget on hclk too, so that those pins get a hold check of their own.
set scan_fabric [at_mean_arrival hclk]
set_input_delay {*}$scan_fabric -max 8.0 -add_delay [get_ports scan_en]
set_input_delay {*}$scan_fabric -min 0.0 -add_delay [get_ports scan_en]
