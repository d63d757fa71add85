# Lauderet-TF top-level sign-off configuration, frozen database
include = ["signoff/lauderet.limits.toml", "signoff/lauderet.power.toml", "signoff/lauderet.common.toml"]
design = "designs/lauderet.json"

[files]
synth = "build/synth/lauderet/lauderet.v"
def = "build/lauderet/final/lauderet.def"
gds = "build/lauderet/final/lauderet.gds"
