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

# feed points on the M9 straps under the bumps, each rail's on a 40 um grid
# (written by scripts/power_sources.py from the floorplan's DEF)
[power]
sources.VDD = [
    ["M9", 5.680, 10.000],
    ["M9", 53.680, 10.000],
    ["M9", 89.680, 10.000],
    ["M9", 125.680, 10.000],
    ["M9", 173.680, 10.000],
    ["M9", 209.680, 10.000],
    ["M9", 245.680, 10.000],
    ["M9", 293.680, 10.000],
    ["M9", 329.680, 10.000],
    ["M9", 365.680, 10.000],
    ["M9", 413.680, 10.000],
    ["M9", 449.680, 10.000],
    ["M9", 485.680, 10.000],
    ["M9", 533.680, 10.000],
    ["M9", 569.680, 10.000],
    ["M9", 605.680, 10.000],
    ["M9", 653.680, 10.000],
    ["M9", 689.680, 10.000],
    ["M9", 725.680, 10.000],
    ["M9", 773.680, 10.000],
    ["M9", 809.680, 10.000],
    ["M9", 845.680, 10.000],
    ["M9", 893.680, 10.000],
    ["M9", 929.680, 10.000],
    ["M9", 5.680, 50.000],
    ["M9", 53.680, 50.000],
    ["M9", 89.680, 50.000],
    ["M9", 125.680, 50.000],
    ["M9", 173.680, 50.000],
    ["M9", 209.680, 50.000],
    ["M9", 245.680, 50.000],
    ["M9", 293.680, 50.000],
    ["M9", 329.680, 50.000],
    ["M9", 365.680, 50.000],
    ["M9", 413.680, 50.000],
    ["M9", 449.680, 50.000],
    ["M9", 485.680, 50.000],
    ["M9", 533.680, 50.000],
    ["M9", 569.680, 50.000],
    ["M9", 605.680, 50.000],
    ["M9", 653.680, 50.000],
    ["M9", 689.680, 50.000],
    ["M9", 725.680, 50.000],
    ["M9", 773.680, 50.000],
    ["M9", 809.680, 50.000],
    ["M9", 845.680, 50.000],
    ["M9", 893.680, 50.000],
    ["M9", 929.680, 50.000],
    ["M9", 5.680, 90.000],
    ["M9", 53.680, 90.000],
    ["M9", 89.680, 90.000],
    ["M9", 125.680, 90.000],
    ["M9", 173.680, 90.000],
    ["M9", 209.680, 90.000],
    ["M9", 245.680, 90.000],
    ["M9", 293.680, 90.000],
    ["M9", 329.680, 90.000],
    ["M9", 365.680, 90.000],
    ["M9", 413.680, 90.000],
    ["M9", 449.680, 90.000],
    ["M9", 485.680, 90.000],
    ["M9", 533.680, 90.000],
    ["M9", 569.680, 90.000],
    ["M9", 605.680, 90.000],
    ["M9", 653.680, 90.000],
    ["M9", 689.680, 90.000],
    ["M9", 725.680, 90.000],
    ["M9", 773.680, 90.000],
    ["M9", 809.680, 90.000],
    ["M9", 845.680, 90.000],
    ["M9", 893.680, 90.000],
    ["M9", 929.680, 90.000],
    ["M9", 5.680, 130.000],
    ["M9", 53.680, 130.000],
    ["M9", 89.680, 130.000],
    ["M9", 125.680, 130.000],
    ["M9", 173.680, 130.000],
    ["M9", 209.680, 130.000],
    ["M9", 245.680, 130.000],
    ["M9", 293.680, 130.000],
    ["M9", 329.680, 130.000],
    ["M9", 365.680, 130.000],
    ["M9", 413.680, 130.000],
    ["M9", 449.680, 130.000],
    ["M9", 485.680, 130.000],
    ["M9", 533.680, 130.000],
    ["M9", 569.680, 130.000],
    ["M9", 605.680, 130.000],
    ["M9", 653.680, 130.000],
    ["M9", 689.680, 130.000],
    ["M9", 725.680, 130.000],
    ["M9", 773.680, 130.000],
    ["M9", 809.680, 130.000],
    ["M9", 845.680, 130.000],
    ["M9", 893.680, 130.000],
    ["M9", 929.680, 130.000],
    ["M9", 5.680, 170.000],
    ["M9", 53.680, 170.000],
    ["M9", 89.680, 170.000],
    ["M9", 125.680, 170.000],
    ["M9", 173.680, 170.000],
    ["M9", 209.680, 170.000],
    ["M9", 245.680, 170.000],
    ["M9", 293.680, 170.000],
    ["M9", 329.680, 170.000],
    ["M9", 365.680, 170.000],
    ["M9", 413.680, 170.000],
    ["M9", 449.680, 170.000],
    ["M9", 485.680, 170.000],
    ["M9", 533.680, 170.000],
    ["M9", 569.680, 170.000],
    ["M9", 605.680, 170.000],
    ["M9", 653.680, 170.000],
    ["M9", 689.680, 170.000],
    ["M9", 725.680, 170.000],
    ["M9", 773.680, 170.000],
    ["M9", 809.680, 170.000],
    ["M9", 845.680, 170.000],
    ["M9", 893.680, 170.000],
    ["M9", 929.680, 170.000],
]
sources.VSS = [
    ["M9", 27.080, 30.000],
    ["M9", 75.080, 30.000],
    ["M9", 111.080, 30.000],
    ["M9", 147.080, 30.000],
    ["M9", 195.080, 30.000],
    ["M9", 231.080, 30.000],
    ["M9", 267.080, 30.000],
    ["M9", 315.080, 30.000],
    ["M9", 351.080, 30.000],
    ["M9", 387.080, 30.000],
    ["M9", 435.080, 30.000],
    ["M9", 471.080, 30.000],
    ["M9", 507.080, 30.000],
    ["M9", 555.080, 30.000],
    ["M9", 591.080, 30.000],
    ["M9", 627.080, 30.000],
    ["M9", 675.080, 30.000],
    ["M9", 711.080, 30.000],
    ["M9", 747.080, 30.000],
    ["M9", 795.080, 30.000],
    ["M9", 831.080, 30.000],
    ["M9", 867.080, 30.000],
    ["M9", 915.080, 30.000],
    ["M9", 27.080, 70.000],
    ["M9", 75.080, 70.000],
    ["M9", 111.080, 70.000],
    ["M9", 147.080, 70.000],
    ["M9", 195.080, 70.000],
    ["M9", 231.080, 70.000],
    ["M9", 267.080, 70.000],
    ["M9", 315.080, 70.000],
    ["M9", 351.080, 70.000],
    ["M9", 387.080, 70.000],
    ["M9", 435.080, 70.000],
    ["M9", 471.080, 70.000],
    ["M9", 507.080, 70.000],
    ["M9", 555.080, 70.000],
    ["M9", 591.080, 70.000],
    ["M9", 627.080, 70.000],
    ["M9", 675.080, 70.000],
    ["M9", 711.080, 70.000],
    ["M9", 747.080, 70.000],
    ["M9", 795.080, 70.000],
    ["M9", 831.080, 70.000],
    ["M9", 867.080, 70.000],
    ["M9", 915.080, 70.000],
    ["M9", 27.080, 110.000],
    ["M9", 75.080, 110.000],
    ["M9", 111.080, 110.000],
    ["M9", 147.080, 110.000],
    ["M9", 195.080, 110.000],
    ["M9", 231.080, 110.000],
    ["M9", 267.080, 110.000],
    ["M9", 315.080, 110.000],
    ["M9", 351.080, 110.000],
    ["M9", 387.080, 110.000],
    ["M9", 435.080, 110.000],
    ["M9", 471.080, 110.000],
    ["M9", 507.080, 110.000],
    ["M9", 555.080, 110.000],
    ["M9", 591.080, 110.000],
    ["M9", 627.080, 110.000],
    ["M9", 675.080, 110.000],
    ["M9", 711.080, 110.000],
    ["M9", 747.080, 110.000],
    ["M9", 795.080, 110.000],
    ["M9", 831.080, 110.000],
    ["M9", 867.080, 110.000],
    ["M9", 915.080, 110.000],
    ["M9", 27.080, 150.000],
    ["M9", 75.080, 150.000],
    ["M9", 111.080, 150.000],
    ["M9", 147.080, 150.000],
    ["M9", 195.080, 150.000],
    ["M9", 231.080, 150.000],
    ["M9", 267.080, 150.000],
    ["M9", 315.080, 150.000],
    ["M9", 351.080, 150.000],
    ["M9", 387.080, 150.000],
    ["M9", 435.080, 150.000],
    ["M9", 471.080, 150.000],
    ["M9", 507.080, 150.000],
    ["M9", 555.080, 150.000],
    ["M9", 591.080, 150.000],
    ["M9", 627.080, 150.000],
    ["M9", 675.080, 150.000],
    ["M9", 711.080, 150.000],
    ["M9", 747.080, 150.000],
    ["M9", 795.080, 150.000],
    ["M9", 831.080, 150.000],
    ["M9", 867.080, 150.000],
    ["M9", 915.080, 150.000],
]
