# Nzega-MEU revision 2, engine velocity stage

# Velocity stage
# The engine loads v0_q at cycle 23 of a gate and v1_q at cycle 27, and gates
# reach it at least 4 cycles apart, so v0_q holds for 4 cycles before each load
# of v1_q (make formal_velocity proves it). Revision 2 negates V between them
# in spare cells, which takes more than one cycle. Setup is given 2 of the 4
# cycles, to keep a bound on the path, and the hold check stays at the
# launching edge.
set velocity_launch [get_pins {g_eng[0].u_eng.v0_q[*]$_DFF_P_/CLK}]
set velocity_capture [get_pins {g_eng[0].u_eng.v1_q[*]$_DFF_P_/D}]
set_multicycle_path -setup 2 -from $velocity_launch -to $velocity_capture
set_multicycle_path -hold 1 -from $velocity_launch -to $velocity_capture
