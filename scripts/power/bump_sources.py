#!/usr/bin/env python3
"""Bump feed points of the floorplan as lines of net, x and y in microns."""

import sys
import tomllib

sources_path, out_path = sys.argv[1:3]
with open(sources_path, "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]

with open(out_path, "w") as out:
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        if not points:
            sys.exit(f"{sources_path}: no sources for {net}")
        for layer, x, y in points:
            if layer != "M9":
                sys.exit(f"{sources_path}: {net} source on {layer}, expected M9")
            out.write(f"{net} {x:.3f} {y:.3f}\n")
        print(f"{net}: {len(points)} feed points")
