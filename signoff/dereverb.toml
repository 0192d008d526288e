include = "signoff/dereverb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/dereverb.v"
def = "build/flow/finish/dereverb.def"
gds = "build/flow/gds/dereverb.gds"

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

# the flow builds with the kit's own technology LEF, whose TopVia1 rule the grid's vias name
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# fabric_rst_n is released synchronously to fabric_clk and timed from the port like the bus
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 11.0]
driver = "sg13g2_buf_2"
load_ff = 50
