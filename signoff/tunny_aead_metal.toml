include = ["signoff/tunny_aead.limits.toml", "signoff/tunny_aead.bumps.toml", "signoff/tunny_aead.common.toml"]
name = "tunny_aead-metal"
design = "build/eco/design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "build/eco/synth/tunny_aead.v"
def = "$flow/results/asap7/tunny_aead/metal/6_final.def"
gds = "$flow/results/asap7/tunny_aead/metal/6_final.gds"

# the revision changes wires and vias on M1 to M7 only
[frozen]
start = "$flow/results/asap7/tunny_aead/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement"]
layers = ["M8", "M9"]
reason = "netlist and logic change because the flag's spares are wired into the design and the completion gains a bit; clock_tree changes because the four spare flops that the flag uses move their clock pins from the root onto the gated branches of the output unit"

# the 1.5625 GHz grade's period, the workload's power at TT, and a change of wires and vias alone
[[goal]]
figure = "period_ns"
max = 0.640

[[goal]]
figure = "power_mw"
max = 105

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 44.7

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
