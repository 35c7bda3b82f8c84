# Tile picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw the layout
# The layers in IMAGE_HIDE are left out, so that the rails do not cover the
# cells.
set options {}
foreach layer $::env(IMAGE_HIDE) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
