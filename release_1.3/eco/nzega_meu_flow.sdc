# Nzega-MEU release 1.3, ECO revision, constraints of the layout steps

source [file join [file dirname [info script]] nzega_meu_func.sdc]

# Free the test pins
# As in the base flow, repair times the functional mode with test_mode and scan_en
# free, so that scan paths keep their hold repair.
unset_case_analysis [get_ports {test_mode scan_en}]
