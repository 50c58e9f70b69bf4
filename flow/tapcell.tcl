# Taps and end caps

# Place a tap every 25 um in alternate rows, and end caps at every row end, beside the SRAMs too
# Rows stop MACRO_ROWS_HALO_X and _Y short of each SRAM.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
