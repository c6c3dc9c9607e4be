# Nzega-MEU, functional mode of the 125 MHz grade

# Core clock 8.0 ns; sample stream 45% (3.6 ns), moment stream 40% (3.2 ns)
set clk_period 8.0
set sample_share 0.45
set moment_share 0.40
source [file join [file dirname [info script]] nzega_meu_func_grade.sdc]
