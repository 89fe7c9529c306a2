#!/usr/bin/env python3
"""Shares of cycles with each gate's enable high, with work behind it, and with a register
behind it taking a new value, from the gate work probe's logs of the power runs."""

import argparse
import collections
import re
import sys

FIELDS = ("enable", "work", "change", "work_shut", "change_shut", "change_nowork")


def read_log(path):
    counts = collections.defaultdict(dict)
    passed = False
    window = None
    with open(path) as handle:
        for line in handle:
            if line.strip() == "BENCH PASS":
                passed = True
            match = re.match(r"^WORK cycles (\d+) slots (\d+) to (\d+)$", line)
            if match:
                window = tuple(int(value) for value in match.groups())
                continue
            words = line.split()
            if words and words[0] == "WORK":
                if len(words) != 5 or words[3] not in FIELDS + ("cycles",):
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
                counts[f"{words[1]} {words[2]}"][words[3]] = int(words[4])
    if not passed:
        raise ValueError(f"{path}: the run did not pass")
    if window is None or not counts:
        raise ValueError(f"{path}: no probe counts")
    return window, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="WORKLOAD=LOG")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = ["Clock-gate work on the RTL testbench: share of cycles (percent) with the enable high,",
             "with work behind the gate, and with a register behind it taking a new value; work or",
             "change with the enable low would mean a gate that cannot follow its work", ""]
    try:
        for item in args.logs:
            workload, path = item.split("=", 1)
            window, counts = read_log(path)
            lines.append(f"{workload}: {window[0]} cycles, slots {window[1]} to {window[2]}")
            lines.append(f"  {'gate':34s}" + "".join(f" {field:>13s}" for field in FIELDS))
            for name in sorted(counts):
                cycles = counts[name].get("cycles", 0)
                if cycles == 0:
                    raise ValueError(f"{path}: {name} has no cycles")
                lines.append(f"  {name:34s}" + "".join(
                    f" {100.0 * counts[name].get(field, 0) / cycles:13.2f}" for field in FIELDS))
            lines.append("")
    except (OSError, ValueError) as error:
        with open(args.out, "w") as handle:
            handle.write(f"result FAIL: {error}\n")
        print(f"gate work: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
