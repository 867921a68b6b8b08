# Well taps and end caps

# Rows are cut 2 um around each macro, which keeps cells clear of the macro edges. A tap every 25 um,
# staggered between rows, leaves every cell well within 30 um of a tap along both of its wells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
