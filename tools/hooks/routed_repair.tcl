# Routed repair of the layout tool

# Repair setup, hold, slew and load on extracted wires, in rounds that are routed, extracted and kept only where they gain
repair_routed_timing -setup_margin $repair_margin -hold_margin $repair_margin \
  -extract_args [list -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -top_routing_layer $top_routing_layer -output_drc $repair_report]
