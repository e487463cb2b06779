# ============================================================================
# image.tcl : layout picture of the placed block
# ============================================================================

source flow/lib/common.tcl

read_physical_views
read_db $build/3_dplace.odb

# ---------------------------------------------------------------- picture
# Supplies, reserved-track blockages and names are left out, so that the
# macros and cells stay readable at about 600 pixels.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max([$die dx], [$die dy]) / 1000.0 / 600}]
save_image -resolution $resolution \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Blockages/Routing} false} \
  -display_option {{Misc/Instances/Names} false} \
  runs/${design}_placed.png
