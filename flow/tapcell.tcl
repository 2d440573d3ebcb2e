# Well taps
# Every row segment beside the macros is 56 um or more, so each gets taps at the kit's 14 um spacing.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 2 -halo_width_y 2
