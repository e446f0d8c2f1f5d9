# lke_top wire parasitics and routing layers

source $env(PLATFORM_DIR)/setRC.tcl

# Signals and clocks route up to M7, and M8 and M9 carry only the power mesh.
set top_routing_layer M7
set_routing_layers -signal M2-M7 -clock M2-M7

# Give the mesh layers the extraction rules' resistance
# The kit's values stop at M7, and the drop analysis refuses layers without one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
