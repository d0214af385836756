###############################################################################
# tapcell.tcl  Well taps, end caps and macro row halos
###############################################################################

# Rows shorter than ROW_MIN_WIDTH (the bank channels) are removed, so no cell
# is placed where a tap cannot reach it.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  $::env(ROW_MIN_WIDTH)
