#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import PASS_CELLS, ChainError, Netlist, trace  # noqa: E402

OUTPUT_PINS = ("Q", "Q_N", "X", "Y")


def driver_flop(netlist, port):
    drivers = {}
    for inst in netlist.instances:
        for pin in OUTPUT_PINS:
            net = inst.net(pin)
            if net:
                drivers[netlist.resolve(net)] = inst
    net = netlist.resolve(port)
    for _ in range(16):
        inst = drivers.get(net)
        if inst is None:
            raise ChainError(f"nothing drives {port}")
        if "RESET_B" in inst.pins:
            return inst
        if not PASS_CELLS.match(inst.cell):
            raise ChainError(f"{port} is driven by {inst.cell} {inst.name}, not by a flop or buffer")
        net = netlist.resolve(inst.net("A"))
    raise ChainError(f"no flop found behind {port}")


def chain_flop(netlist, chains_total, chain, position):
    chains, errors, _, _ = trace(netlist, chains_total)
    if errors:
        raise ChainError("the netlist's chains are already faulty: " + "; ".join(errors))
    flops = chains[chain]["flops"]
    if not 1 <= position <= len(flops):
        raise ChainError(f"chain {chain} has {len(flops)} flops, no position {position}")
    name = flops[position - 1]
    return next(inst for inst in netlist.instances if inst.name == name)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a gate-level netlist with one fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=8)
    faults = parser.add_subparsers(dest="fault", required=True)
    tie = faults.add_parser("tie-reset", help="tie the clear of the flop behind an output port high")
    tie.add_argument("--port", required=True)
    swap = faults.add_parser("swap-scan", help="swap the scan inputs of two flops of a chain")
    swap.add_argument("--chain", type=int, required=True)
    swap.add_argument("--positions", type=int, nargs=2, required=True)
    cut = faults.add_parser("cut-scan", help="tie a scan pin of one flop of a chain low")
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--position", type=int, required=True)
    cut.add_argument("--pin", choices=("SCD", "SCE"), required=True)
    select = faults.add_parser("cut-mux", help="tie low the select of the scan multiplexer in front of a register")
    select.add_argument("--register", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        edits = []
        if args.fault == "tie-reset":
            flop = driver_flop(netlist, args.port)
            _, start, end = flop.pins["RESET_B"]
            edits.append((start, end, "1'b1"))
            print(f"fault: RESET_B of {flop.name} (drives {args.port}) tied high")
        elif args.fault == "swap-scan":
            first, second = (chain_flop(netlist, args.chains, args.chain, p) for p in args.positions)
            net_first, start_first, end_first = first.pins["SCD"]
            net_second, start_second, end_second = second.pins["SCD"]
            edits.append((start_first, end_first, net_second))
            edits.append((start_second, end_second, net_first))
            print(f"fault: scan inputs of {first.name} and {second.name} swapped "
                  f"(chain {args.chain}, positions {args.positions[0]} and {args.positions[1]})")
        elif args.fault == "cut-mux":
            register = next((inst for inst in netlist.instances if inst.name.lstrip("\\") == args.register), None)
            if register is None:
                raise ChainError(f"no register {args.register}")
            data = netlist.resolve(register.net("D"))
            muxes = [inst for inst in netlist.instances
                     if "S" in inst.pins and inst.net("X") and netlist.resolve(inst.net("X")) == data]
            if len(muxes) != 1:
                raise ChainError(f"{len(muxes)} multiplexers drive the D of {args.register}")
            _, start, end = muxes[0].pins["S"]
            edits.append((start, end, "1'b0"))
            print(f"fault: S of {muxes[0].name} (in front of {args.register}) tied low")
        else:
            flop = chain_flop(netlist, args.chains, args.chain, args.position)
            _, start, end = flop.pins[args.pin]
            edits.append((start, end, "1'b0"))
            print(f"fault: {args.pin} of {flop.name} tied low (chain {args.chain}, position {args.position})")
    except (ChainError, KeyError, OSError) as error:
        print(f"fault: cannot write the faulty netlist: {error}")
        return 1

    # An escaped name ends at white space, so a name moved before a parenthesis keeps a space.
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        if replacement.startswith("\\"):
            replacement += " "
        text = text[:start] + replacement + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
