# Simulator runs of the companion checks

# Run the simulator on file list $(1) with top module $(2) and plusarg file $(3), into log $(4)
check_simulate = $(SIM_EXE) sim -f $(1) --timescale 1ns/1ps --top $(2) --threads 4 -f $(3) > $(4) 2>&1
