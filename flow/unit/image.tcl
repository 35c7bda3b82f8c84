# Unit picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(UNIT_TILE_LEF)
read_def $::env(IMAGE_DEF)

# Draw the layout
# The layers in IMAGE_HIDE are left out. The M8 and M9 mesh covers the
# whole die, so it is always hidden.
set options {}
foreach layer $::env(IMAGE_HIDE) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(UNIT_IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
