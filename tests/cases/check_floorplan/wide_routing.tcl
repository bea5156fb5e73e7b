# Flow settings that let signals route on M8
source flow/config.tcl
set max_route_layer M8
set signal_layers {M1 M8}
