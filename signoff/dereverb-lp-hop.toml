# Own power figure of release 1.2 at the product's operating point, beside the sign-off configuration
# (signoff/dereverb-lp.toml), whose power check covers the whole workload run. This one counts the activity of
# the same workload run from the first input beat of frame 4 to the end of the run: frames 4 to 7, which come
# at the real hop of 500 us (64,000 core clocks), after four frames as fast as the core takes them. The times
# come from `make lp-frame-times` (first_in 4 at 618261.210 ns; the run ends at 2179882 ns, 713 ns after the
# last output word of frame 7). Run only its power check:
#   signoff run signoff/dereverb-lp-hop.toml --only power --out build/signoff/dereverb-lp-hop
# It reads the same layout files as the sign-off configuration, and is no sign-off configuration itself.
include = ["signoff/dereverb.limits.toml", "signoff/dereverb-common.toml"]
design = "build/hold_irq/src/design.json"
patience = 3

[vars]
lp = "build/lp"

[files]
synth = "$lp/synth/dereverb.v"
def = "$lp/finish/dereverb.def"
gds = "$lp/gds/dereverb.gds"

[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 618261.21
