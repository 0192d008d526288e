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
reason = "release 1.1 is a functional ECO on the 1.0 layout: pins, outline and every 1.0 cell stay where they are"

# planned change: 26 gates, 2 scan flip-flops and at most one fabric leaf buffer, none of the 1.0 cells moved
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 29

# 55 nets carry new pins (29 new, 26 of 1.0), and the detailed router may move at most one neighbour for each
[[goal]]
figure = "nets_rerouted"
max = 110
