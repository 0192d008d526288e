include = ["signoff/dereverb-spare.limits.toml", "signoff/dereverb-common.toml"]
design = "build/hold_irq/src/design.json"
patience = 3

[vars]
lp = "build/lp"
spare = "build/spare"

[files]
synth = "$lp/synth/dereverb.v"
def = "$spare/finish/dereverb.def"
gds = "$spare/gds/dereverb.gds"

[frozen]
start = "build/lp/finish/dereverb.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.3 is the 1.2 netlist with spare cells in its base layers: the die, core, pins and pin order of 1.2 stay, and the cells are placed anew around the spare islands"
