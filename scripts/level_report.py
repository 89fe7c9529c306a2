#!/usr/bin/env python3
"""Per-level utilization, clock latency and skew, from the reports of level_report.tcl."""

import argparse
import sys

NUMBERS = ("row_area_um2", "logic_area_um2", "tap_area_um2", "fill_area_um2", "macro_area_um2",
           "utilization_pct", "utilization_fill_pct", "flops", "clock_drivers",
           "clock_min_ps", "clock_max_ps", "clock_mean_ps", "clock_skew_ps")
WORDS = ("design", "stage", "corner", "wires", "database", "macro_clock_ps")


def read_summary(path):
    figures = {}
    inside = False
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line == "summary":
                inside = True
            elif line == "end summary":
                inside = False
                break
            elif inside and line:
                key, _, value = line.partition(" ")
                figures[key] = value
    if inside or not figures:
        raise ValueError("no complete summary")
    for key in WORDS:
        if key not in figures:
            raise ValueError(f"no {key}")
    for key in NUMBERS:
        try:
            figures[key] = float(figures[key])
        except (KeyError, ValueError):
            raise ValueError(f"{key} missing or not a number")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    rows = []
    for path in args.reports:
        try:
            rows.append((path, read_summary(path)))
        except (OSError, ValueError) as error:
            print(f"error: {path}: {error}", file=sys.stderr)
            return 1

    lines = [
        "Utilization, clock latency and skew of each level (func constraints, clocks propagated,",
        "latency without derates at the flops' clock pins, clock gates left out)",
        "",
        f"{'level':<11}{'stage':<7}{'wires':<11}{'corner':<7}{'util %':>8}{'+fill %':>9}{'flops':>7}"
        f"{'clock':>7}{'min ps':>9}{'max ps':>9}{'mean ps':>9}{'skew ps':>9}  macro pins ps",
    ]
    for path, row in rows:
        # A placed level has no tree, so its latency is that of one unbuffered net.
        treeless = row["clock_drivers"] == 0
        latency = ("no tree",) * 4 if treeless else tuple(
            f"{row[key]:.1f}" for key in ("clock_min_ps", "clock_max_ps", "clock_mean_ps", "clock_skew_ps"))
        macro = row["macro_clock_ps"].split()
        macro_text = "none" if macro == ["none"] else ("no tree" if treeless else f"{macro[0]} to {macro[1]} ({macro[2]})")
        lines.append(
            f"{row['design']:<11}{row['stage']:<7}{row['wires']:<11}{row['corner']:<7}"
            f"{row['utilization_pct']:>8.2f}{row['utilization_fill_pct']:>9.2f}{int(row['flops']):>7}"
            f"{int(row['clock_drivers']):>7}" + "".join(f"{value:>9}" for value in latency) + f"  {macro_text}")
    lines.append("")
    lines.append("Areas (um2): rows, logic cells, taps, fill and decaps, macros")
    for path, row in rows:
        lines.append(
            f"{row['design']:<11}{row['corner']:<4}{row['row_area_um2']:>10.1f}{row['logic_area_um2']:>10.1f}"
            f"{row['tap_area_um2']:>9.1f}{row['fill_area_um2']:>9.1f}{row['macro_area_um2']:>10.1f}  {row['database']}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
