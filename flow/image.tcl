# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cell density, and hide the supply straps that would cover it
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE_FILE)
