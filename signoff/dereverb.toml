include = "signoff/dereverb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/dereverb.v"
def = "build/flow/final/dereverb.def"
gds = "build/flow/final/dereverb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
