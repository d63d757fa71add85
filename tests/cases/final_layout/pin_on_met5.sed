# One partition pin moved up to met5, which the top keeps for its own straps
/^ *- res_done + NET res_done /,/FIXED/s/LAYER met4/LAYER met5/
