# Nzega-MEU release 1.3, constraints of the layout steps

source [file join [file dirname [info script]] .. .. constraints nzega_meu_func.sdc]

# Free the test pins
# The layout times the functional mode with test_mode and scan_en free, so that
# scan_en gets a buffer tree and the scan paths get hold repair; sign-off holds
# them by case analysis in each mode.
unset_case_analysis [get_ports {test_mode scan_en}]
