# Match partition sign-off, standard grade (110 MHz)
include = ["signoff/match_partition.limits.toml", "signoff/match_partition.power.toml", "signoff/match_partition.common.toml"]
design = "designs/match_partition.json"

[files]
synth = "build/synth/match_partition/match_partition.v"
def = "build/match_partition/final/match_partition.def"
gds = "build/match_partition/final/match_partition.gds"

# Modes
# The grade's file sets the core period ahead of the shared constraints.
[[mode]]
name = "func"
sdc = ["constraints/match_partition/grade_110.sdc", "constraints/match_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/match_partition/grade_110.sdc", "constraints/match_partition/shift.sdc"]
