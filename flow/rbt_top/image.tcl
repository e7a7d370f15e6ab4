# PLACEMENT PICTURE
# Cells and macros without the grid, small enough for the README.
read_db $::env(RBT_IMAGE_ODB)
save_image -width 480 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(RBT_IMAGE)
