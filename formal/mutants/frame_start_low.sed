# rtl/seam_join.sv: frame_start stuck at 0
s/^    frame_start = active & (emitted == 3'd0) & frame_has_runs;$/    frame_start = 1'b0;/
