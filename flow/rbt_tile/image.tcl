# ROUTED TILE PICTURE
# Cells, pins and signal wires without the grid. A database from before
# detailed routing has no wires, so its cell density is drawn instead.
read_db $::env(RBT_IMAGE_ODB)
set stage [file tail $::env(RBT_IMAGE_ODB)]
set routed [expr { [string match {5_[23]_*} $stage] || [string match {5_route*} $stage] || [string match {6_*} $stage] }]
save_image -width 320 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option [list {Heat Maps/Placement Density} [expr { !$routed }]] \
  $::env(RBT_IMAGE)
