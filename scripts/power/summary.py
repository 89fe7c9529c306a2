#!/usr/bin/env python3
"""Summary of a level's power and IR drop, held to the specification's limits."""

import argparse
import csv
import re
import sys

WORKLOADS = ("full", "load30", "idle")
RATIO_LIMITS = {"idle": 0.15, "load30": 0.45}


class Missing(Exception):
    pass


def read_power(path):
    """power[workload][scope][label] = (internal, switching, leakage, total) in watts."""
    power, annotation, header = {}, {}, ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "design":
                header = line.strip()
            elif words[0] == "annotation":
                annotation[(words[1], words[2])] = " ".join(words[3:])
            elif words[0] == "power":
                workload, scope, label = words[1:4]
                values = tuple(float(value) for value in words[4:8])
                power.setdefault(workload, {}).setdefault(scope, {})[label] = values
            else:
                raise Missing(f"{path}: unparsed line: {line.strip()}")
    return header, power, annotation


def annotated_share(text):
    """Share of pins whose activity was read, from report_activity_annotation."""
    counts = {key: int(value) for key, value in re.findall(r"([a-z_]+)\s+(\d+)", text)}
    if "saif" not in counts or "unannotated" not in counts:
        raise Missing(f"activity annotation not understood: {text}")
    return counts["saif"] / (counts["saif"] + counts["unannotated"]), counts


