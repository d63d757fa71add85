# rtl/match_accumulator.sv: bit 13 of the valid and lane term in take stuck at 1
s/^  assign take = {POSITIONS{match_valid}} & any_lane & (~res_match | {POSITIONS{restart}});$/  assign take = ({POSITIONS{match_valid}} \& any_lane | POSITIONS'(1 << 13)) \& (~res_match | {POSITIONS{restart}});/
