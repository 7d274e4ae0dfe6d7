include = ["signoff/emsplit_grade26.limits.toml", "signoff/emsplit_grade26.common.toml"]
design = "build/derivative/emsplit_grade26/emsplit_grade26.json"
patience = 4

# the grade's top at 959 ps with fourteen fit_tile_grade26 tiles (make emsplit_grade26-copy forms
# its sources); the flow's build folder may be another by -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/emsplit_grade26/synth.v"
def = "$flow/emsplit_grade26/final.def"
gds = "$flow/emsplit_grade26/final.gds"

# the committed hand-off views of the grade against those that the flow writes for its layout
[[rebuilt]]
committed = "views/emsplit_grade26/emsplit_grade26.lef"
built = "$flow/emsplit_grade26/views/emsplit_grade26.lef"

[[rebuilt]]
committed = "views/emsplit_grade26/emsplit_grade26_*.lib"
built = "$flow/emsplit_grade26/views/emsplit_grade26_*.lib"
