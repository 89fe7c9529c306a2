#!/usr/bin/env python3
"""Tables of the power breakdown that breakdown.tcl writes, per workload."""

import argparse
import re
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
# Clock-tree buffers by the gates above them; the top's free tree by segment
TREE_PARTS = (
    ("free_root", "free clock: root, port to strip trunk"),
    ("free_trunk", "free clock: strip trunk"),
    ("free_tilegates", "free clock: branches to tile gates"),
    ("free_own", "free clock: branches to top gates, flops"),
    ("trunk_top", "tile trunk: in the top, to tile pin, SRAM gates"),
    ("trunk_root", "tile trunk: root delay chain"),
    ("trunk_tile", "tile trunk: rest, ahead of tile gates"),
    ("gated1", "behind a tile gate and one more gate"),
    ("gated2", "behind a tile gate and two more gates"),
    ("topgated1", "behind a top gate on the free clock"),
    ("topgated2", "behind a top gate and one more gate"),
)
FREE_PARTS = tuple(key for key, _ in TREE_PARTS if key.startswith("free_"))
TRUNK_PARTS = ("trunk_top", "trunk_root", "trunk_tile")
GATE_KINDS = (
    ("tile", "tile gates (top)"),
    ("row", "input-row gates"),
    ("lead", "lead gates"),
    ("state", "state gates"),
    ("match", "match gates"),
    ("stage", "request and accept stage gates"),
    ("front", "front gates of the tile's own gates"),
    ("status", "status gates"),
    ("req_valid", "request valid gates"),
    ("req_key", "request key gates"),
    ("acc_valid", "accept valid gates"),
    ("acc_key", "accept key gates"),
    ("pointer", "pointer gates"),
    ("acc_result", "accept-result gates"),
    ("config", "configuration gates"),
    ("port", "SRAM port gates (tile)"),
    ("sram", "SRAM clock gates (top)"),
    ("top_match", "top's match gates"),
    ("bus", "bus slave gates"),
    ("other", "other: arrival capture, result, BIST"),
)
# Kinds that only a design with two gate levels in the tile and a gated bus slave has
OPTIONAL_GATE_KINDS = ("stage", "front", "status", "bus")
# Leakage by cell kind, from the categories; and by threshold voltage
LEAK_KINDS = (
    ("flop", "flops"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock-tree buffers"),
    ("buffer", "other buffers"),
    ("logic", "combinational"),
    ("other", "other (tie cells)"),
)
VTS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
SHORT = {
    "flop_backlog": "backlog, pointers, fresh",
    "flop_stages": "request, accept stages",
    "flop_memory": "SRAM interface",
    "flop_row": "row grants, pending",
    "flop_match": "match (u_match)",
    "flop_result": "results (u_result)",
    "flop_control": "control",
}
# Share of full load that the load30 run carries, for the scaled-load column
LOAD_SHARE = 0.30


def leak_kind(key):
    if key.startswith("flop_"):
        return "flop"
    if key in ("clock_gate", "clock_tree", "logic"):
        return key
    if key in ("repeater", "hold", "port", "scan_enable"):
        return "buffer"
    if key == "sram":
        return "sram"
    return "other"


def dyn(values):
    """Internal plus switching power of a power line."""
    return values[0] + values[1]
REQUIRED = {
    "top": {"clock_tree", "clock_gate", "logic", "repeater", "scan_enable", "hold", "port", "sram"}
    | {key for key, _ in TOP_GROUPS},
    "tiles": {"clock_tree", "clock_gate", "logic", "repeater", "hold", "port"}
    | {key for key, _ in TILE_GROUPS},
}


NOTES = [
    "The tag lead registers load at every slot's commit while any lead in their group is",
    "above zero, so their clock runs in one cycle of each slot at load30 as at full load.",
    "A flop's clock-pin power is the fall in its internal power when its clock pin alone",
    "is set to no transitions. Buffers with the synthesis' own names count as combinational",
    "logic. Dynamic rows hold internal and switching power; leakage is its own section.",
    "The top's free tree is cut by what lies below each buffer: the root reaches every tile",
    "gate and every top gate and flop on the free clock, the strip trunk below it reaches",
    "tile gates and top cells both, a branch only one of the two. A tile's trunk is every",
    "buffer behind its tile gate and ahead of its own gates: in the top between the gate and",
    "the tile's clock pin, the root delay chain (clk_root_delay*), and the rest.",
    "A gate's shut-cycle power is its internal power with enable and output held low (its",
    "clock pin's energy in a closed cycle over every input clock cycle), times the share of",
    "the input clock's cycles in which its output stays still.",
]


class Missing(Exception):
    pass


def read_results(path):
    data = {"cells": {}, "design": {}, "clock": {}, "power": {}, "clockpin": {}, "sram": {},
            "gate": {}, "running": {}, "annotation": {}, "treepart": {}, "leak": {}, "icg": {},
            "behind": {}}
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
            elif kind == "leak":
                data["leak"].setdefault(words[1], {})[(words[2], words[3], words[4])] = float(words[5])
            elif kind == "icg":
                data["icg"].setdefault(words[1], []).append(
                    (words[2], words[3], *[float(value) for value in words[4:11]]))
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
            elif kind == "behind":
                data["behind"].setdefault(words[1], {})[words[3]] = \
                    (words[2], *[int(value) for value in words[4:7]], *[float(value) for value in words[7:11]])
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
                     "treepart", "leak", "icg", "behind"):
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
        # Leakage by threshold voltage adds up to each category's leakage, and leakage and
        # dynamic power together to the design's total.
        leak = data["leak"][workload]
        for (level, key), values in power.items():
            summed = sum(value for (leak_level, leak_key, _), value in leak.items()
                         if (leak_level, leak_key) == (level, key))
            if abs(summed - values[2]) > 1e-4 * abs(values[2]) + 1e-12:
                raise Missing(f"{workload}: leakage of {level} {key} by threshold voltage sums to "
                              f"{summed:.6e} W, the category has {values[2]:.6e} W")
        unknown = [entry for entry in leak if entry[2] not in {vt for vt, _ in VTS}
                   and leak_kind(entry[1]) != "sram" and leak[entry] > 0]
        if unknown:
            raise Missing(f"{workload}: cells with no threshold voltage in their name: {unknown}")
        summed = sum(leak.values()) + sum(dyn(values) for values in power.values())
        design = data["design"][workload][3]
        if abs(summed - design) > 1e-4 * abs(design) + 1e-12:
            raise Missing(f"{workload}: leakage and dynamic power sum to {summed:.6e} W, "
                          f"the design has {design:.6e} W")
        kinds = {entry[0] for entry in data["icg"][workload]}
        for kind, _ in GATE_KINDS:
            if kind not in kinds and kind not in OPTIONAL_GATE_KINDS:
                raise Missing(f"{workload}: no clock gates of kind {kind}")
        icg_sum = sum(entry[2] + entry[3] + entry[4] for entry in data["icg"][workload])
        gates = power[("tiles", "clock_gate")][3] + power[("top", "clock_gate")][3]
        if abs(icg_sum - gates) > 1e-4 * gates:
            raise Missing(f"{workload}: the clock gates sum to {icg_sum:.6e} W, "
                          f"the category has {gates:.6e} W")
        # A segment can be empty (a tree whose root buffer reaches every gate has no
        # trunk), but the root is always there.
        if ("top", "free_root") not in data["treepart"][workload]:
            raise Missing(f"{workload}: no root buffer in the free tree")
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


