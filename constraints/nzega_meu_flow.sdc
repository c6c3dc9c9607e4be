# Nzega-MEU, constraints of the layout steps

# The layout is closed at the 133 MHz grade, the faster of the two; the
# 125 MHz grade's sign-off judges the same layout.
source [file join [file dirname [info script]] nzega_meu_layout_func.sdc]

# Free the test pins
# The layout times the functional mode with test_mode and scan_en free, so that
# the scan paths get hold repair; sign-off holds test_mode by case analysis in
# each mode, and scan_en at 0 in the functional one.
unset_case_analysis [get_ports {test_mode scan_en}]

# Give the scan pins their shift budgets
source [file join [file dirname [info script]] nzega_meu_scan_budget.sdc]
