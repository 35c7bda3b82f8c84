# Unit picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(UNIT_TILE_LEF)
read_def $::env(IMAGE_DEF)

# Draw cells, tiles and side pins
# The grid covers the whole die from M5 upwards, so every layer but M4, which
# holds only the side pins, is left out.
save_image -resolution $::env(UNIT_IMAGE_RESOLUTION) \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(IMAGE_PNG)
