# Global route usage by layer

source flow/settings.tcl

open_step 6_cts 1

# Route as the flow does, and print the usage of each layer
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route -verbose