def parts_of(data, workload):
    """Every row of the table: key, label, and power in mW of the tiles and of the top.
    Dynamic rows hold internal and switching power, and leakage has rows of its own, so
    that the rows add up to the standard cells."""
    power = data["power"][workload]
    clockpin = data["clockpin"][workload]
    treepart = data["treepart"][workload]
    leak = data["leak"][workload]

    def value(level, key):
        return dyn(power.get((level, key), [0.0] * 4)) * 1e3

    def pin(level, key):
        return clockpin.get((level, key), 0.0) * 1e3

    def part(level, key):
        return dyn(treepart.get((level, key), [0.0] * 4)) * 1e3

    rows = [("heading", "Dynamic power (internal and switching)", None, None),
            ("heading", "  Clock network", None, None),
            ("heading", "    clock-tree buffers and inverters", None, None)]
    for key, label in TREE_PARTS:
        rows.append((f"tree_{key}", "      " + label, part("tiles", key), part("top", key)))
    rows.append(("clock_gate", "    clock gates (ICG)", value("tiles", "clock_gate"),
                 value("top", "clock_gate")))
    rows.append(("heading", "    flop clock pins", None, None))
    for key, label in TILE_GROUPS:
        rows.append((f"pin_tiles_{key}", "      tile: " + label, pin("tiles", key), 0.0))
    for key, label in TOP_GROUPS:
        rows.append((f"pin_top_{key}", "      top: " + label, 0.0, pin("top", key)))
    rows.append(("heading", "  Tile flops, apart from their clock pins", None, None))
    for key, label in TILE_GROUPS:
        rows.append((f"data_tiles_{key}", "    " + label, value("tiles", key) - pin("tiles", key), 0.0))
    rows.append(("heading", "  Top flops, apart from their clock pins", None, None))
    for key, label in TOP_GROUPS:
        rows.append((f"data_top_{key}", "    " + label, 0.0, value("top", key) - pin("top", key)))
    rows.append(("heading", "  Combinational logic", None, None))
    rows.append(("logic_tiles", "    in the tiles", value("tiles", "logic"), 0.0))
    rows.append(("logic_top", "    in the top", 0.0, value("top", "logic")))
    rows.append(("heading", "  Buffers off the clock", None, None))
    for key, label in BUFFERS:
        if key != "scan_enable":
            rows.append((f"{key}_tiles", f"    {label}, tiles", value("tiles", key), 0.0))
        rows.append((f"{key}_top", f"    {label}, top", 0.0, value("top", key)))
    rows.append(("tie", "  Tie cells", value("tiles", "tie"), value("top", "tie")))
    rows.append(("heading", "Leakage, by cell kind", None, None))

    def leaked(level, kind):
        return sum(v for (lv, key, _), v in leak.items() if lv == level and leak_kind(key) == kind) * 1e3

    for kind, label in LEAK_KINDS:
        rows.append((f"leak_{kind}", "  " + label, leaked("tiles", kind), leaked("top", kind)))
    return rows


