include = ["signoff/kingpost_140.limits.toml", "signoff/kingpost.common.toml"]
# Written by make eco-design: the patched copy's RTL, bench and model.
design = "$build/eco/design.json"

# A trial layout in another build folder: -D build=FOLDER
[vars]
build = "build/flow"
# The spare flop that the ECO took, from the ECO script's eco_spares.txt: make eco-signoff sets it with
# -D eco_flop=NAME. Left empty, it matches no change and the frozen check fails.
eco_flop = ""

# The patched RTL's netlist, so that equiv proves the change.
[files]
synth = "$build/eco/synth/kingpost.v"
def = "$build/results/ihp-sg13g2/kingpost/eco/6_final.def"
gds = "$build/results/ihp-sg13g2/kingpost/eco/6_final.gds"

# The patched bench's runs carry the copy's vectors (+cases), which the run's name holds.
[power]
workload = "test=workload,cases=cases"

# METAL-ONLY CHANGE
[frozen]
start = "$build/results/ihp-sg13g2/kingpost/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "the change is wired onto release 1.1's spare cells, so every cell keeps its master and place and only metal and vias change"
# The spare flop that holds the new flag takes the synthesized register's name, so that equivalence
# pairs the two; it keeps its master and place, which base_layers holds.
except = ["$eco_flop"]

# By name, the renamed spare flop counts once as added and once as removed; no other cell may.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
