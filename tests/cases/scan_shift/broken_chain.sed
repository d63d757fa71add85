# Scan input of one flip-flop tied low
# The first scan input in the netlist loses its link, so the chain through it shifts only zeros past that flop.
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