def breakdown_table(data, workload):
    power = data["power"][workload]
    sram_values = power[("top", "sram")]
    sram = sram_values[3] * 1e3
    cells_all = data["design"][workload][3] * 1e3 - sram
    tiles_all = sum(values[3] for (level, _), values in power.items() if level == "tiles") * 1e3
    top_all = cells_all - tiles_all
    every = cells_all + sram
    rows = parts_of(data, workload)

    # The rows must add up to the standard cells, at each level.
    for index, level_total, level in ((2, tiles_all, "tiles"), (3, top_all, "top")):
        summed = sum(row[index] for row in rows if row[0] != "heading")
        if abs(summed - level_total) > 1e-4 * abs(level_total) + 1e-9:
            raise Missing(f"{workload}: the table's rows of the {level} sum to {summed:.6f} mW, "
                          f"the level has {level_total:.6f} mW")
    leak_tiles = sum(row[2] for row in rows if row[0].startswith("leak_"))
    leak_top = sum(row[3] for row in rows if row[0].startswith("leak_"))
    rows.append(("total", "Standard cells", tiles_all, top_all))
    rows.append(("total", "  of which dynamic", tiles_all - leak_tiles, top_all - leak_top))
    rows.append(("total", "  of which leakage", leak_tiles, leak_top))
    leak_cells = leak_tiles + leak_top
    lines = [f"Workload {workload}: standard cells {cells_all:.2f} mW (dynamic {cells_all - leak_cells:.2f}, "
             f"leakage {leak_cells:.3f}), tiles {tiles_all:.2f} mW, top {top_all:.2f} mW, "
             f"SRAMs {sram:.2f} mW (leakage {sram_values[2] * 1e3:.3f})",
             f"  {'category':54s} {'mW':>8s} {'% cells':>8s} {'% all':>7s} "
             f"{'tiles mW':>9s} {'% tiles':>8s} {'top mW':>8s} {'% top':>7s}"]
    for key, label, tiles, top in rows:
        if key == "heading":
            lines.append("  " + label)
            continue
        whole = tiles + top
        lines.append(f"  {label:54s} {whole:8.3f} {whole / cells_all * 100:8.2f} {whole / every * 100:7.2f}"
                     f" {tiles:9.3f} {tiles / tiles_all * 100:8.2f} {top:8.3f} {top / top_all * 100:7.2f}")
    lines.append(f"  {'SRAMs (16)':54s} {sram:8.3f} {'':8s} {sram / every * 100:7.2f}")
    lines.append(f"  {'All':54s} {every:8.3f} {'':8s} {100.0:7.2f}")
    return lines


def leakage_table(data):
    lines = ["Leakage at TT by threshold voltage (uW), from the cell name's suffix _L, _R, _SL;",
             "SRAMs apart",
             f"  {'workload':9s}{'level':8s}" + "".join(f" {label:>9s}" for _, label in VTS)
             + f" {'cells':>9s} {'SRAMs':>9s}"]
    for workload in WORKLOADS:
        leak = data["leak"][workload]
        for level in ("whole", "tiles", "top"):
            values = [sum(v for (lv, _, cell_vt), v in leak.items()
                          if cell_vt == vt and level in ("whole", lv)) * 1e6 for vt, _ in VTS]
            sram = sum(v for (lv, key, _), v in leak.items() if key == "sram" and level in ("whole", lv)) * 1e6
            lines.append(f"  {workload:9s}{level:8s}" + "".join(f" {v:9.1f}" for v in values)
                         + f" {sum(values):9.1f} {sram:9.1f}")
    return lines


