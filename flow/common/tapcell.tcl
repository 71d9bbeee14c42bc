# Rows around macros

cut_rows -halo_width_x $::env(RFI_SRAM_HALO) -halo_width_y $::env(RFI_SRAM_HALO)
