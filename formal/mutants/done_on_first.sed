# rtl/match_accumulator.sv: res_done follows the first template instead of the last
s/^      res_done <= match_valid & match_last;$/      res_done <= match_valid \& match_first;/
