include = ["signoff/kingpost_140.limits.toml", "signoff/kingpost.common.toml"]
design = "design.json"

# A trial layout in another build folder: -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/synth/kingpost.v"
def = "$build/results/ihp-sg13g2/kingpost/base/6_final.def"
gds = "$build/results/ihp-sg13g2/kingpost/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kingpost.sdc"]
vars = { KINGPOST_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kingpost.sdc"]
vars = { KINGPOST_MODE = "shift" }

# The bench run whose activity gives power.
[power]
workload = "test=workload"
