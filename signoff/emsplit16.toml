include = ["signoff/emsplit16.limits.toml", "signoff/emsplit16.common.toml"]
design = "build/derivative/emsplit16/emsplit16.json"
patience = 4

# the derivative's top, sixteen fit_tile16 tiles (make emsplit16-copy forms its sources); the
# flow's build folder may be another by -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/emsplit16/synth.v"
def = "$flow/emsplit16/final.def"
gds = "$flow/emsplit16/final.gds"

# the committed hand-off views of the derivative against those that the flow writes for its layout
[[rebuilt]]
committed = "views/emsplit16/emsplit16.lef"
built = "$flow/emsplit16/views/emsplit16.lef"

[[rebuilt]]
committed = "views/emsplit16/emsplit16_*.lib"
built = "$flow/emsplit16/views/emsplit16_*.lib"
