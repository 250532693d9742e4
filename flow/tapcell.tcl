# ============================================================================
# tapcell.tcl : rows cut round the SRAMs, taps and end caps
# ============================================================================

# Row pieces under 10 um, as in the slivers beside a macro row's end, are
# dropped: they would hold little but end caps. Channels keep 15 um.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  10
