# lke_top layout picture

# Read the layout with the bank's abstract
foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(BLOCK_DIR)/$env(STAGE).def

# Save the picture without the supply straps of M6 to M9
save_image -resolution 0.2 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/M7 false} -display_option {Layers/M6 false} $env(BLOCK_DIR)/$env(STAGE).picture.png
