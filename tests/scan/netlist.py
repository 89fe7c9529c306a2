# Structural Verilog reader and scan chain tracer

import fnmatch
import re

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|([()\[\]{},;.:=#])",
    re.S,
)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"cannot read '{text[position:position + 40]}'")
        position = match.end()
        for group in match.groups():
            if group is not None:
                found.append(group)
                break
    if position != len(text):
        raise NetlistError(f"cannot read '{text[position:position + 40]}'")
    return found


def constant_bits(literal):
    if "'" not in literal:
        value, width = int(literal), 32
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    width, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(width) if width else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    bits = []
    for digit in digits:
        if digit.lower() in "xz":
            bits.extend([f"1'b{digit.lower()}"] * per_digit)
        else:
            value = int(digit, 16)
            bits.extend(f"1'b{(value >> bit) & 1}" for bit in reversed(range(per_digit)))
    bits = bits[-width:]
    return ["1'b0"] * (width - len(bits)) + bits


def is_constant(bit):
    return bit.startswith("1'b")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [bit for name in self.port_order
                if direction is None or self.ports[name] == direction
                for bit in self.bits(name)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"expected {expected or 'more'} at '{' '.join(self.items[self.index:self.index + 8])}'")
        self.index += 1
        return item

    def number(self):
        return int(self.take())

    def range_(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take()
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if item[0].isdigit() or item[0] == "'":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take()
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            item = self.take()
            if item != ",":
                module.port_order.append(item)
        self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire"):
                if self.peek() == "wire":
                    self.take()
                span = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if item != "wire":
                        module.ports[name] = item
                    if self.take() == ";":
                        break
            elif item == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    source = source[-len(target):] if len(source) > len(target) else \
                        ["1'b0"] * (len(target) - len(source)) + source
                module.assigns.extend(zip(target, source))
            else:
                cell = item
                if self.peek() == "#":
                    depth = 0
                    self.take()
                    while True:
                        part = self.take()
                        depth += {"(": 1, ")": -1}.get(part, 0)
                        if depth == 0:
                            break
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(cell, name, pins))


def scan_flop_count(modules, name):
    count = 0
    for instance in modules[name].instances:
        if instance.cell in modules:
            count += scan_flop_count(modules, instance.cell)
        elif re.match(r"SDF[HL]x", instance.cell):
            count += 1
    return count


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(handle.read())
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


