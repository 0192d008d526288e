include = ["signoff/dereverb.limits.toml", "signoff/dereverb-common.toml"]
design = "build/hold_irq/src/design.json"
patience = 3

[vars]
eco = "build/hold_irq"

[files]
synth = "$eco/synth/dereverb.v"
def = "$eco/finish/dereverb.def"
gds = "$eco/gds/dereverb.gds"

[frozen]
start = "build/flow/finish/dereverb.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the 1.0 layout"
