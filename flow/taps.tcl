source [file dirname [info script]]/common.tcl

load_stage pins

# well taps, also as end caps, every TAP_DISTANCE along each row
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO_X) \
    -halo_width_y $::env(MACRO_HALO_Y) \
    -row_min_width $::env(ROW_MIN_WIDTH)

save_stage taps
