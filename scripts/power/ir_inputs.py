#!/usr/bin/env python3
"""Inputs of the grid analysis taken from a level's power results.

busiest POWER WORKLOAD SAIF ...   prints the activity list of the tile's analysis: each
                                  workload with its file and its busiest tile's scope
powers POWER FLOOR DIR            writes DIR/powers_WORKLOAD.txt for the top's analysis:
                                  every tile at the power of its own cells, every SRAM at
                                  its own power or FLOOR watts, whichever is more
"""

import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from summary import read_power  # noqa: E402


def busiest(power_path, pairs):
    _header, power, _annotation = read_power(power_path)
    words = []
    for workload, saif in zip(pairs[0::2], pairs[1::2]):
        scopes = power.get(workload)
        if not scopes:
            sys.exit(f"{power_path}: no figures for {workload}")
        scope = max(scopes, key=lambda name: scopes[name]["total"][3])
        words += [workload, saif, scope, "{}"]
    print(" ".join(words))


def powers(power_path, floor, out_dir):
    _header, power, _annotation = read_power(power_path)
    for workload, scopes in power.items():
        if len(scopes) != 1:
            sys.exit(f"{power_path}: {workload} has {len(scopes)} scopes, expected the whole design")
        figures = next(iter(scopes.values()))
        lines = []
        for label, values in sorted(figures.items()):
            if re.fullmatch(r"u_tile_\d+", label):
                lines.append(f"{label} {values[3]:.6e}")
            elif label.endswith("u_ram"):
                lines.append(f"{label} {max(values[3], floor):.6e}")
        if len(lines) != 24:
            sys.exit(f"{power_path}: {workload} names {len(lines)} tiles and SRAMs, expected 24")
        with open(f"{out_dir}/powers_{workload}.txt", "w") as out:
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if sys.argv[1] == "busiest":
        busiest(sys.argv[2], sys.argv[3:])
    elif sys.argv[1] == "powers":
        powers(sys.argv[2], float(sys.argv[3]), sys.argv[4])
    else:
        sys.exit(__doc__)
