# Lauderet-TF top-level sign-off, revision C, standard grade (110 MHz)
include = ["signoff/lauderet.limits.toml", "signoff/lauderet.power.toml", "signoff/lauderet.common.toml", "signoff/lauderet.grade_110.toml"]
design = "designs/lauderet.json"

[files]
synth = "build/synth/lauderet/lauderet.v"
def = "build/lauderet/final/lauderet.def"
gds = "build/lauderet/final/lauderet.gds"
