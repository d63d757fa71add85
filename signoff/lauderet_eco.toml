# Lauderet-TF top-level sign-off configuration, ECO database with the dead-sector mask
include = ["signoff/lauderet.limits.toml", "signoff/lauderet.power.toml", "signoff/lauderet.common.toml"]
name = "lauderet-eco"
design = "designs/lauderet_eco.json"

[files]
synth = "build/synth/lauderet_eco/lauderet.v"
def = "build/lauderet_eco/final/lauderet.def"
gds = "build/lauderet_eco/final/lauderet.gds"

# The frozen final database that the ECO starts from
[frozen]
start = "build/lauderet/final/lauderet.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the ECO adds the dead-sector mask beside the SRAM bank, and the partitions, the outline, every pin and every frozen cell stay as they are"

# Cells that the ECO adds
# The goal was 600 to 800 until release 1.1, from a first plan that counted only the logic, while the nets round the
# partition row, the reset tree, hold and the routed repair add about 220 more (specification, section Cells and place).
[[goal]]
figure = "cells_added"
min = 642
max = 1000
