# Names and policies used by every stage
set top chiffchaff
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set bank_master fakeregfile_128x64
set tag_master fakeram7_64x28

# The kit's weakest cells crowd the pins, and these flops have no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Vt plan: RVT, LVT and SLVT mixed freely, with SLVT at most a quarter of all cells
set slvt_max_share 0.25

# Signals route on M2 to M7 (within the specification's M1 to M7, with M1 left to the
# cells' own pins and rails), clocks on M4 to M7, and only the supply grid goes higher
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set top_signal_layer M7
