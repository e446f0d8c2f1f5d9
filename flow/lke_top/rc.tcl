# lke_top wire parasitics and routing layers

source $env(PLATFORM_DIR)/setRC.tcl

# Signals and clocks route up to M7, and M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M2-M7
