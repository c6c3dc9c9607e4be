# Fill and views of nzega_meu

source flow/settings.tcl

open_step 7_repair 1

# Fill the rows with fill cells alone, since decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose

save_step 8_final
write_verilog $layout/8_final.v

# Time the routed layout on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/8_final.spef
read_spef $layout/8_final.spef
report_step 8_final
