include = ["signoff/tunny_aead.limits.toml", "signoff/tunny_aead.bumps.toml", "signoff/tunny_aead.common.toml"]
design = "build/source/design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/tunny_aead.v"
def = "$flow/results/asap7/tunny_aead/base/6_final.def"
gds = "$flow/results/asap7/tunny_aead/base/6_final.gds"

# the 1.5625 GHz grade's period, and the low-power revision's targets on the workload at TT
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
