/^\s*assign desc_lane_enable_next /d
