include = "signoff/fit_tile_grade26.limits.toml"
design = "build/derivative/emsplit_grade26/fit_tile_grade26.json"

# the grade's tile at 959 ps, fit_tile under its own name (make emsplit_grade26-copy forms its
# sources)

[files]
synth = "build/flow/fit_tile_grade26/synth.v"
def = "build/flow/fit_tile_grade26/final.def"
gds = "build/flow/fit_tile_grade26/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fit_tile_grade26_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fit_tile_shift.sdc"]

# budgets from the floorplan (Implementation plan, Port budgets of the tile)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"
