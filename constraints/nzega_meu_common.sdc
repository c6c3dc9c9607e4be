# Nzega-MEU, settings of every mode

# Clock margins
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Ideal clocks until the tree is built, then propagated
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads at the ports
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n hresetn}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {smp_valid smp_data* smp_first_gate smp_last_gate smp_last_pulse mom_ready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {test_mode scan_en scan_in*}]
set_load 0.020 [all_outputs]
