include = ["signoff/dereverb-lp.limits.toml", "signoff/dereverb-common.toml"]
design = "build/hold_irq/src/design.json"
patience = 3

[vars]
lp = "build/lp"

[files]
synth = "$lp/synth/dereverb.v"
def = "$lp/finish/dereverb.def"
gds = "$lp/gds/dereverb.gds"

[frozen]
start = "build/hold_irq/finish/dereverb.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 is a drop-in replacement of 1.1: the die, core, pins and pin order of 1.1 stay, and the cells are placed anew"
