# LAYOUT PICTURE
# Macros, pins and either the density of the placed cells or the routing,
# without the power grid, small enough for the README.
read_db $::env(RBT_IMAGE_ODB)
save_image -width 400 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option [list {Heat Maps/Placement Density} $::env(RBT_IMAGE_DENSITY)] \
  $::env(RBT_IMAGE)
