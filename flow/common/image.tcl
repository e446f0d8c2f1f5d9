# Layout picture

# Read the stage's DEF with its libraries
foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(BLOCK_DIR)/$env(STAGE).def

# Save the picture
save_image -resolution 0.05 $env(BLOCK_DIR)/$env(STAGE).png
