#!/usr/bin/env python3
"""Tables of the power breakdown that breakdown.tcl writes, per workload."""

import argparse
import sys

WORKLOADS = ("full", "load30", "idle")

TILE_GROUPS = (
    ("flop_leads", "tag leads"),
    ("flop_backlog", "backlog states, class pointers, fresh bits"),
    ("flop_stages", "request and accept stages"),
    ("flop_memory", "SRAM interface (memory ports)"),
    ("flop_config", "configuration"),
    ("flop_row", "other, row grants and pending updates"),
    ("flop_control", "other, tile control"),
)
TOP_GROUPS = (
    ("flop_match", "reduction and match (u_match)"),
    ("flop_result", "results and grants (u_result)"),
    ("flop_arrival", "arrival capture"),
    ("flop_bus", "bus slave"),
    ("flop_bist", "BIST"),
    ("flop_slot", "slot control"),
    ("flop_control", "other, reset synchronizers"),
)
BUFFERS = (
    ("repeater", "repeaters"),
    ("scan_enable", "scan-enable tree"),
    ("hold", "hold buffers"),
    ("port", "port buffers"),
)
TREE_PARTS = (
    ("free", "ahead of every gate (free clock)"),
    ("trunk", "behind a tile gate, ahead of group gates"),
    ("gated", "behind a register-group or SRAM gate"),
)
GATE_KINDS = (
    ("tile", "tile gates (top)"),
    ("row", "input-row gates"),
    ("lead", "lead gates"),
    ("state", "state gates"),
)
REQUIRED = {
    "top": {"clock_tree", "clock_gate", "logic", "repeater", "scan_enable", "hold", "port", "sram"}
    | {key for key, _ in TOP_GROUPS},
    "tiles": {"clock_tree", "clock_gate", "logic", "repeater", "hold", "port"}
    | {key for key, _ in TILE_GROUPS},
}


class Missing(Exception):
    pass


