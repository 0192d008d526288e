# Own power figure of release 1.3 at the product's operating point, beside the sign-off configuration
# (signoff/dereverb-spare.toml), whose power check covers the whole workload run. It counts the activity of the
# same workload run from the first input beat of frame 4 to the end of the run, as signoff/dereverb-lp-hop.toml
# does for 1.2. Run only its power check:
#   signoff run signoff/dereverb-spare-hop.toml --only power --out build/signoff/dereverb-spare-hop
# It reads the same layout files as the sign-off configuration, and is no sign-off configuration itself.
include = ["signoff/dereverb.limits.toml", "signoff/dereverb-common.toml"]
design = "build/hold_irq/src/design.json"
patience = 3

[vars]
lp = "build/lp"
spare = "build/spare"

[files]
synth = "$lp/synth/dereverb.v"
def = "$spare/finish/dereverb.def"
gds = "$spare/gds/dereverb.gds"

[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 618261.21
