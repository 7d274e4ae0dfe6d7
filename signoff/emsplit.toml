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

# release 1.3's committed views against those that the flow writes for this layout; the delivered
# views in views/ are the changed top's, whose Liberty tables the view writer shapes from their
# own values, so three arcs there take other breakpoints
[[rebuilt]]
committed = "views/release_1.3/emsplit.lef"
built = "$flow/emsplit/views/emsplit.lef"

[[rebuilt]]
committed = "views/release_1.3/emsplit_*.lib"
built = "$flow/emsplit/views/emsplit_*.lib"
