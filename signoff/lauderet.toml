# Lauderet-TF top-level sign-off configuration
include = "signoff/lauderet.limits.toml"
design = "designs/lauderet.json"

[files]
synth = "build/lauderet/synth/lauderet.v"
def = "build/lauderet/final/lauderet.def"
gds = "build/lauderet/final/lauderet.gds"

# Macros
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "match_partition"
lef = "build/match_partition/abstract/match_partition.lef"
gds = "build/match_partition/final/match_partition.gds"
lib = { slow = "build/match_partition/abstract/match_partition_slow.lib", fast = "build/match_partition/abstract/match_partition_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lauderet/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lauderet/shift.sdc"]

# Scan ports in shift, from the specification's scan timing
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through reset_sync in their own domains"
