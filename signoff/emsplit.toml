include = "signoff/emsplit.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/emsplit/synth.v"
def = "build/flow/emsplit/final.def"
gds = "build/flow/emsplit/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/emsplit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emsplit_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fit_tile"
lef = "build/flow/fit_tile/views/fit_tile.lef"
gds = "build/flow/fit_tile/final.gds"
lib = { slow = "build/flow/fit_tile/views/fit_tile_slow.lib", typical = "build/flow/fit_tile/views/fit_tile_typical.lib", fast = "build/flow/fit_tile/views/fit_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"
