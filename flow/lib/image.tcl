# ============================================================================
# image.tcl : layout picture of the placed or routed block
# ============================================================================

source flow/lib/common.tcl

# IMAGE_FROM picks the database: the legal placement by default, or the
# final routed one, whose picture is named routed.
set source [expr {[info exists ::env(IMAGE_FROM)] ? $::env(IMAGE_FROM) : "3_dplace"}]
set picture [expr {$source eq "6_final" ? "routed" : "placed"}]
read_physical_views
read_db $build/$source.odb

# ---------------------------------------------------------------- picture
# Supplies, reserved-track blockages and names are left out, and the die
# is 1,600 pixels wide, so that strips, trunks and single cells can be read.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / 1600}]
save_image -resolution $resolution \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Blockages/Routing} false} \
  -display_option {{Misc/Instances/Names} false} \
  runs/${design}_$picture.png
