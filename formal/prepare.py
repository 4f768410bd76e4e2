import json
import os
import sys

from pyosys import libyosys as ys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
rtl_root = os.path.abspath(os.environ.get("FORMAL_RTL", root))
properties = os.environ["FORMAL_PROPERTIES"].split()
out = os.environ["FORMAL_OUT"]
top = os.environ.get("FORMAL_TOP", "kingpost")
defines = " ".join("-D " + name for name in os.environ.get("FORMAL_DEFINES", "").split())

with open(os.path.join(root, "design.json")) as handle:
    files = [os.path.join(rtl_root, name) for name in json.load(handle)["files"]]
files.append(os.path.join(root, "formal", "stand_ins.sv"))
files += [os.path.abspath(name) for name in properties]

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def fail(message):
    sys.stderr.write("prepare.py: " + message + "\n")
    sys.exit(1)


# READ
run("read_slang --top " + top + " " + defines + " " + " ".join(files))
run("hierarchy -top " + top)
run("proc")
run("flatten")

# The read-path assertions of the RTL are simulation checks and are not part of these proofs.
run("chformal -remove a:src=*rtl/kingpost.sv*")
run("opt_clean")

# GATED CLOCKS
# A flop behind a clock gate takes its clock edge exactly when the gate's enable or test enable
# was high in the cycle before that edge, which is a clock enable on the free clock. Each such
# flop is moved to the free clock with that enable added, because the prover's single-clock mode
# would otherwise treat every flop as clocked on every cycle.
module = design.top_module()
signal = ys.log_signal
enable_types = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
gates = [cell for cell in module.cells_.values() if cell.type.str() == "\\sg13g2_slgcp_1"]
if not gates:
    fail("no clock gate found")

gate_enable = {}
gate_clock = {}
for gate in gates:
    gclk = signal(gate.getPort(ys.IdString("\\GCLK")))
    either = module.addWire(ys.IdString("$formal_enable_" + str(len(gate_enable))), 1)
    module.addOr(ys.IdString("$formal_or_" + str(len(gate_enable))), gate.getPort(ys.IdString("\\GATE")),
                 gate.getPort(ys.IdString("\\SCE")), ys.SigSpec(either))
    gate_enable[gclk] = ys.SigSpec(either)
    gate_clock[gclk] = gate.getPort(ys.IdString("\\CLK"))

free_clock = signal(ys.SigSpec(module.wire(ys.IdString("\\clk"))))
for gclk, clock in gate_clock.items():
    if signal(clock) != free_clock:
        fail("clock gate " + gclk + " is not on the free clock")

moved = {gclk: 0 for gclk in gate_enable}
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if not cell.hasPort(ys.IdString("\\CLK")) or kind == "\\sg13g2_slgcp_1":
        continue
    clock = signal(cell.getPort(ys.IdString("\\CLK")))
    if clock == free_clock:
        continue
    if clock not in gate_enable:
        fail("cell " + cell.name.str() + " of type " + kind + " has the unknown clock " + clock)
    enable = gate_enable[clock]
    if kind in enable_types:
        cell.type = ys.IdString(enable_types[kind])
        cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(ys.IdString("\\EN"), enable)
    elif kind in enable_types.values():
        both = module.addWire(ys.IdString("$formal_both_" + cell.name.str()[1:]), 1)
        own = cell.getPort(ys.IdString("\\EN"))
        if cell.getParam(ys.IdString("\\EN_POLARITY")).as_int() == 0:
            inverted = module.addWire(ys.IdString("$formal_inverted_" + cell.name.str()[1:]), 1)
            module.addNot(ys.IdString("$formal_not_" + cell.name.str()[1:]), own, ys.SigSpec(inverted))
            own = ys.SigSpec(inverted)
            cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
        module.addAnd(ys.IdString("$formal_and_" + cell.name.str()[1:]), own, enable, ys.SigSpec(both))
        cell.setPort(ys.IdString("\\EN"), ys.SigSpec(both))
    else:
        fail("cell " + cell.name.str() + " of type " + kind + " is behind a clock gate")
    cell.setPort(ys.IdString("\\CLK"), gate_clock[clock])
    moved[clock] += 1

for gate in gates:
    module.remove(gate)

for gclk, count in sorted(moved.items()):
    ys.log("formal: %d flops moved from %s\n" % (count, gclk))
    if count == 0:
        fail("no flop found behind " + gclk)

# CHECK
run("opt_clean")
run("check -assert")
run("select -assert-none t:sg13g2_slgcp_1")
run("write_rtlil " + out)
