# ------------------------------------------------------------------
# taps.tcl : well taps and row end caps
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage floorplan

# Taps every 25 um keep each cell within the kit's 30 um of a tap.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   1.0 \
    -halo_width_y   1.0 \
    -row_min_width  5.0

save_stage taps
