# Nzega-MEU, functional mode of the 133 MHz grade

# Core clock 7.5 ns; sample stream 45% (3.375 ns), moment stream 40% (3.0 ns)
set clk_period 7.5
set sample_share 0.45
set moment_share 0.40
source [file join [file dirname [info script]] nzega_meu_func_grade.sdc]
