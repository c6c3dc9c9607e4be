# Nzega-MEU ECO revision, functional mode of the 125 MHz grade

# Core clock 8.0 ns; sample stream 55% (4.4 ns), moment stream 45% (3.6 ns)
set clk_period 8.0
set sample_share 0.55
set moment_share 0.45
source [file join [file dirname [info script]] .. .. constraints nzega_meu_func_grade.sdc]
