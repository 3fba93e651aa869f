# TAPS
# Rows keep 2 um from macros. Taps stand 25 um apart, inside the kit's 30 um rule, and also end every row piece,
# so the short rows of the pin channels get their own.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2
