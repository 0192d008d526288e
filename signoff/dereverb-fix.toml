include = ["signoff/dereverb-fix.limits.toml", "signoff/dereverb-common.toml"]
design = "build/fix/src/design.json"
patience = 3

[vars]
fix = "build/fix"

[files]
synth = "$fix/synth/dereverb.v"
def = "$fix/finish/dereverb.def"
gds = "$fix/gds/dereverb.gds"

[frozen]
start = "build/flow/finish/dereverb.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.4 repairs the function of 1.3 and is a drop-in replacement: the die, core, pins and pin order of 1.0 to 1.3 stay, and the repaired netlist is placed anew around the same spare islands"

# the number of the configuration transfer, which the core takes with the rest of the configuration
[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.transfer"]
to = ["u_core_regs.cfg_number"]
reason = "the transfer register is held from request to acknowledge and the core takes it only in the cycle that the synchronized request opens"
