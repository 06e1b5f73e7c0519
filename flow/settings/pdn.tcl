# Supply grid
# M1 rails doubled on M2 as the kit does, M5, M6 and M7 straps over the whole core (M5 crosses
# the macros' own M4 stripes), and M8 and M9 straps that carry the block's supply pins.
# M6 and M8 both run east-west, so M7 straps join them: tied straight together they met only
# where an M8 strap happened to lie over an M6 strap, which left 16% of static drop and
# full-length M7 via pads that break the width and V6 spacing rules.
set rail_pitch 0.54
set rail_width 0.018
set m5_straps {width 0.216 spacing 0.072 pitch 5.4 offset 0.3}
set m6_straps {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_straps {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
set m8_straps {width 1.6 spacing 1.6 pitch 10.0 offset 4.0}
set m9_straps {width 1.6 spacing 1.6 pitch 10.0 offset 4.0}
set tag_m6_straps {width 0.288 spacing 0.096 pitch 1.08 offset 0.3}

# Via cut pitches above M6, which the kit's rules need wider than the defaults
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
