#!/usr/bin/env python3
"""SLVT share of the standard cells in the tile, the top and the whole design."""

import argparse
import glob
import hashlib
import os
import re
import sys

THRESHOLDS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
PHYSICAL = (("FILLER", "fill"), ("DECAP", "decap"), ("TAPCELL", "tap"))
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def netlist_cells(path):
    """Masters of the leaf instances, and the modules the file defines."""
    modules = set()
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] == "module":
                modules.add(words[1].split("(")[0])
                continue
            if words[0] in KEYWORDS or words[0].startswith("."):
                continue
            match = pattern.match(line)
            if match:
                instances.append(match.group(1))
    return [master for master in instances if master not in modules], modules


def def_cells(path):
    masters = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    return masters


def kind_of(master, sizes, blocks):
    if master in blocks:
        return "macro"
    if master not in sizes:
        raise SystemExit(f"error: no LEF size for {master}")
    for prefix, kind in PHYSICAL:
        if master.startswith(prefix):
            return kind
    for suffix, threshold in THRESHOLDS:
        if master.endswith("_" + suffix):
            return threshold
    raise SystemExit(f"error: no threshold in the name {master}")


def count_level(netlist, layout, sizes, blocks):
    counts = {}
    areas = {}
    masters, _ = netlist_cells(netlist)
    if not masters:
        raise SystemExit(f"error: no cells read from {netlist}")
    physical_from_netlist = []
    for master in masters:
        kind = kind_of(master, sizes, blocks)
        if kind in ("fill", "decap", "tap"):
            physical_from_netlist.append(master)
            continue
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + (0.0 if kind == "macro" else sizes[master])

    # Fillers, decaps and taps come from the layout, since the routed netlist leaves them out.
    # The layout must hold exactly the logic cells of the netlist.
    physical = physical_from_netlist
    if layout:
        physical = []
        logic = 0
        for master in def_cells(layout):
            kind = kind_of(master, sizes, blocks)
            if kind in ("fill", "decap", "tap"):
                physical.append(master)
            elif kind != "macro":
                logic += 1
        netlist_logic = sum(counts.get(threshold, 0) for _, threshold in THRESHOLDS)
        if logic != netlist_logic:
            raise SystemExit(f"error: {layout} holds {logic} logic cells, {netlist} {netlist_logic}")
    for master in physical:
        kind = kind_of(master, sizes, blocks)
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + sizes[master]
    return counts, areas


def checksum(path):
    with open(path, "rb") as data:
        return hashlib.sha1(data.read()).hexdigest()[:12]


def share(values):
    total = sum(values.get(threshold, 0) for _, threshold in THRESHOLDS)
    return 100.0 * values.get("SLVT", 0) / total if total else 0.0


def find_limit(root):
    """The SLVT limit from the sign-off limits, else from the README's target table."""
    for path in sorted(glob.glob(os.path.join(root, "signoff", "*.toml"))):
        with open(path) as limits:
            for line in limits:
                match = re.match(r"\s*slvt\w*\s*=\s*([0-9.]+)", line, re.IGNORECASE)
                if match:
                    return float(match.group(1)), os.path.relpath(path, root)
    readme = os.path.join(root, "README.rst")
    if os.path.exists(readme):
        with open(readme) as table:
            for line in table:
                match = re.match(r"SLVT share\s+([0-9.]+)% at most", line)
                if match:
                    return float(match.group(1)), "README.rst, target table"
    return None, "none found in signoff/*.toml or README.rst"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tile-def")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--limit-from", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef.split())
    tile = count_level(args.tile, args.tile_def, sizes, blocks)
    top = count_level(args.top, args.top_def, sizes, blocks)
    design = ({}, {})
    for level, copies in ((tile, args.copies), (top, 1)):
        for table, total in zip(level, design):
            for kind, value in table.items():
                total[kind] = total.get(kind, 0) + copies * value

    limit, source = find_limit(args.limit_from)
    kinds = [threshold for _, threshold in THRESHOLDS] + [kind for _, kind in PHYSICAL] + ["macro"]
    lines = [
        "SLVT share of the standard cells (fillers, decaps and taps apart)",
        f"tile: {args.tile} ({checksum(args.tile)})" + (f", {args.tile_def}" if args.tile_def else ""),
        f"top: {args.top} ({checksum(args.top)})" + (f", {args.top_def}" if args.top_def else ""),
        f"limit: {'%.1f%%' % limit if limit is not None else 'none'} ({source})",
        "",
        f"{'level':<18}" + "".join(f"{kind:>10}" for kind in kinds) + f"{'SLVT %':>9}{'area %':>9}",
    ]
    failed = []
    for name, (counts, areas) in ((f"sch_tile", tile), ("desna_sch", top), (f"{args.copies} tiles + top", design)):
        lines.append(f"{name:<18}" + "".join(f"{counts.get(kind, 0):>10}" for kind in kinds)
                     + f"{share(counts):>9.2f}{share(areas):>9.2f}")
        lines.append(f"{'  area um2':<18}" + "".join(f"{areas.get(kind, 0.0):>10.1f}" for kind in kinds))
        if limit is not None and max(share(counts), share(areas)) > limit:
            failed.append(name)
    lines.append("")
    if limit is None:
        lines.append("result: no limit to compare against")
    elif failed:
        lines.append(f"result: over the limit of {limit:.1f}% in {', '.join(failed)}")
    else:
        lines.append(f"result: within the limit of {limit:.1f}% at every level")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    if failed:
        print(lines[-1], file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