def icg_table(data):
    lines = ["Clock gates' own internal power by kind (uW), and the part of it in cycles when the",
             "gate stays shut (its internal power with enable and output held low, times the share",
             "of its input clock's cycles with no output edge)",
             f"  {'gates':38s} {'count':>5s}" + "".join(
                 f" {w + ' int':>11s} {'shut':>7s}" for w in WORKLOADS)]
    totals = {workload: [0.0, 0.0] for workload in WORKLOADS}
    for kind, label in GATE_KINDS:
        text = ""
        count = 0
        for workload in WORKLOADS:
            entries = [entry for entry in data["icg"][workload] if entry[0] == kind]
            count = len(entries)
            internal = sum(entry[2] for entry in entries) * 1e6
            shut = sum(entry[8] for entry in entries) * 1e6
            totals[workload][0] += internal
            totals[workload][1] += shut
            text += f" {internal:11.2f} {shut:7.2f}"
        lines.append(f"    {label:36s} {count:5d}{text}")
    lines.append(f"    {'all':36s} {len(data['icg']['full']):5d}" + "".join(
        f" {totals[w][0]:11.2f} {totals[w][1]:7.2f}" for w in WORKLOADS))
    return lines


def behind_table(data):
    """Clock power behind each of the top's gates, and behind each kind of tile gate summed
    over the eight tiles: the buffers, flops and gates whose nearest gate above is that gate."""
    lines = ["Clock power behind each gate (mW): buffers (their whole power), flop clock pins and the",
             "gates next below (their whole power), whose nearest gate above is that gate; tile gates",
             "by kind, summed over the eight tiles; share of cycles in which the gate's clock runs",
             f"  {'gate':50s} {'buf':>5s} {'flops':>5s} {'gates':>5s}" + "".join(
                 f" {w + ' tree':>11s} {'pins':>6s} {'gates':>6s} {'run':>6s}" for w in WORKLOADS)]
    rows = {}
    for workload in WORKLOADS:
        for gate, entry in data["behind"][workload].items():
            kind = entry[0]
            if gate.startswith("u_tile_") and "/" in gate:
                label = "tiles: " + re.sub(r"\[\d+\]", "[]", gate.split("/", 1)[1])
            else:
                label = gate
            label = label.replace(".u_icg", "")
            row = rows.setdefault(label, {"count": [0, 0, 0], "gates": set()})
            values = row.setdefault(workload, [0.0, 0.0, 0.0, 0.0, 0])
            for index in range(3):
                values[index] += entry[4 + index]
            values[3] += entry[7]
            values[4] += 1
            if workload == "full":
                row["gates"].add(gate)
                row["count"] = [count + entry[1 + index] for index, count in enumerate(row["count"])]
    for label in sorted(rows, key=lambda name: -sum(rows[name]["load30"][:3])):
        row = rows[label]
        text = f"  {label[:50]:50s} {row['count'][0]:5d} {row['count'][1]:5d} {row['count'][2]:5d}"
        for workload in WORKLOADS:
            tree, pins, gates, share, count = row[workload]
            text += f" {tree * 1e3:11.3f} {pins * 1e3:6.3f} {gates * 1e3:6.3f} {share / count * 100:5.1f}%"
        lines.append(text)
    return lines


