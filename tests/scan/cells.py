# Simulation models of the ASAP7 cells that a netlist uses

import os
import re

KIT_MODELS = ["AO", "OA", "SIMPLE", "INVBUF"]
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The kit's sequential models are built on UDP tables, which Verilator does not read,
# so the flops and clock gates are written here from their Liberty functions.
SEQUENTIAL = {
    "SDFH": ("QN", ["D", "SE", "SI", "CLK"],
             "  always @(posedge CLK) QN <= ~(SE ? SI : D);\n"),
    "SDFL": ("QN", ["D", "SE", "SI", "CLK"],
             "  always @(negedge CLK) QN <= ~(SE ? SI : D);\n"),
    "DFFHQN": ("QN", ["D", "CLK"],
               "  always @(posedge CLK) QN <= ~D;\n"),
    "DFFLQN": ("QN", ["D", "CLK"],
               "  always @(negedge CLK) QN <= ~D;\n"),
    "ICG": ("GCLK", ["ENA", "SE", "CLK"],
            "  reg enable;\n"
            "  always_latch if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"),
}


def kit_folder():
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")


def kit_modules():
    modules = {}
    folder = kit_folder()
    for group in KIT_MODELS:
        path = os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_201020.v")
        with open(path) as handle:
            text = handle.read()
        text = text.split("`ifdef _udp_def", 1)[0]
        for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)endmodule", text, re.S):
            body = re.sub(r"specify.*?endspecify", "", match.group(3), flags=re.S)
            modules[match.group(1)] = (match.group(2), body)
    return modules


def kind_of(base, outputs, inputs, body):
    if re.match(r"SDF[HL]x", base):
        return "scan_flop"
    if re.match(r"(DFF|DHL|DLL)", base):
        return "plain_flop"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith("TIE"):
        return "tie"
    function = [line.strip() for line in body.splitlines()
                if line.strip() and not line.strip().startswith(("//", "input", "output"))]
    if len(outputs) == 1 and len(inputs) == 1 and len(function) == 1:
        out, pin = outputs[0], inputs[0]
        if function[0] == f"buf ({out}, {pin});":
            return "buffer"
        if function[0] == f"not ({out}, {pin});":
            return "inverter"
    if len(outputs) == 1 and len(inputs) == 2 and function == [f"and ({outputs[0]}, {', '.join(inputs)});"]:
        return "and"
    return "logic"


def sequential_model(base):
    for prefix, model in SEQUENTIAL.items():
        if re.match(rf"^{prefix}x[0-9p]+(DC)?$", base):
            return model
    return None


def build(cell_names, path):
    """Writes the models of the named cells and returns their pin directions and kinds.
    A cell without a model raises KeyError."""
    kit = kit_modules()
    cells = {}
    missing = []
    lines = ["// Cell models for the scan shift simulation\n"]
    for name in sorted(cell_names):
        match = CELL_NAME.match(name)
        if not match:
            missing.append(name)
            continue
        base = match.group(1)
        if PHYSICAL.match(base):
            lines.append(f"module {name};\nendmodule\n\n")
            cells[name] = {"outputs": set(), "kind": "physical"}
            continue
        sequential = sequential_model(base)
        if sequential is not None:
            output, inputs, body = sequential
            declaration = "output reg" if "always @" in body else "output"
            lines.append(f"module {name} ({output}, {', '.join(inputs)});\n"
                         f"  {declaration} {output};\n  input {', '.join(inputs)};\n{body}endmodule\n\n")
            cells[name] = {"outputs": {output},
                           "kind": kind_of(base, [output], inputs, body)}
            continue
        if base not in kit:
            missing.append(name)
            continue
        ports, body = kit[base]
        outputs = [pin.strip() for declaration in re.findall(r"output\s+([^;]+);", body)
                   for pin in declaration.split(",")]
        inputs = [pin.strip() for declaration in re.findall(r"input\s+([^;]+);", body)
                  for pin in declaration.split(",")]
        lines.append(f"module {name} ({ports});{body}endmodule\n\n")
        cells[name] = {"outputs": set(outputs), "kind": kind_of(base, outputs, inputs, body)}
    if missing:
        raise KeyError(f"no model for {', '.join(missing[:10])}")
    with open(path, "w") as handle:
        handle.writelines(lines)
    return cells
