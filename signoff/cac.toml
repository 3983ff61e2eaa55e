# Base revision of cac
include = "signoff/cac.limits.toml"
name = "cac"
design = "design.json"

[files]
synth = "build/synth/cac.v"
def = "build/flow/cac/final.def"
gds = "build/flow/cac/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