def read_results(path):
    data = {"cells": {}, "design": {}, "clock": {}, "power": {}, "clockpin": {}, "sram": {},
            "gate": {}, "running": {}, "annotation": {}, "treepart": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "cells":
                data["cells"][(words[1], words[2])] = int(words[3])
            elif kind == "clock" and words[1] == "network":
                data["network"] = " ".join(words[2:])
            elif kind == "clock":
                data["clock"][words[1]] = float(words[2])
            elif kind == "annotation":
                data["annotation"][words[1]] = " ".join(words[2:])
            elif kind == "design":
                data["design"][words[1]] = [float(value) for value in words[2:6]]
            elif kind == "power":
                data["power"].setdefault(words[1], {})[(words[2], words[3])] = \
                    [float(value) for value in words[4:8]]
            elif kind == "treepart":
                data["treepart"].setdefault(words[1], {})[(words[2], words[3])] = \
                    [float(value) for value in words[4:8]]
            elif kind == "clockpin":
                data["clockpin"].setdefault(words[1], {})[(words[2], words[3])] = float(words[4])
            elif kind == "sram":
                data["sram"].setdefault(words[1], {})[words[2]] = [float(value) for value in words[3:10]]
            elif kind == "gate":
                data["gate"].setdefault(words[1], []).append((words[2], words[3], float(words[4])))
            elif kind == "running":
                workload, tile, level, group = words[1:5]
                data["running"].setdefault(workload, {})[(tile, level, group)] = \
                    (int(words[5]), float(words[6]), float(words[7]))
            else:
                raise Missing(f"{path}: unparsed line: {line.strip()}")
    return data


def read_power_run(path):
    """Totals of the power run at the top, per workload, in watts."""
    totals = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 8 and words[0] == "power" and words[3] == "total":
                totals[words[1]] = float(words[7])
    return totals


def check(data, power_run):
    for workload in WORKLOADS:
        for part in ("design", "clock", "power", "clockpin", "sram", "gate", "running", "annotation",
                     "treepart"):
            if workload not in data[part]:
                raise Missing(f"no {part} lines for workload {workload}")
        power = data["power"][workload]
        for level, keys in REQUIRED.items():
            for key in sorted(keys):
                if (level, key) not in power or data["cells"].get((level, key), 0) == 0:
                    raise Missing(f"{workload}: no cells in category {level} {key}")
        if any(key == "clock_unreached" for _, key in power):
            raise Missing(f"{workload}: clock gates that the clock trace did not reach")
        for index, part in enumerate(("internal", "switching", "leakage", "total")):
            summed = sum(values[index] for values in power.values())
            design = data["design"][workload][index]
            if abs(summed - design) > 1e-4 * abs(design) + 1e-12:
                raise Missing(f"{workload}: categories sum to {summed:.6e} W of {part}, "
                              f"the design has {design:.6e} W")
        for level in ("tiles", "top"):
            parts = sum(values[3] for (part_level, _), values in data["treepart"][workload].items()
                        if part_level == level)
            tree = power[(level, "clock_tree")][3]
            if abs(parts - tree) > 1e-4 * abs(tree) + 1e-12:
                raise Missing(f"{workload}: {level} clock-tree parts sum to {parts:.6e} W, "
                              f"the category has {tree:.6e} W")
        for level, groups in (("tiles", TILE_GROUPS), ("top", TOP_GROUPS)):
            for key, _ in groups:
                if (level, key) not in data["clockpin"][workload]:
                    raise Missing(f"{workload}: no clock-pin power of {level} {key}")
        if len(data["sram"][workload]) != 16:
            raise Missing(f"{workload}: {len(data['sram'][workload])} SRAMs instead of 16")
        if workload not in power_run:
            raise Missing(f"power run: no total for workload {workload}")
        design = data["design"][workload][3]
        if abs(design - power_run[workload]) > 1e-3 * power_run[workload]:
            raise Missing(f"{workload}: total {design * 1e3:.3f} mW, the power run has "
                          f"{power_run[workload] * 1e3:.3f} mW")


def breakdown_table(data, workload):
    power = data["power"][workload]
    clockpin = data["clockpin"][workload]

    def total(level, key):
        return power.get((level, key), [0.0] * 4)[3] * 1e3

    def pin(level, key):
        return clockpin.get((level, key), 0.0) * 1e3

    sram = total("top", "sram")
    cells_all = data["design"][workload][3] * 1e3 - sram
    tiles_all = sum(values[3] for (level, _), values in power.items() if level == "tiles") * 1e3
    every = cells_all + sram

    rows = []

    def row(label, whole, tiles=None):
        rows.append((label, whole, tiles))

    def heading(label):
        rows.append((label, None, None))

    def both(key):
        return total("top", key) + total("tiles", key), total("tiles", key)

    heading("Clock network")
    row("  clock-tree buffers and inverters", *both("clock_tree"))
    parts = data["treepart"][workload]

    def part(level, key):
        return parts.get((level, key), [0.0] * 4)[3] * 1e3

    for key, label in TREE_PARTS:
        row("    " + label, part("top", key) + part("tiles", key), part("tiles", key))
    row("  clock gates (ICG)", *both("clock_gate"))
    tile_pins = sum(pin("tiles", key) for key, _ in TILE_GROUPS)
    top_pins = sum(pin("top", key) for key, _ in TOP_GROUPS)
    row("  flop clock pins", tile_pins + top_pins, tile_pins)
    heading("Tile flops, apart from their clock pins")
    for key, label in TILE_GROUPS:
        value = total("tiles", key) - pin("tiles", key)
        row("  " + label, value, value)
    heading("Top flops, apart from their clock pins")
    for key, label in TOP_GROUPS:
        row("  " + label, total("top", key) - pin("top", key))
    heading("Combinational logic")
    row("  in the tiles", total("tiles", "logic"), total("tiles", "logic"))
    row("  in the top", total("top", "logic"))
    heading("Buffers off the clock")
    for key, label in BUFFERS:
        if key != "scan_enable":
            row(f"  {label}, tiles", total("tiles", key), total("tiles", key))
        row(f"  {label}, top", total("top", key))
    row("Tie cells", *both("tie"))
    row("Standard cells", cells_all, tiles_all)
    row("SRAMs (16)", sram)
    row("All", every)

    lines = [f"Workload {workload}: standard cells {cells_all:.2f} mW, tiles {tiles_all:.2f} mW, "
             f"SRAMs {sram:.2f} mW",
             f"  {'category':46s} {'mW':>8s} {'% cells':>8s} {'% all':>7s} "
             f"{'tiles mW':>9s} {'% tiles':>8s}"]
    for label, whole, tiles in rows:
        if whole is None:
            lines.append("  " + label)
            continue
        share_cells = "" if label.startswith(("SRAM", "All")) else f"{whole / cells_all * 100:8.2f}"
        text = f"  {label:46s} {whole:8.3f} {share_cells:>8s} {whole / every * 100:7.2f}"
        if tiles is not None:
            text += f" {tiles:9.3f} {tiles / tiles_all * 100:8.2f}"
        lines.append(text)
    return lines


def register_table(data):
    lines = ["Flops per register group, and the share of cycles in which their clock runs",
             "(mean over the eight tiles, least and most in brackets; from the output of the",
             "nearest clock gate above each flop)",
             f"  {'group':46s} {'flops':>6s}" + "".join(f" {w:>21s}" for w in WORKLOADS)]
    worst = 0.0
    for level, groups, scale in (("tiles", TILE_GROUPS, 8), ("top", TOP_GROUPS, 1)):
        lines.append("  Tile, per tile" if level == "tiles" else "  Top")
        for key, label in groups:
            text = ""
            count = None
            for workload in WORKLOADS:
                entries = [value for (tile, entry_level, group), value
                           in data["running"][workload].items() if entry_level == level and group == key]
                if not entries:
                    raise Missing(f"{workload}: no clock shares of {level} {key}")
                count = sum(entry[0] for entry in entries)
                shares = [entry[1] for entry in entries]
                worst = max([worst] + [abs(entry[1] - entry[2]) for entry in entries])
                mean = sum(entry[0] * entry[1] for entry in entries) / count
                text += f" {mean * 100:6.2f}% ({min(shares) * 100:5.1f}-{max(shares) * 100:5.1f})"
            lines.append(f"    {label:44s} {count // scale:6d}{text}")
    lines.append(f"  The flops' own clock pins agree with their gates to {worst * 100:.3f} points.")
    lines.append("")
    lines.append("Clock gate outputs, share of cycles in which the gated clock runs")
    lines.append(f"  {'gates':46s} {'count':>6s}" + "".join(f" {w:>21s}" for w in WORKLOADS))
    for kind, label in GATE_KINDS:
        text = ""
        count = 0
        for workload in WORKLOADS:
            shares = [share for gate_kind, _, share in data["gate"][workload] if gate_kind == kind]
            if not shares:
                raise Missing(f"{workload}: no clock gates of kind {kind}")
            count = len(shares)
            text += (f" {sum(shares) / count * 100:6.2f}% "
                     f"({min(shares) * 100:5.1f}-{max(shares) * 100:5.1f})")
        lines.append(f"    {label:44s} {count:6d}{text}")
    return lines


def sram_table(data):
    lines = ["SRAMs: share of cycles with ce_in high (its high time over the window, read to",
             "0.001), ce_in transitions per cycle, share of cycles with the SRAM clock running,",
             "and power",
             f"  {'SRAM':18s}" + "".join(
                 f" {w + ' ce':>10s} {'ce/cyc':>7s} {'clk':>6s} {'mW':>7s}" for w in WORKLOADS)]
    for name in sorted(data["sram"]["full"]):
        text = f"  {name:18s}"
        for workload in WORKLOADS:
            duty, ce_toggles, clock_share, _, _, _, total = data["sram"][workload][name]
            text += f" {duty * 100:9.1f}% {ce_toggles:7.3f} {clock_share * 100:5.1f}% {total * 1e3:7.3f}"
        lines.append(text)
    text = f"  {'all 16':18s}"
    for workload in WORKLOADS:
        values = data["sram"][workload].values()
        text += (f" {sum(v[0] for v in values) / 16 * 100:9.1f}% {sum(v[1] for v in values) / 16:7.3f}"
                 f" {sum(v[2] for v in values) / 16 * 100:5.1f}% {sum(v[6] for v in values) * 1e3:7.3f}")
    lines.append(text)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--power", required=True, help="results of the power run at the top")
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        data = read_results(args.results)
        check(data, read_power_run(args.power))
        lines = ["Desna-SCH power by category, whole design and tiles alone", *args.source,
                 f"clock {data.get('network', 'not traced')}", ""]
        for workload in WORKLOADS:
            lines.append(f"activity {workload}: {data['annotation'][workload]}")
        lines.append("")
        for workload in WORKLOADS:
            lines += breakdown_table(data, workload)
            lines.append("")
        lines += register_table(data)
        lines.append("")
        lines += sram_table(data)
        lines.append("")
        lines.append("A flop's clock-pin power is the fall in its internal power when its clock pin")
        lines.append("alone is set to no transitions. Buffers with the synthesis' own names count as")
        lines.append("combinational logic.")
        lines.append("result PASS: every workload and category present, categories sum to the total")
    except (Missing, OSError, ValueError, IndexError) as error:
        with open(args.out, "w") as handle:
            handle.write(f"result FAIL: {error}\n")
        print(f"breakdown: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
