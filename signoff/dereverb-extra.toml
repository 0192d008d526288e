# The kit's extra DRC rules on the closed layout, beside the sign-off configuration
# (signoff/dereverb.toml), which leaves them out as at a release of a block over
# 10,000 cells. Run only its drc check:
#   signoff run signoff/dereverb-extra.toml --only drc --out build/signoff/dereverb-extra
# It reads the same layout files as the sign-off configuration.
include = "signoff/dereverb.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/dereverb.v"
def = "$flow/finish/dereverb.def"
gds = "$flow/gds/dereverb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[decks]
extra_rules = true
