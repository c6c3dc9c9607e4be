# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the west and east ends of the macro array
set array_west $core_right
set array_east $core_left
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *2P* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set array_west [expr {min($array_west, [$box xMin] / double($dbu))}]
    set array_east [expr {max($array_east, [$box xMax] / double($dbu))}]
}

# List the names of the ports that match patterns
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# Core clock and reset at the southwest corner
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
    -region bottom:[expr {$core_left}]-[expr {$core_left + 40}]

# Test pins on the south edge, west of the array
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out*}] \
    -region bottom:[expr {$core_left + 60}]-[expr {$array_west - 20}]

# AHB-Lite on the south edge, east of the array
set_io_pin_constraint -pin_names [port_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}] \
    -region bottom:[expr {$array_east + 20}]-[expr {$core_right - 20}]

# Sample stream in the middle of the west edge
set middle [expr {($core_bottom + $core_top) / 2}]
set_io_pin_constraint -pin_names [port_names {smp_*}] \
    -region left:[expr {$middle - 200}]-[expr {$middle + 200}]

# Moment stream on the northern half of the east edge
set_io_pin_constraint -pin_names [port_names {mom_*}] \
    -region right:[expr {$middle + 50}]-[expr {$core_top - 60}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2
