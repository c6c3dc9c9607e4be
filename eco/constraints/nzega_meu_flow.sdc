# Nzega-MEU ECO revision, constraints of the layout steps

# The ECO is closed at the 133 MHz grade, as the base is
source [file join [file dirname [info script]] nzega_meu_133_func.sdc]

# Free the test pins
# As in the base flow, repair times the functional mode with test_mode and scan_en
# free, so that scan paths keep their hold repair, and the scan pins have their
# shift budgets.
unset_case_analysis [get_ports {test_mode scan_en}]
source [file join [file dirname [info script]] .. .. constraints nzega_meu_scan_budget.sdc]
