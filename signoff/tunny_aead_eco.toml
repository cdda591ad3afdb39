include = ["signoff/tunny_aead.limits.toml", "signoff/tunny_aead.bumps.toml", "signoff/tunny_aead.common.toml",
    "signoff/tunny_aead_eco.frozen.toml"]
name = "tunny_aead-eco"
design = "build/eco/design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "build/eco/synth/tunny_aead.v"
def = "$flow/results/asap7/tunny_aead/eco/6_final.def"
gds = "$flow/results/asap7/tunny_aead/eco/6_final.gds"

[frozen]
start = "$flow/results/asap7/tunny_aead/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]

[[goal]]
figure = "cells_moved"
max = 0
