include = ["signoff/emsplit.limits.toml", "signoff/emsplit.common.toml"]
design = "design.json"
patience = 4

# the flow's build folder; -D flow=FOLDER judges a trial build
[vars]
flow = "build/flow"

[files]
synth = "$flow/emsplit/synth.v"
def = "$flow/emsplit/final.def"
gds = "$flow/emsplit/final.gds"

# the committed hand-off views against those that the flow writes for this layout (make views-commit)
[[rebuilt]]
committed = "views/emsplit.lef"
built = "$flow/emsplit/views/emsplit.lef"

[[rebuilt]]
committed = "views/emsplit_*.lib"
built = "$flow/emsplit/views/emsplit_*.lib"
