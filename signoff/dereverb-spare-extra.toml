# The kit's extra DRC rules on the 1.3 layout, beside the sign-off configuration
# (signoff/dereverb-spare.toml), which leaves them out as at a release of a block over
# 10,000 cells. Run only its drc check, once, outside the release run:
#   signoff run signoff/dereverb-spare-extra.toml --only drc --out build/signoff/dereverb-spare-extra
# It reads the same layout files as the sign-off configuration.
include = "signoff/dereverb.limits.toml"
design = "build/hold_irq/src/design.json"
patience = 3

[vars]
lp = "build/lp"
spare = "build/spare"

[files]
synth = "$lp/synth/dereverb.v"
def = "$spare/finish/dereverb.def"
gds = "$spare/gds/dereverb.gds"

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
