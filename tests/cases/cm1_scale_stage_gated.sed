# Clock engine 0's scaling delay stage 3 only in reset or with a window in flight, as the datapath's gated leaf would
s/^\( *\)stage_scale\[stage\] <= stage_scale\[stage-1\];/\1if (ENGINE != 0 || stage != 3 || reset || in_window) stage_scale[stage] <= stage_scale[stage-1];/