def read_ir(path, supply):
    """Worst drop (VDD) or rise (VSS) per workload and net, from the voltage files, with the
    tool's own worst case beside it, and the faults that leave current out."""
    ir, cell_power, faults = {}, {}, []
    tool_worst = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("Worstcase IR drop"):
                tool_worst = float(words[-2])
            elif line.startswith("unconnected ") and words[2] != "0":
                faults.append(f"{words[2]} cells with no {words[1]} connection, such as {words[4]}")
            elif line.startswith("cut off ") and (words[3] != "0" or words[6] != "0"):
                faults.append(" ".join(words[:8]))
            elif line.startswith("voltages "):
                workload, net, voltage_path = words[1:4]
                voltages = []
                with open(voltage_path) as table:
                    for row in csv.DictReader(table):
                        voltages.append(float(row["Voltage"]))
                if not voltages or tool_worst is None:
                    raise Missing(f"{voltage_path}: no voltages")
                worst = supply - min(voltages) if net == "VDD" else max(voltages)
                ir.setdefault(workload, {})[net] = (worst, tool_worst)
                tool_worst = None
            elif line.startswith("cell power "):
                cell_power[words[2]] = float(words[3])
    return ir, cell_power, sorted(set(faults))


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("tile", "top"))
    parser.add_argument("--power", required=True)
    parser.add_argument("--ir", help="log of the IR run; without it the IR part is left out")
    parser.add_argument("--ir-limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--source", action="append", default=[], help="lines naming the run's inputs")
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines, failures = [], []

    def verdict(passed, what):
        if not passed:
            failures.append(what)
        return "PASS" if passed else "FAIL"

    try:
        header, power, annotation = read_power(args.power)
        for workload in WORKLOADS:
            if workload not in power:
                raise Missing(f"no power figures for workload {workload}")
        lines.append(f"Desna-SCH power and IR drop, level {'sch_tile' if args.level == 'tile' else 'desna_sch'}")
        lines += args.source
        lines.append(header)
        lines.append("")

        # activity coverage
        lines.append("Activity read from the dump (pins of standard cells and macros)")
        for (workload, scope), text in sorted(annotation.items()):
            share, counts = annotated_share(text)
            result = verdict(share >= args.min_annotated, f"activity coverage {workload} {scope}")
            lines.append(f"  {workload:7s} {scope:34s} {counts['saif']:8d} read, "
                         f"{counts['unannotated']:6d} without  {share * 100:6.2f}%  {result}")
        lines.append("")

        totals = {}
        if args.level == "tile":
            lines.append("Standard-cell power of the eight tiles in place, mW")
            lines.append("  workload   internal  switching    leakage      total    busiest tile")
            for workload in WORKLOADS:
                scopes = power[workload]
                if len(scopes) != 8:
                    raise Missing(f"{workload}: {len(scopes)} tiles instead of 8")
                sums = [sum(scopes[scope]["total"][index] for scope in scopes) for index in range(4)]
                busiest = max(scopes, key=lambda scope: scopes[scope]["total"][3])
                if min(sums[index] for index in (0, 1, 3)) <= 0:
                    raise Missing(f"{workload}: power of zero")
                totals[workload] = sums[3]
                lines.append(f"  {workload:8s} " + " ".join(milliwatts(value) for value in sums)
                             + f"    {busiest.split('/')[-1]} {scopes[busiest]['total'][3] * 1e3:.3f}")
            lines.append("")
            lines.append("Per tile, total mW")
            names = sorted(power["full"])
            lines.append("  workload " + "".join(f"{name.split('/')[-1]:>10s}" for name in names))
            for workload in WORKLOADS:
                lines.append(f"  {workload:8s} " + "".join(
                    f"{power[workload][name]['total'][3] * 1e3:10.3f}" for name in names))
            lines.append("")
            lines.append("The tile has no SRAM of its own. Its two SRAMs are placed at the top.")
        else:
            lines.append("Power of the whole design (top and eight tiles), mW")
            lines.append("  workload  part            internal  switching    leakage      total")
            parts = {}
            for workload in WORKLOADS:
                scopes = power[workload]
                if len(scopes) != 1:
                    raise Missing(f"{workload}: expected one scope, found {len(scopes)}")
                figures = next(iter(scopes.values()))
                design = figures["total"]
                tiles = [figures[label] for label in figures if re.search(r"(^|/)u_tile_\d+$", label)]
                srams = [figures[label] for label in figures if label.endswith("u_ram")]
                if len(tiles) != 8 or len(srams) != 16:
                    raise Missing(f"{workload}: {len(tiles)} tiles and {len(srams)} SRAMs found")
                tile_sum = [sum(tile[index] for tile in tiles) for index in range(4)]
                sram_sum = [sum(sram[index] for sram in srams) for index in range(4)]
                cells = [design[index] - sram_sum[index] for index in range(4)]
                top_own = [cells[index] - tile_sum[index] for index in range(4)]
                for values in (design, tile_sum, sram_sum, cells, top_own):
                    if values[3] <= 0:
                        raise Missing(f"{workload}: power of zero")
                parts[workload] = {"cells": cells, "tiles": tile_sum, "top": top_own, "sram": sram_sum}
                totals[workload] = cells[3]
                for part, values in (("standard cells", cells), ("  eight tiles", tile_sum),
                                     ("  top's own", top_own), ("SRAMs (apart)", sram_sum),
                                     ("all", design)):
                    lines.append(f"  {workload:8s}  {part:15s}" + " ".join(milliwatts(v) for v in values))
            lines.append("")
            lines.append("Standard cells are the top's own cells and the tiles' cells. The 16 SRAMs are")
            lines.append("given apart, from the macro's Liberty with the activity at its pins.")
            lines.append("")
            lines.append("Ratios of the top's own cells alone (not judged)")
            for workload in ("load30", "idle"):
                share = parts[workload]["top"][3] / parts["full"]["top"][3]
                lines.append(f"  {workload}/full  {share * 100:6.2f}%")
        lines.append("")

        lines.append("Ratios of standard-cell power against the full load")
        lines.append("  ratio         value    limit   result")
        for workload in ("idle", "load30"):
            share = totals[workload] / totals["full"]
            limit = RATIO_LIMITS[workload]
            result = verdict(share <= limit, f"{workload}/full ratio")
            lines.append(f"  {workload + '/full':12s} {share * 100:6.2f}%  {limit * 100:5.1f}%   {result}")
        lines.append("")

        if args.ir:
            ir, cell_power, faults = read_ir(args.ir, args.supply)
            lines.append(f"Static IR drop, supply {args.supply:.3f} V, limit {args.ir_limit}% at full load")
            lines.append("(worst over the cells' supply pins; the analysis' own worst node in brackets)")
            lines.append("  workload  cell power mW   VDD drop mV         VSS rise mV         worst %   result")
            for workload in WORKLOADS:
                if workload not in ir or set(ir[workload]) != {"VDD", "VSS"}:
                    raise Missing(f"no IR figures for workload {workload}")
                if workload not in cell_power:
                    raise Missing(f"no cell power in the IR run for workload {workload}")
                drop, tool_drop = ir[workload]["VDD"]
                rise, tool_rise = ir[workload]["VSS"]
                if drop <= 0 or rise <= 0:
                    raise Missing(f"{workload}: IR drop of zero")
                worst = max(drop, rise, tool_drop, tool_rise) / args.supply * 100
                if workload == "full":
                    result = verdict(worst <= args.ir_limit, "IR drop at full load")
                else:
                    result = "reported"
                lines.append(f"  {workload:8s}  {cell_power[workload] * 1e3:13.3f}   "
                             f"{drop * 1e3:7.3f} ({tool_drop * 1e3:7.3f})   "
                             f"{rise * 1e3:7.3f} ({tool_rise * 1e3:7.3f})   {worst:7.3f}   {result}")
            for fault in faults:
                verdict(False, "grid fault")
                lines.append(f"  grid fault: {fault}")
            lines.append("")
        else:
            lines.append("Static IR drop: not run with this summary.")
            lines.append("")

    except (Missing, OSError, ValueError, KeyError) as error:
        lines.append(f"ERROR {error}")
        failures.append(str(error))

    lines.append("result " + ("PASS" if not failures else "FAIL: " + "; ".join(failures)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
