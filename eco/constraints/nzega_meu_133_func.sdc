# Nzega-MEU ECO revision, functional mode of the 133 MHz grade

# Core clock 7.5 ns; sample stream 55% (4.125 ns), moment stream 45% (3.375 ns)
set clk_period 7.5
set sample_share 0.55
set moment_share 0.45
source [file join [file dirname [info script]] .. .. constraints nzega_meu_func_grade.sdc]