def model_ports(path):
    """Directions of the ports of an ANSI-style behavioural model."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    found = {}
    for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
        ports = {}
        for declaration in match.group(2).split(","):
            words = re.sub(r"\[[^\]]*\]", " ", declaration).split()
            if words and words[0] in ("input", "output", "inout"):
                ports[words[-1]] = (words[0], re.search(r"\[(\d+):(\d+)\]", declaration))
        found[match.group(1)] = {name: (direction, (int(span.group(1)), int(span.group(2))) if span else None)
                                 for name, (direction, span) in ports.items()}
    return found


class Design:
    """One level of the netlist with its cells' pin directions and its blocks' chains."""

    def __init__(self, module, cells, blocks, models):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.models = models
        self.alias = {}
        for target, source in module.assigns:
            if not is_constant(source) and self.find(target) != self.find(source):
                self.alias[self.find(target)] = self.find(source)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for pin_bit, net in zip(self.pin_bits(instance, pin, len(bits)), bits):
                    if is_constant(net):
                        continue
                    net = self.find(net)
                    if self.direction(instance, pin) == "output":
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        self.port_nets = {}
        for bit in module.port_bits("output"):
            self.port_nets.setdefault(self.find(bit), []).append(bit)
        self.input_ports = {self.find(bit): bit for bit in module.port_bits("input")}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def pin_bits(self, instance, pin, width):
        span = None
        if instance.cell in self.blocks:
            span = self.blocks[instance.cell].module.ranges.get(pin)
        elif instance.cell in self.models:
            span = self.models[instance.cell].get(pin, (None, None))[1]
        if span is None:
            return [pin] if width == 1 else [f"{pin}[{index}]" for index in reversed(range(width))]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]

    def direction(self, instance, pin):
        if instance.cell in self.cells:
            return "output" if pin in self.cells[instance.cell]["outputs"] else "input"
        if instance.cell in self.blocks:
            return self.blocks[instance.cell].module.ports[pin]
        if instance.cell in self.models:
            return self.models[instance.cell][pin][0]
        raise NetlistError(f"no model of {instance.cell} ({instance.name})")

    def kind(self, instance):
        if instance.cell in self.cells:
            return self.cells[instance.cell]["kind"]
        if instance.cell in self.blocks:
            return "block"
        return "macro"

    def net_of(self, instance, pin_bit):
        pin = pin_bit.partition("[")[0]
        bits = instance.pins.get(pin, [])
        names = self.pin_bits(instance, pin, len(bits))
        if pin_bit in names and not is_constant(bits[names.index(pin_bit)]):
            return self.find(bits[names.index(pin_bit)])
        return None

    def output_net(self, instance):
        for pin in instance.pins:
            if self.direction(instance, pin) == "output":
                return self.net_of(instance, pin)
        return None

    def input_net(self, instance):
        for pin in instance.pins:
            if self.direction(instance, pin) == "input":
                return self.net_of(instance, pin)
        return None

    def test_gate(self, instance, pin_bit):
        """Whether a two-input AND passes a chain from pin_bit in test mode, which it does
        when its other input follows test_mode."""
        others = [pin for pin in instance.pins
                  if pin != pin_bit and self.direction(instance, pin) == "input"]
        return len(others) == 1 and \
            self.source(self.net_of(instance, others[0])) == ("port", "test_mode", False)

    def reach(self, net, inverted=False, depth=0):
        """Scan inputs, block chain inputs and scan output ports that a net drives
        through buffers, inverters and gates that hold a chain low outside test mode,
        each with the inversion on the way."""
        found = [("port", bit, inverted) for bit in self.port_nets.get(net, [])
                 if bit.startswith("scan_out[")]
        if depth > 64:
            return found
        for instance, pin_bit in self.loads.get(net, []):
            kind = self.kind(instance)
            if kind == "scan_flop" and pin_bit == "SI":
                found.append(("flop", instance, inverted))
            elif kind in ("buffer", "inverter") or (kind == "and" and self.test_gate(instance, pin_bit)):
                output = self.output_net(instance)
                if output is not None:
                    found += self.reach(output, inverted ^ (kind == "inverter"), depth + 1)
            elif kind == "block" and pin_bit.startswith("scan_in["):
                found.append(("block", (instance, int(pin_bit[8:-1])), inverted))
        return found

    def source(self, net, through_gates=False, inverted=False, depth=0):
        """Where a net comes from, back through buffers and inverters, and through the
        clock pins of clock gates where asked: (kind, port or instance, inversion)."""
        if net is None:
            return ("open", None, inverted)
        if net in self.input_ports:
            return ("port", self.input_ports[net], inverted)
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1 or depth > 64:
            return ("open" if not drivers else "many", net, inverted)
        instance, _ = drivers[0]
        kind = self.kind(instance)
        if kind in ("buffer", "inverter"):
            return self.source(self.input_net(instance), through_gates,
                               inverted ^ (kind == "inverter"), depth + 1)
        if kind == "clock_gate" and through_gates:
            return self.source(self.net_of(instance, "CLK"), through_gates, inverted, depth + 1)
        return (kind, instance, inverted)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.error = None

    @property
    def length(self):
        return len(self.flops)

    @property
    def inverted(self):
        return self.inversions % 2 == 1


def trace(design):
    """Follows every chain of a level from its scan input port to its scan output port.
    A chain that enters a block goes on along the block's chain of the same pin index."""
    module = design.module
    chains = []
    if "scan_in" not in module.ports:
        return chains
    owner = {}
    for start in module.bits("scan_in"):
        chain = Chain(int(start[len("scan_in["):-1]))
        chains.append(chain)
        net = design.find(start)
        end = f"scan_out[{chain.index}]"
        while chain.error is None:
            found = design.reach(net)
            if len(found) != 1:
                names = ", ".join(describe(item) for item in found[:4]) or "nothing"
                chain.error = f"net {net} after {chain.length} flops reaches {names}"
                break
            kind, item, inverted = found[0]
            chain.inversions += inverted
            if kind == "port":
                if item != end:
                    chain.error = f"chain ends at {item}, not at {end}"
                break
            if kind == "block":
                instance, index = item
                if (instance.name, index) in owner:
                    chain.error = f"{instance.name} chain {index} is on chain {owner[instance.name, index]} already"
                    break
                owner[instance.name, index] = chain.index
                inner = design.blocks[instance.cell].chains[index]
                if inner.error is not None:
                    chain.error = f"{instance.name} chain {index}: {inner.error}"
                    break
                chain.flops += [f"{instance.name}/{flop}" for flop in inner.flops]
                chain.inversions += inner.inversions
                net = design.net_of(instance, f"scan_out[{index}]")
                if net is None:
                    chain.error = f"{instance.name} scan_out[{index}] is open"
                continue
            if item.name in owner:
                chain.error = f"{item.name} is on chain {owner[item.name]} already"
                break
            owner[item.name] = chain.index
            chain.flops.append(item.name)
            chain.inversions += 1
            net = design.net_of(item, "QN")
            if net is None:
                chain.error = f"{item.name} QN is open"
    design.owner = owner
    return chains


