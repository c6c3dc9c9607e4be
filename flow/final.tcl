# Fill and netlist of nzega_meu

source flow/settings.tcl

open_step 7_repair 1

# Fill the rows with fill cells alone, since decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose

save_step 8_final
write_verilog $layout/8_final.v
