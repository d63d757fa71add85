# Reset of one partition left open
/match_partition u_partition2 (/,/);/s/\.core_rst_n *(core_reset_n)/.core_rst_n      ()/
