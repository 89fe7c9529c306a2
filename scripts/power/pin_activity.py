#!/usr/bin/env python3
"""Pin activity of a gate-level netlist, as SAIF, from a VCD of its nets.

The simulator dumps the nets of each netlist module. OpenSTA's read_saif matches the
names of an instance scope to the pins of that instance, so every cell pin is given the
toggle count and high time of the net it is connected to.
"""

import argparse
import re
import sys
from collections import defaultdict

# netlist

STATEMENT_SKIP = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "reg")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
RANGE = re.compile(r"^\s*(?:input|output|inout|wire)\s+\[(\d+):(\d+)\]\s+(.*)$", re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def net_bits(expression, widths):
    """Bits of a connection, most significant first; None stands for a constant."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits += net_bits(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xzXZ]+)", expression)
    if constant:
        return [None] * int(constant.group(1))
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    sliced = re.fullmatch(r"([\w$]+)\[(\d+):(\d+)\]", expression)
    if sliced:
        name, high, low = sliced.group(1), int(sliced.group(2)), int(sliced.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if re.fullmatch(r"[\w$]+\[\d+\]", expression):
        return [expression]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def split_concatenation(text):
    parts, depth, current = [], 0, []
    for character in text:
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        depth += character == "{"
        depth -= character == "}"
        current.append(character)
    parts.append("".join(current))
    return [part for part in (part.strip() for part in parts) if part]


def read_netlists(paths):
    """Modules by name: list of (cell type, instance name, [(pin name, net bit)])."""
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            statements = body.split(";")
            widths = {}
            for statement in statements:
                declared = RANGE.match(statement)
                if declared:
                    for net in declared.group(3).split(","):
                        widths[net.strip()] = (int(declared.group(1)), int(declared.group(2)))
            instances = []
            for statement in statements[1:]:
                stripped = statement.strip()
                if not stripped or stripped.split(None, 1)[0] in STATEMENT_SKIP:
                    continue
                found = INSTANCE.match(stripped)
                if not found:
                    raise ValueError(f"{path}: module {name}: unparsed statement {stripped[:80]}")
                cell, instance, connections = found.groups()
                pins = []
                for pin, expression in CONNECTION.findall(connections):
                    bits = net_bits(expression, widths)
                    if len(bits) == 1:
                        pins.append((pin, bits[0]))
                    else:
                        for offset, bit in enumerate(bits):
                            pins.append((f"{pin}[{len(bits) - 1 - offset}]", bit))
                instances.append((cell, instance.lstrip("\\").strip(), pins))
            modules[name] = instances
    return modules


# VCD

def read_vcd(path, wanted_scopes, start, end):
    """Toggle count and high time of every bit of the variables in the wanted scopes."""
    scope = []
    codes = {}            # code -> index of its first bit
    names = {}            # (scope, bit name) -> bit index
    widths = []           # per code index: number of bits
    with open(path) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                path_name = ".".join(scope)
                if path_name not in wanted_scopes:
                    continue
                width, code, name = int(words[2]), words[3], words[4]
                if code not in codes:
                    codes[code] = len(widths)
                    widths.append(width)
                index = codes[code]
                if not words[5].startswith("["):
                    bit_names = [name]
                elif ":" not in words[5]:
                    bit_names = [name + words[5]]
                else:
                    high, low = (int(value) for value in words[5][1:-1].split(":"))
                    step = -1 if high >= low else 1
                    bit_names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                if len(bit_names) != width:
                    raise ValueError(f"{path}: width of {path_name}.{name} does not match its range")
                for offset, bit_name in enumerate(bit_names):
                    names[(path_name, bit_name)] = (index, offset)

        # flat arrays per bit
        offsets = []
        total = 0
        for width in widths:
            offsets.append(total)
            total += width
        value = bytearray(total)
        since = [start] * total
        high_time = [0] * total
        toggles = [0] * total
        time = start

        for line in handle:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if time > end:
                    break
                continue
            if head in "01xz":
                code = line[1:].rstrip("\n")
                index = codes.get(code)
                if index is None:
                    continue
                bit = offsets[index]
                new = 1 if head == "1" else 0
                if new != value[bit]:
                    if new == 0:
                        high_time[bit] += time - since[bit]
                    else:
                        since[bit] = time
                    if time > start:
                        toggles[bit] += 1
                    value[bit] = new
                continue
            if head == "b":
                bits, code = line[1:].split()
                index = codes.get(code)
                if index is None:
                    continue
                width = widths[index]
                bits = bits.rjust(width, "0")[-width:]
                base = offsets[index]
                for offset in range(width):
                    bit = base + offset
                    new = 1 if bits[offset] == "1" else 0
                    if new != value[bit]:
                        if new == 0:
                            high_time[bit] += time - since[bit]
                        else:
                            since[bit] = time
                        if time > start:
                            toggles[bit] += 1
                        value[bit] = new

    for bit in range(total):
        if value[bit]:
            high_time[bit] += end - since[bit]
    activity = {}
    for key, (index, offset) in names.items():
        bit = offsets[index] + offset
        activity[key] = (toggles[bit], high_time[bit])
    return activity


# SAIF

def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_instance(out, modules, module, scope, name, activity, counts, depth, pins_here):
    indent = " " * depth
    out.write(f"{indent}(INSTANCE {name}\n")
    if pins_here:
        out.write(f"{indent} (NET\n")
        for pin, (toggles, high) in pins_here:
            out.write(f"{indent}  ({pin} (T0 {counts['duration'] - high}) (T1 {high}) (TC {toggles}))\n")
        out.write(f"{indent} )\n")
    for cell, instance, pins in modules[module]:
        entries = []
        for pin, net in pins:
            if net is None:
                continue
            value = activity.get((scope, net))
            if value is None:
                counts["missing"] += 1
                if len(counts["missing_names"]) < 10:
                    counts["missing_names"].append(f"{scope}.{net}")
                continue
            entries.append((saif_name(pin), value))
            counts["pins"] += 1
        if cell in modules:
            write_instance(out, modules, cell, f"{scope}.{instance}", saif_name(instance),
                           activity, counts, depth + 1, entries)
            continue
        counts["cells"] += 1
        if not entries:
            continue
        if not re.fullmatch(r"[A-Za-z_][\w$\[\]\\.]*", saif_name(instance)):
            counts["unnamed"] += 1
            continue
        out.write(f"{indent} (INSTANCE {saif_name(instance)}\n{indent}  (NET\n")
        for pin, (toggles, high) in entries:
            out.write(f"{indent}   ({pin} (T0 {counts['duration'] - high}) (T1 {high}) (TC {toggles}))\n")
        out.write(f"{indent}  )\n{indent} )\n")
    out.write(f"{indent})\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True, help="module of the design under test")
    parser.add_argument("--scope", required=True, help="scope of the design in the VCD, dotted")
    parser.add_argument("--start", type=int, required=True, help="window start, VCD time steps")
    parser.add_argument("--end", type=int, required=True, help="window end, VCD time steps")
    parser.add_argument("--timescale", default="1 ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.end <= args.start:
        sys.exit("empty window")

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in the netlists")

    # scopes of every netlist module instance below the design
    scopes = set()

    def collect(module, scope):
        scopes.add(scope)
        for cell, instance, _pins in modules[module]:
            if cell in modules:
                collect(cell, f"{scope}.{instance}")

    collect(args.top, args.scope)
    activity = read_vcd(args.vcd, scopes, args.start, args.end)
    if not activity:
        sys.exit(f"no signals of {args.scope} in {args.vcd}")

    counts = {"duration": args.end - args.start, "pins": 0, "cells": 0, "missing": 0,
              "missing_names": [], "unnamed": 0}
    path = args.scope.split(".")
    multiplier, unit = args.timescale.split()
    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        out.write(f'(DESIGN "{args.top}")\n(DIVIDER / )\n(TIMESCALE {multiplier} {unit})\n')
        out.write(f"(DURATION {counts['duration']})\n")
        for depth, name in enumerate(path[:-1]):
            out.write(" " * depth + f"(INSTANCE {name}\n")
        write_instance(out, modules, args.top, args.scope, path[-1], activity, counts, len(path) - 1, [])
        for depth in reversed(range(len(path) - 1)):
            out.write(" " * depth + ")\n")
        out.write(")\n")

    print(f"window {args.start} to {args.end} ({counts['duration']} steps), "
          f"{counts['cells']} cells, {counts['pins']} pins written, {counts['missing']} pins "
          f"without a net in the dump, {counts['unnamed']} cells with names SAIF cannot carry")
    if counts["missing"] or counts["unnamed"]:
        print("first missing: " + ", ".join(counts["missing_names"]))
        sys.exit(1)


if __name__ == "__main__":
    main()
