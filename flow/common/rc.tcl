# Wire parasitics and routing layers

# Take the kit's per-layer values
source $env(PLATFORM_DIR)/setRC.tcl

# Keep the partition under its M5 ceiling
set top_routing_layer M5
set_routing_layers -signal M2-M5 -clock M2-M5
