# Lauderet-TF top-level sign-off, revision C, fast grade (125 MHz)
include = ["signoff/lauderet_c.limits.toml", "signoff/lauderet.power.toml", "signoff/lauderet.common.toml", "signoff/lauderet.grade_125.toml"]
design = "designs/lauderet_c.json"

[files]
synth = "build/synth/lauderet/lauderet.v"
def = "build/lauderet/final/lauderet.def"
gds = "build/lauderet/final/lauderet.gds"
