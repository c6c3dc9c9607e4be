# Nzega-MEU, constraints of the clock tree builder

source [file join [file dirname [info script]] nzega_meu_layout_func.sdc]

# Free the test pins
# The builder sees the functional mode alone, without the shift budgets of
# the scan pins, which it would otherwise spend the tree's skew on.
unset_case_analysis [get_ports {test_mode scan_en}]
