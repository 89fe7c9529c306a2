#!/usr/bin/env python3
"""Copy of a tile netlist with one scan fault."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import netlist  # noqa: E402


def written(net):
    return f"{net} " if net.startswith("\\") else net


def plain(name):
    return name[1:] if name.startswith("\\") else name


def rewire(text, instance, pin, net):
    statement = re.compile(r"(\s" + re.escape(written(instance)) + r"\s*\([^;]*?)\." + pin + r"\([^)]*\)")
    text, count = statement.subn(lambda match: match.group(1) + f".{pin}({written(net)})", text, count=1)
    if count != 1:
        raise SystemExit(f"break_chain: no pin {pin} of {plain(instance)} found")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--fault", choices=["drop", "gate"], default="drop",
                        help="drop: one flop out of chain 0, the flop behind it takes its scan "
                             "input and its own loops back to its output; gate: the test enable "
                             "of one clock gate tied low")
    parser.add_argument("--top", default="sch_tile")
    args = parser.parse_args()

    module = netlist.read_modules([args.netlist])[args.top]
    library = cells.build({instance.cell for instance in module.instances},
                          os.path.join(os.path.dirname(args.out), "break_cells.v"))
    design = netlist.Design(module, library, {}, {})
    with open(args.netlist) as handle:
        text = handle.read()

    if args.fault == "gate":
        gate = next(instance for instance in module.instances if design.kind(instance) == "clock_gate")
        text = rewire(text, gate.name, "SE", "1'b0")
        print(f"break_chain: test enable of {plain(gate.name)} tied low")
    else:
        chain = sorted(netlist.trace(design), key=lambda chain: chain.index)[0]
        if chain.error or chain.length < 3:
            raise SystemExit(f"break_chain: chain 0 does not trace ({chain.error})")
        by_name = {instance.name: instance for instance in module.instances}
        dropped = by_name[chain.flops[chain.length // 2]]
        behind = by_name[chain.flops[chain.length // 2 + 1]]
        text = rewire(text, behind.name, "SI", design.net_of(dropped, "SI"))
        text = rewire(text, dropped.name, "SI", design.net_of(dropped, "QN"))
        print(f"break_chain: {plain(dropped.name)} dropped from chain 0 at position "
              f"{chain.length // 2} of {chain.length}")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
