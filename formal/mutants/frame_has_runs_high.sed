# rtl/seam_join.sv: the OR of quadrant 2 in frame_has_runs stuck at 1
s/^      frame_has_runs = frame_has_runs | (quadrant_runs\[6\*q +: 6\] != 6'd0);$/      frame_has_runs = (q == 2) ? 1'b1 : frame_has_runs | (quadrant_runs[6*q +: 6] != 6'd0);/
