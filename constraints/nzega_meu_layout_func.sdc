# Nzega-MEU, functional mode of the layout steps

# Close at the 133 MHz grade, with the sample stream at the ECO revision's 55%
# The ECO changes no cell on the sample stream, so the base layout must already
# meet that revision's budget (4.125 ns), the tighter of the two. The moment
# stream keeps the base revision's 40%, since the ECO rebuilds its wires.
set clk_period 7.5
set sample_share 0.55
set moment_share 0.40
source [file join [file dirname [info script]] nzega_meu_func_grade.sdc]
