# Channel detail picture

# Read the layout with the bank's abstract
foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(BLOCK_DIR)/final.def

# Save the area with the cells and their M1 rails, without the wires above
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $env(AREA) -resolution $env(RESOLUTION) {*}$options $env(PICTURE)
