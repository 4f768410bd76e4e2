include = ["signoff/kingpost.limits.toml", "signoff/kingpost.common.toml"]
design = "signoff/design_115.json"

# The 140 MHz layout judged against the 115 MHz limits, with the design at the 115 MHz grade's clock.
# A trial layout: -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/synth/kingpost.v"
def = "$build/results/ihp-sg13g2/kingpost/base/6_final.def"
gds = "$build/results/ihp-sg13g2/kingpost/base/6_final.gds"

# MODES
# The functional clock at the 115 MHz grade's period; shift mode keeps its own 40 ns.
[[mode]]
name = "func"
sdc = ["constraints/kingpost.sdc"]
vars = { KINGPOST_MODE = "func", KINGPOST_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/kingpost.sdc"]
vars = { KINGPOST_MODE = "shift" }

# The bench run whose activity gives power.
[power]
workload = "test=workload"
