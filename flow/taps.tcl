# ---------------------------------------------------------------------------
# taps.tcl    row cuts around the macros and well taps
# ---------------------------------------------------------------------------

source flow/load.tcl
load_stage 3_macros

lassign $macro_halo halo_x halo_y
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

save_stage 4_taps
