# PLACEMENT PICTURE
# Macros, pins and the density of the placed cells, without the grid, small
# enough for the README.
read_db $::env(RBT_IMAGE_ODB)
save_image -width 400 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(RBT_IMAGE)
