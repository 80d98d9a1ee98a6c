# Rows stop 4 um short of each SRAM, so that no cell crowds its edge pins. Every row left
# beside a macro is at least 40 um long, so each one gets taps.
cut_rows -halo_width_x 4 -halo_width_y 4
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
