# Lauderet-TF top-level sign-off configuration, revision B1
include = ["signoff/lauderet.limits.toml", "signoff/lauderet.power.toml", "signoff/lauderet.common.toml"]
name = "lauderet-b1"
design = "designs/lauderet_b1.json"

[files]
synth = "build/synth/lauderet_b1/lauderet.v"
def = "build/lauderet_b1/final/lauderet.def"
gds = "build/lauderet_b1/final/lauderet.gds"

# Revision B's final database, whose base layers and upper masks B1 reuses
[frozen]
start = "build/lauderet/final/lauderet.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "revision B1 is a metal-only change: every cell keeps its master and place, and only mcon, met1, via, met2, via2 and met3 change"
