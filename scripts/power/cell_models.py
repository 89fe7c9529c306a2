#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells that a netlist uses, from Liberty."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, start, end):
    """Top-level groups between start and end, as (kind, name, body start, body end)."""
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index, end)
            close = text.find("}", index, end)
            if close < 0:
                raise ValueError("unbalanced braces after " + match.group(0))
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, start, end, name):
    match = re.compile(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;").search(text, start, end)
    return match.group(1).strip() if match else None


def expression(function):
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+&|^]+", function):
        raise ValueError("unexpected function " + function)
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    verilog = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\)\s*\(", ") & (", verilog)


def cell_model(text, name, start, end):
    inputs, outputs, body = [], [], []
    gating = attribute(text, start, end, "clock_gating_integrated_cell")
    for kind, group_name, body_start, body_end in groups(text, start, end):
        if kind == "pin":
            direction = attribute(text, body_start, body_end, "direction")
            function = attribute(text, body_start, body_end, "function")
            if direction == "input":
                inputs.append(group_name)
            elif direction == "output":
                outputs.append(group_name)
                if function:
                    body.append(f"  assign {group_name} = {expression(function)};")
        elif kind == "ff":
            state, inverse = [part.strip() for part in group_name.split(",")]
            clock = attribute(text, body_start, body_end, "clocked_on")
            next_state = attribute(text, body_start, body_end, "next_state")
            if not re.fullmatch(r"\w+", clock) or attribute(text, body_start, body_end, "clear"):
                raise ValueError(f"{name}: only plain rising-edge flops are modelled")
            body.insert(0, f"  reg {state};")
            body.insert(1, f"  wire {inverse} = ~{state};")
            body.append(f"  always @(posedge {clock}) {state} <= {expression(next_state)};")
        elif kind == "latch":
            raise ValueError(f"{name}: latches are not modelled")

    # Integrated clock gate: the enable passes while the clock is low
    if gating:
        if gating != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise ValueError(f"{name}: clock gate of kind {gating}")
        body = ["  reg IQ;",
                "  always_latch if (!CLK) IQ = ENA | SE;",
                f"  assign {outputs[0]} = CLK & IQ;"]
    if outputs and not body:
        raise ValueError(f"{name}: no function for its outputs")

    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    return "\n".join([f"module {name} ({', '.join(ports)});"] + body + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[],
                        help="physical-only cells, given as empty modules")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    for path in args.netlist:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", read_text(path), re.M))

    models = {}
    for path in args.liberty:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in used or name in models:
                continue
            library_end = len(text)
            for _kind, _name, start, end in groups(text, match.start(), library_end):
                models[name] = cell_model(text, name, start, end)
                break

    for name in args.empty:
        if name in used and name not in models:
            models[name] = f"module {name} ();\nendmodule\n"

    missing = sorted(used - set(models))
    if missing:
        sys.exit("no model for " + ", ".join(missing))
    with open(args.out, "w") as handle:
        handle.write("// verilator tracing_off\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            handle.write(models[name])
    print(f"{len(models)} cell models in {args.out}")


if __name__ == "__main__":
    main()
