include = ["signoff/dereverb.limits.toml", "signoff/dereverb-common.toml"]
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/dereverb.v"
def = "$flow/finish/dereverb.def"
gds = "$flow/gds/dereverb.gds"

