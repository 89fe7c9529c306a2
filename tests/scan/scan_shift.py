#!/usr/bin/env python3
"""Scan chain trace and shift simulation of a netlist."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
NOT_LAST = ["u_*reset_sync*first_stage*"]
RESET_INPUT = re.compile(r"(rst_n|resetn)$")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[],
                        help="behavioural model of a macro, such as the SRAM")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-from",
                        help="simulate against the chains traced from another netlist")
    parser.add_argument("--seeds", default="1,2",
                        help="random start states, one run each")
    parser.add_argument("--x-sources", default="",
                        help="macros whose outputs are held low in a second pair of runs, "
                             "which alone are checked for unknowns")
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--cpus", default="8-9", help="cores that every step is pinned to")
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def cores(text):
    found = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        found.update(range(int(first), int(last or first) + 1))
    return found


def trace(args, cell_path):
    modules = netlist.read_modules(args.netlist)
    if args.top not in modules:
        raise netlist.NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
    models = {}
    for path in args.model:
        models.update(netlist.model_ports(path))

    used = {instance.cell for module in modules.values() for instance in module.instances
            if instance.cell not in modules and instance.cell not in models}
    library = cells.build(used, cell_path)

    # blocks first, so that the top can follow its chains through them
    designs = {}
    problems = []
    order = [name for name in modules if name != args.top] + [args.top]
    for name in order:
        design = netlist.Design(modules[name], library, designs, models)
        design.chains = sorted(netlist.trace(design), key=lambda chain: chain.index)
        for chain in design.chains:
            if chain.error:
                problems.append(f"{name} chain {chain.index}: {plain_text(chain.error)}")
        problems += [f"{name}: {plain_text(text)}"
                     for text in netlist.level_checks(design, design.chains, NOT_LAST)]
        designs[name] = design
    return modules, designs[args.top], problems, models


def plain_text(text):
    return re.sub(r"\\(\S)", r"\1", text)


def write_includes(out, module, chains, models, held):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(int(chain["inverted"])) for chain in chains)
    with open(os.path.join(out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n"
                     f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
                     f"localparam bit INVERT [CHAINS] = '{{{inverted}}};\n"
                     f"localparam int LONGEST = {max(chain['length'] for chain in chains)};\n")

    connections = []
    for name in module.port_order:
        if name in ("clk", "scan_in", "scan_out", "scan_en", "test_mode"):
            value = name
        elif module.ports[name] == "input":
            value = "'1" if RESET_INPUT.search(name) else "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    # +hold_macros ties the outputs of the named macros low, so that a run can tell
    # unknowns from these macros apart from any other.
    forces = []
    for instance in module.instances:
        if instance.cell in held:
            for port, (direction, _) in models[instance.cell].items():
                if direction == "output":
                    name = f"{instance.name} " if instance.name.startswith("\\") else instance.name
                    forces.append(f"      force dut.{name}.{port} = '0;\n")
    with open(os.path.join(out, "scan_dut.svh"), "w") as handle:
        handle.write(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n")
        if forces:
            handle.write("\n  initial\n    if ($test$plusargs(\"hold_macros\")) begin\n"
                         + "".join(forces) + "    end\n")


def verilate(args, cell_path, blocks):
    # Each instance of a block would be compiled on its own, eight times the tile at the
    # top, so blocks are built once as hierarchical units. Their builds run one at a
    # time, because two parallel makes of one block clobbered its precompiled header.
    hierarchy = []
    if blocks:
        config = os.path.join(args.out, "blocks.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n"
                         + "".join(f'hier_block -module "{block}"\n' for block in sorted(blocks)))
        hierarchy = ["--hierarchical", config, "--build-jobs", "1"]
    command = ["verilator", *hierarchy, "--binary", "--timing", "-j", "2",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "-Wno-LATCH", "-Wno-COMBDLY",
               "-I" + args.out, "-Mdir", os.path.join(args.out, "obj"),
               cell_path, *args.model, *args.netlist, os.path.join(HERE, "scan_tb.sv")]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    return result.returncode == 0


def simulate(args, seed, hold):
    tag = f"{seed}_held" if hold else f"{seed}"
    capture = os.path.join(args.out, f"capture_{tag}.txt")
    if os.path.exists(capture):
        os.remove(capture)
    command = [os.path.join(args.out, "obj", "Vscan_tb"),
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}", "+pattern=1",
               f"+capture={capture}"] + (["+hold_macros"] if hold else [])
    log_path = os.path.join(args.out, f"run_{tag}.log")
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log_path) as log:
        text = log.read()
    results = {}
    for phase, chain, verdict, wrong in re.findall(
            r"^(load|unload)\s+chain (\d+) length \d+: (PASS|FAIL), (\d+) of", text, re.M):
        results[(phase, int(chain))] = (verdict, int(wrong))
    for chain, changed in re.findall(r"^unload\s+chain (\d+) .*, (\d+) changed by the capture$", text, re.M):
        results[("changed", int(chain))] = int(changed)
    captured = {}
    if os.path.exists(capture):
        with open(capture) as handle:
            for line in handle:
                chain, bits, start = (line.split() + ["", ""])[:3]
                captured[int(chain)] = (bits, start)
    passed = code == 0 and re.search(r"^SCAN PASS$", text, re.M) is not None
    return passed, code, results, captured


def main():
    args = arguments()
    os.sched_setaffinity(0, cores(args.cpus))
    os.makedirs(args.out, exist_ok=True)
    cell_path = os.path.join(args.out, "cells.v")
    report = []
    started = time.time()

    # trace
    try:
        modules, design, problems, models = trace(args, cell_path)
    except (netlist.NetlistError, KeyError) as error:
        print(f"scan: {error}")
        return 1
    traced = [{"index": chain.index, "length": chain.length, "inverted": chain.inverted,
               "first": plain_text(chain.flops[0]) if chain.flops else "",
               "last": plain_text(chain.flops[-1]) if chain.flops else "",
               "error": plain_text(chain.error or "")} for chain in design.chains]
    total = netlist.scan_flop_count(modules, args.top)
    on_chains = sum(chain.length for chain in design.chains)
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"top": args.top, "netlists": args.netlist, "scan_flops": total,
                   "chains": traced, "problems": problems}, handle, indent=1)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for chain in design.chains:
            for position, flop in enumerate(chain.flops):
                handle.write(f"{chain.index} {position} {plain_text(flop)}\n")
    trace_seconds = time.time() - started
    for path in args.netlist:
        with open(path, "rb") as handle:
            report.append(f"netlist: {path} (sha256 {hashlib.sha256(handle.read()).hexdigest()[:12]})")
    report.append(f"scan flops: {total}, on the chains: {on_chains}, "
                  f"trace {trace_seconds:.0f} s")
    report += [f"trace problem: {problem}" for problem in problems[:50]]
    if len(problems) > 50:
        report.append(f"trace problem: {len(problems) - 50} more")
    trace_ok = not problems and on_chains == total

    simulated = traced
    if args.trace_only:
        report.append(f"trace: {'PASS' if trace_ok else 'FAIL'}, nothing simulated")
        finish(args.out, report, traced, {}, {}, trace_ok)
        return 0 if trace_ok else 1
    if args.chains_from:
        with open(args.chains_from) as handle:
            simulated = json.load(handle)["chains"]
        report.append(f"simulated against the chains of {args.chains_from}")
    elif not trace_ok:
        report.append("trace: FAIL, nothing simulated")
        finish(args.out, report, traced, {}, {}, False)
        return 1

    # build and runs
    held = set(args.x_sources.split(",")) - {""}
    write_includes(args.out, modules[args.top], simulated, models, held)
    step = time.time()
    blocks = {instance.cell for instance in modules[args.top].instances if instance.cell in modules}
    if not verilate(args, cell_path, blocks):
        report.append(f"build: FAIL (see {os.path.join(args.out, 'build.log')})")
        finish(args.out, report, traced, {}, {}, False)
        return 1
    report.append(f"build: {time.time() - step:.0f} s")

    runs = {}
    for hold in ([False, True] if held else [False]):
        for seed in [int(seed) for seed in args.seeds.split(",")]:
            step = time.time()
            runs[seed, hold] = simulate(args, seed, hold)
            passed, code, _, _ = runs[seed, hold]
            report.append(f"run from start state {seed}{' with the macros held' if hold else ''}: "
                          f"{'PASS' if passed else 'FAIL'} (exit {code}), {time.time() - step:.0f} s")

    # Verilator has two states, so an unknown shows as a captured bit that follows the
    # random start state. That only works where the start states really differed.
    unsettled = {}
    starts_differ = False
    for hold in sorted({hold for _, hold in runs}):
        for chain in simulated:
            index = chain["index"]
            captures = [run[3].get(index, ("", "")) for (_, held_run), run in runs.items()
                        if held_run == hold]
            if any(len(bits) != chain["length"] for bits, _ in captures):
                unsettled[index, hold] = None
                continue
            unsettled[index, hold] = sum(len(set(bits)) > 1
                                         for bits in zip(*[bits for bits, _ in captures]))
            starts_differ |= len({start for _, start in captures}) > 1

    sim_ok = all(run[0] for run in runs.values())
    for chain in simulated:
        for run in runs.values():
            for phase in ("load", "unload"):
                sim_ok &= run[2].get((phase, chain["index"]), ("FAIL",))[0] == "PASS"
    checked = max(hold for _, hold in runs)
    x_ok = starts_differ and all(count == 0 for (_, hold), count in unsettled.items()
                                 if hold == checked)
    if not starts_differ:
        report.append("the runs started from the same state, so unknowns cannot be seen")
    if held:
        free = sum(count or 0 for (_, hold), count in unsettled.items() if not hold)
        report.append(f"captured bits that follow the start state: {free} with the outputs of "
                      f"{', '.join(sorted(held))} free, "
                      f"{sum(count or 0 for (_, hold), count in unsettled.items() if hold)} with them held")
    report.append(f"trace: {'PASS' if trace_ok else 'FAIL'}")
    report.append(f"simulation: {'PASS' if sim_ok else 'FAIL'}")
    report.append(f"captured bits: {'PASS' if x_ok else 'FAIL'}")
    report.append(f"total: {time.time() - started:.0f} s")
    verdict = trace_ok and sim_ok and x_ok
    finish(args.out, report, traced, runs, unsettled, verdict, simulated)
    return 0 if verdict else 1


def finish(out, report, traced, runs, unsettled, verdict, simulated=None):
    simulated = {chain["index"]: chain for chain in (simulated or traced)}
    holds = sorted({hold for _, hold in runs}) or [False]
    rows = [("chain", "length", "inverted", "load", "unload", "changed")
            + tuple("unsettled, held" if hold else "unsettled" for hold in holds)
            + ("first flop", "last flop")]
    for chain in traced:
        index = chain["index"]
        verdicts = {}
        for phase in ("load", "unload"):
            seen = [run[2].get((phase, index)) for run in runs.values()]
            if not seen:
                verdicts[phase] = "-"
            elif all(item is not None and item[0] == "PASS" for item in seen):
                verdicts[phase] = "PASS"
            else:
                verdicts[phase] = "FAIL " + "/".join(str(item[1]) if item else "?" for item in seen)
        length = str(chain["length"]) if not chain["error"] else f"broken after {chain['length']}"
        if simulated[index]["length"] != chain["length"]:
            length += f" (simulated {simulated[index]['length']})"
        counts = [unsettled.get((index, hold), "-") for hold in holds]
        changed = sorted({run[2].get(("changed", index), "?") for run in runs.values()}, key=str)
        rows.append((str(index), length, "yes" if chain["inverted"] else "no",
                     verdicts["load"], verdicts["unload"], "/".join(map(str, changed)) or "-")
                    + tuple("?" if count is None else str(count) for count in counts)
                    + (chain["first"], chain["last"]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text = "\n".join(table + [""] + report + [f"scan shift: {'PASS' if verdict else 'FAIL'}"]) + "\n"
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    sys.exit(main())