def load_table(data):
    """Each part at load30 and at full load, the share of it that stays at 30% load, and the
    design's load30/full if that part alone fell with the load."""
    tables = {w: {row[0]: row[2] + row[3] for row in parts_of(data, w) if row[0] != "heading"}
              for w in WORKLOADS}
    keys = list(tables["full"])
    cells = {w: (data["design"][w][3] - data["power"][w][("top", "sram")][3]) * 1e3 for w in WORKLOADS}
    groups = [
        ("top's free clock tree, all segments", [f"tree_{k}" for k in FREE_PARTS]),
        ("tile trunks, incl. root chain and top part", [f"tree_{k}" for k in TRUNK_PARTS]),
        ("clock tree behind a tile gate and one gate", ["tree_gated1"]),
        ("clock tree behind a tile gate and two gates", ["tree_gated2"]),
        ("clock tree behind a top gate on the free clock", ["tree_topgated1"]),
        ("clock tree behind a top gate and one more gate", ["tree_topgated2"]),
        ("clock gates (ICG), all", ["clock_gate"]),
    ]
    groups += [(f"clock pins, tile {SHORT.get(key, label)}", [f"pin_tiles_{key}"])
               for key, label in TILE_GROUPS if key != "flop_config"]
    groups += [(f"clock pins, top {SHORT.get(key, label)}", [f"pin_top_{key}"]) for key, label in TOP_GROUPS]
    groups += [
        ("flop data, tile tag leads", ["data_tiles_flop_leads"]),
        ("flop data, top slot control", ["data_top_flop_slot"]),
        ("flop data, all other flops", [k for k in keys if k.startswith("data_")
                                        and k not in ("data_tiles_flop_leads", "data_top_flop_slot")]),
        ("combinational, tiles", ["logic_tiles"]),
        ("combinational, top", ["logic_top"]),
        ("repeaters, hold, port and scan buffers", [k for k in keys if k.split("_")[0] in
                                                    ("repeater", "hold", "port", "scan")]),
        ("leakage", [k for k in keys if k.startswith("leak_")]),
    ]
    shut = {w: sum(entry[8] for entry in data["icg"][w]) * 1e3 for w in WORKLOADS}
    marked = {"every": [0.0, 0.0, 0.0], "awake": [0.0, 0.0, 0.0]}
    lines = ["Power that does not fall with load (mW, standard cells): each part at load30 and",
             "full, its load30/full and idle/full, and the design's load30/full if that part alone",
             f"fell to {LOAD_SHARE:.0%} of its full-load power at load30 (measured: "
             f"{cells['load30'] / cells['full'] * 100:.2f}%). 'every' marks parts that run in",
             "every cycle at every load (idle at least 80% of full), 'awake' parts that do not",
             "fall from full to load30 (at least 95%) but stop when idle.",
             f"  {'part':46s} {'load30':>7s} {'full':>7s} {'l30/full':>8s} {'idle/full':>9s} {'design':>7s}"]

    def line(label, l30, full, idle):
        scaled = (cells["load30"] - l30 + LOAD_SHARE * full) / cells["full"] * 100
        ratio = l30 / full * 100 if full else 0.0
        idle_ratio = idle / full * 100 if full else 0.0
        mark = " every" if full and idle_ratio >= 80 else " awake" if full and ratio >= 95 else ""
        if mark.strip() and not label.startswith(" "):
            marked[mark.strip()] = [a + b for a, b in zip(marked[mark.strip()], (l30, full, idle))]
        lines.append(f"  {label:46s} {l30:7.3f} {full:7.3f} {ratio:7.1f}% {idle_ratio:8.1f}% "
                     f"{scaled:6.2f}%{mark}")

    for label, group in groups:
        line(label, *[sum(tables[w].get(k, 0.0) for k in group) for w in ("load30", "full", "idle")])
        if label.startswith("top's free clock"):
            for key in FREE_PARTS:
                text = dict(TREE_PARTS)[key].replace("free clock: ", "  ")
                line(text, *[tables[w][f"tree_{key}"] for w in ("load30", "full", "idle")])
        if label.startswith("clock gates"):
            line("  of which internal in shut cycles", shut["load30"], shut["full"], shut["idle"])
    line("parts marked 'every', together", *marked["every"])
    line("parts marked 'awake', together", *marked["awake"])
    line("Standard cells", cells["load30"], cells["full"], cells["idle"])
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
        if kind in OPTIONAL_GATE_KINDS and not any(
                gate_kind == kind for gate_kind, _, _ in data["gate"]["full"]):
            continue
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
        lines = ["Desna-SCH power by category, whole design, tiles and top, dynamic and leakage apart", *args.source,
                 f"clock {data.get('network', 'not traced')}", ""]
        for workload in WORKLOADS:
            lines.append(f"activity {workload}: {data['annotation'][workload]}")
        lines.append("")
        for workload in WORKLOADS:
            lines += breakdown_table(data, workload)
            lines.append("")
        lines += leakage_table(data)
        lines.append("")
        lines += icg_table(data)
        lines.append("")
        lines += behind_table(data)
        lines.append("")
        lines += register_table(data)
        lines.append("")
        lines += sram_table(data)
        lines.append("")
        lines += load_table(data)
        lines.append("")
        lines += NOTES
        lines.append("result PASS: every workload and category present, categories sum to the total,"
                     " leakage and dynamic power sum to the total")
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
