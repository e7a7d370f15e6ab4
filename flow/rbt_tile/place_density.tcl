# EAST STRIP DENSITY
# The context table, the rebase and the port registers sit in the east
# strip behind the pins, and the tree and its balance buffers then add about
# 12% of the strip's area. A soft partial blockage holds global placement
# below the strip's limit there, so that the tree still fits and global
# routing does not overflow over the context table.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr { [$core xMax] - int(round($::env(RBT_EAST_STRIP_UM) * $dbu)) }]
set strip [odb::dbBlockage_create $block $west [$core yMin] [$core xMax] [$core yMax]]
$strip setMaxDensity $::env(RBT_EAST_STRIP_DENSITY)
$strip setSoft
utl::info FLW 922 [format "placement: east strip of %.1f um held to %.0f%% density" \
  $::env(RBT_EAST_STRIP_UM) $::env(RBT_EAST_STRIP_DENSITY)]
