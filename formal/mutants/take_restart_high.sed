# rtl/match_accumulator.sv: bit 13 of the restart term in take stuck at 1
s/^  assign take = {POSITIONS{match_valid}} & any_lane & (~res_match | {POSITIONS{restart}});$/  assign take = {POSITIONS{match_valid}} \& any_lane \& (~res_match | {POSITIONS{restart}} | POSITIONS'(1 << 13));/