def describe(item):
    kind, thing, inverted = item
    if kind == "port":
        return f"port {thing}"
    if kind == "block":
        return f"{thing[0].name} scan_in[{thing[1]}]"
    return f"flop {thing.name}"


def level_checks(design, chains, not_last):
    """Problems of one level: scan flops off the chains, plain flops, enables and clocks
    that do not come from their ports, and chains that end on a flop they must not."""
    problems = []
    for instance in design.module.instances:
        kind = design.kind(instance)
        if kind == "scan_flop":
            if instance.name not in design.owner:
                problems.append(f"scan flop {instance.name} is on no chain")
            source = design.source(design.net_of(instance, "SE"))
            if source != ("port", "scan_en", False):
                problems.append(f"{instance.name} SE does not follow scan_en ({source_text(source)})")
            source = design.source(design.net_of(instance, "CLK"), through_gates=True)
            if source != ("port", "clk", False):
                problems.append(f"{instance.name} CLK does not come from clk ({source_text(source)})")
        elif kind == "plain_flop":
            problems.append(f"{instance.name} ({instance.cell}) is not a scan flop")
        elif kind == "clock_gate":
            source = design.source(design.net_of(instance, "SE"))
            if source != ("port", "test_mode", False):
                problems.append(f"clock gate {instance.name} SE does not follow test_mode ({source_text(source)})")
        elif kind == "block":
            for index in range(len(design.blocks[instance.cell].chains)):
                if (instance.name, index) not in design.owner:
                    problems.append(f"{instance.name} chain {index} is on no chain of this level")
            for pin, port in (("scan_en", "scan_en"), ("test_mode", "test_mode")):
                source = design.source(design.net_of(instance, pin))
                if source != ("port", port, False):
                    problems.append(f"{instance.name} {pin} does not follow {port} ({source_text(source)})")
            source = design.source(design.net_of(instance, "clk"), through_gates=True)
            if source != ("port", "clk", False):
                problems.append(f"{instance.name} clk does not come from clk ({source_text(source)})")
    for chain in chains:
        leaf = chain.flops[-1].split("/")[-1].lstrip("\\") if chain.flops else None
        if leaf and any(fnmatch.fnmatchcase(leaf, pattern) for pattern in not_last):
            problems.append(f"chain {chain.index} ends on {chain.flops[-1]}")
    return problems


def source_text(source):
    kind, thing, inverted = source
    if thing is None:
        return "unconnected or tied"
    name = thing if isinstance(thing, str) else thing.name
    return f"{kind} {name}{' inverted' if inverted else ''}"
