#!/usr/bin/env python3
# ============================================================================
# collar_depth.py -- Collar gates on every functional macro path
# ============================================================================

import argparse
import re
import sys

MACROS = ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256", "fakeram_256x128"]
OUTPUT_PINS = r"Y|Q|QN|Z|ZN|CON|SN|GCLK|H|L|\w*_out|\w*out"
CLOCK_PINS = r"(?i)\w*clk\w*|clock"
CONTROL = r"(^|[./])(u_)?bist|(^|[./])scan_(mode|en|enable)\b"
REPAIR_CELLS = re.compile(r"(BUF|INV|HB)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
  """, re.VERBOSE | re.DOTALL)


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: unexpected {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:]
    if base == 10:
        bits = bin(int(digits))[2:]
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xXzZ?":
                bits += "x" * step
            else:
                bits += bin(int(digit, base))[2:].zfill(step)
    width = int(size) if size else max(len(bits), 32)
    bits = bits[-width:].rjust(width, "0")
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.modules = {}

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ParseError("unexpected end of netlist")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise ParseError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise ParseError(f"expected a number, found {value!r}")
        return int(value)

    def parse(self):
        while self.index < len(self.tokens):
            value = self.take()
            if value in ("module", "macromodule"):
                self.module()
            else:
                raise ParseError(f"expected module, found {value!r}")
        return self.modules

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced()
        if self.peek() == "(":
            self.take("(")
            direction = None
            port_range = None
            while self.peek() != ")":
                value = self.peek()
                if value in ("input", "output", "inout"):
                    direction = self.take()
                    if self.peek() in ("wire", "logic", "reg"):
                        self.take()
                    port_range = self.range()
                    continue
                if value == ",":
                    self.take()
                    continue
                name = self.take()
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                    module.ranges[name] = port_range
            self.take(")")
        self.take(";")

        while True:
            value = self.peek()
            if value is None:
                raise ParseError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.peek() == ",":
                        self.take()
                        continue
                    break
                self.take(";")
            else:
                self.instance(module)
        self.modules[module.name] = module

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "logic", "reg"):
            self.take()
        if self.peek() == "signed":
            self.take()
        declared_range = self.range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if declared_range is not None or name not in module.ranges:
                module.ranges[name] = declared_range
            if kind in ("supply0", "supply1"):
                module.assigns.append(([(name, None)], [("const", kind[-1])]))
            if self.peek() == "=":
                self.take()
                module.assigns.append(([(name, None)], self.expression()))
            if self.peek() == ",":
                self.take()
                continue
            break
        self.take(";")

    def instance(self, module):
        cell_type = self.take()
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced()
        name = self.take()
        if self.peek() == "[":
            raise ParseError(f"instance array {name} is not supported")
        self.take("(")
        connections = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = [] if self.peek() == ")" else self.expression()
                self.take(")")
            else:
                connections[position] = self.expression()
                position += 1
        self.take(")")
        self.take(";")
        module.instances.append((cell_type, name, connections))

    def expression(self):
        value = self.peek()
        if value == "{":
            self.take("{")
            if self.tokens[self.index][0] == "number" and self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.concatenation()
                self.take("}")
                return inner * count
            return self.concatenation()
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "constant":
            return constant_bits(value)
        if kind == "number":
            return constant_bits("32'd" + value)
        if kind != "name":
            raise ParseError(f"unexpected {value!r} in a connection")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [("bit", value, index) for index in range(high, low + step, step)]
            self.take("]")
            return [("bit", value, high)]
        return [("net", value)]

    def concatenation(self):
        parts = []
        while True:
            parts.extend(self.expression())
            if self.peek() == ",":
                self.take()
                continue
            self.take("}")
            return parts


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, top, separator):
        self.modules = modules
        self.separator = separator
        self.parent = {}
        self.cells = []
        self.ports = []
        self.hierarchical = False
        self.elaborate(top, "", None)

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first[0] == "const":
            first, second = second, first
        self.parent[first] = second

    def bits(self, module, path, reference):
        if reference[0] == "const":
            return [reference]
        if reference[0] == "bit":
            return [(path, reference[1], reference[2])]
        name = reference[1]
        declared = module.ranges.get(name)
        if declared is None:
            return [(path, name, None)]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [(path, name, index) for index in range(msb, lsb + step, step)]

    def expand(self, module, path, expression):
        result = []
        for reference in expression:
            result.extend(self.bits(module, path, reference))
        return result

    def elaborate(self, name, path, top_binding):
        module = self.modules[name]
        for left, right in module.assigns:
            left_bits = self.expand(module, path, left)
            right_bits = self.expand(module, path, right)
            for left_bit, right_bit in zip(reversed(left_bits), reversed(right_bits)):
                self.union(left_bit, right_bit)

        if top_binding is None:
            for port in module.ports:
                direction = module.directions.get(port, "inout")
                for bit in self.bits(module, path, ("net", port)):
                    self.ports.append((port if bit[2] is None else f"{port}[{bit[2]}]", direction, bit))

        for cell_type, instance, connections in module.instances:
            instance_path = instance if not path else path + self.separator + instance
            if cell_type in self.modules:
                self.hierarchical = True
                child = self.modules[cell_type]
                for key, expression in connections.items():
                    port = child.ports[key] if isinstance(key, int) else key
                    child_bits = self.bits(child, instance_path, ("net", port))
                    parent_bits = self.expand(module, path, expression)
                    for child_bit, parent_bit in zip(reversed(child_bits), reversed(parent_bits)):
                        self.union(child_bit, parent_bit)
                self.elaborate(cell_type, instance_path, True)
            else:
                pins = {}
                for key, expression in connections.items():
                    if isinstance(key, int):
                        raise ParseError(f"cell {instance_path} is connected by position")
                    pins[key] = self.expand(module, path, expression)
                self.cells.append((instance_path, cell_type, pins))


# ----------------------------------------------------------------------------
# Path depth
# ----------------------------------------------------------------------------

class Summary:
    # inside: farthest collar cell from the macro pin on paths that hold one
    # plain: longest path that holds none and ends at a port or left the wrapper
    # open: a path that holds none and ends at a register or macro
    __slots__ = ("functional", "inside", "plain", "open")

    def __init__(self, functional=False, inside=None, plain=None, open=False):
        self.functional = functional
        self.inside = inside
        self.plain = plain
        self.open = open


def later(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return max(first, second)


class Checker:
    def __init__(self, design, macros, output_pins, clock_pins, control, repair=None):
        self.design = design
        self.repair = re.compile(repair) if repair else None
        self.macro_types = set(macros)
        self.output_pin = re.compile(output_pins)
        self.clock_pin = re.compile(clock_pins)
        self.control = re.compile(control)

        self.drivers = {}
        self.loads = {}
        self.cell_inputs = {}
        self.cell_outputs = {}
        self.sequential = set()
        self.macros = []
        self.port_driven = {}
        self.port_read = {}
        self.reach_memo = {}

        for cell_index, (name, cell_type, pins) in enumerate(design.cells):
            inputs = []
            outputs = []
            for pin, bits in pins.items():
                is_output = self.output_pin.fullmatch(pin) is not None
                for bit in bits:
                    net = design.find(bit)
                    if net[0] == "const":
                        continue
                    if is_output:
                        self.drivers[net] = cell_index
                        outputs.append(net)
                    else:
                        self.loads.setdefault(net, []).append(cell_index)
                        inputs.append(net)
                if self.clock_pin.fullmatch(pin):
                    self.sequential.add(cell_index)
            self.cell_inputs[cell_index] = inputs
            self.cell_outputs[cell_index] = outputs
            if cell_type in self.macro_types:
                self.macros.append(cell_index)

        for port, direction, bit in design.ports:
            net = design.find(bit)
            if direction in ("input", "inout"):
                self.port_driven.setdefault(net, port)
            if direction in ("output", "inout"):
                self.port_read.setdefault(net, []).append(port)

    def wrapper_of(self, cell_index):
        name = self.design.cells[cell_index][0]
        cut = max(name.rfind("."), name.rfind("/"))
        return name[:cut] if cut > 0 else ""

    def placement(self, cell_index, wrapper):
        # Only the collar's own mux cells (u_collar_*/.../u_cell) count as
        # inside. Synthesis may move functional logic into the wrapper's or a
        # collar module's name space, and a gate of that kind still counts
        # when it stands between a collar cell and the pin.
        name = self.design.cells[cell_index][0]
        collar = "u_collar_" in name and re.search(r"[./]u_cell$", name) is not None
        if wrapper == "" and self.design.hierarchical:
            return "inside" if collar else "outside"
        if wrapper and (name.startswith(wrapper + ".") or name.startswith(wrapper + "/")):
            return "inside" if collar else "outside"
        if not self.design.hierarchical and "." not in name and "/" not in name:
            return "unplaced"
        return "outside"

    # Timing repair adds buffers and pairs of inverters under names of its own,
    # and they change no logic.
    def is_buffer(self, cell_index):
        if self.repair is None:
            return False
        name, cell_type, _ = self.design.cells[cell_index]
        leaf = re.split(r"[./]", name)[-1]
        return self.repair.fullmatch(leaf) is not None and REPAIR_CELLS.match(cell_type) is not None

    def boundary(self, cell_index):
        return cell_index in self.sequential or cell_index in self.macros

    def end_summary(self, name, plain_end):
        if self.control.search(name):
            return Summary()
        if plain_end:
            return Summary(True, None, 0, False)
        return Summary(True, None, None, True)

    def cone(self, start_net, wrapper, backward, memo):
        stack = [(start_net, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            steps = self.steps(net, wrapper, backward)
            if not expanded:
                if net in active:
                    continue
                active.add(net)
                stack.append((net, True))
                for kind, cell_index, nets in steps:
                    if kind == "cell":
                        for next_net in nets:
                            if next_net not in memo:
                                stack.append((next_net, False))
                continue
            active.discard(net)
            summary = Summary()
            for kind, cell_index, nets in steps:
                if kind == "end":
                    part = nets
                else:
                    part = Summary()
                    inside = self.placement(cell_index, wrapper) == "inside"
                    step = 0 if not inside and self.is_buffer(cell_index) else 1
                    for next_net in nets:
                        after = memo.get(next_net, Summary())
                        if not after.functional:
                            continue
                        part.functional = True
                        if inside:
                            part.inside = later(part.inside, 1)
                            if after.inside is not None:
                                part.inside = later(part.inside, after.inside + 1)
                        else:
                            if after.inside is not None:
                                part.inside = later(part.inside, after.inside + step)
                            if after.plain is not None:
                                part.plain = later(part.plain, after.plain + step)
                            part.open = part.open or after.open
                summary.functional = summary.functional or part.functional
                summary.inside = later(summary.inside, part.inside)
                summary.plain = later(summary.plain, part.plain)
                summary.open = summary.open or part.open
            memo[net] = summary
        return memo[start_net]

    def reaches(self, start_net, backward):
        # Beyond the wrapper a path is functional when it comes from, or goes
        # to, a register or port whose name is not a BIST or scan control.
        memo = self.reach_memo.setdefault(backward, {})
        stack = [(start_net, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            ends = []
            nets = []
            if backward:
                if net in self.port_driven:
                    ends.append(self.port_driven[net])
                cells = [self.drivers[net]] if net in self.drivers else []
                onward = self.cell_inputs
            else:
                ends.extend(self.port_read.get(net, []))
                cells = self.loads.get(net, [])
                onward = self.cell_outputs
            for cell_index in cells:
                if self.boundary(cell_index):
                    ends.append(self.design.cells[cell_index][0])
                else:
                    nets.extend(onward[cell_index])
            if not expanded:
                if net in active:
                    continue
                active.add(net)
                stack.append((net, True))
                stack.extend((next_net, False) for next_net in nets if next_net not in memo)
                continue
            active.discard(net)
            memo[net] = (any(not self.control.search(name) for name in ends)
                         or any(memo.get(next_net, False) for next_net in nets))
        return memo.get(start_net, False)

    def steps(self, net, wrapper, backward):
        result = []
        if backward:
            if net in self.port_driven:
                result.append(("end", None, self.end_summary(self.port_driven[net], True)))
            if net in self.drivers:
                result.append(self.step(self.drivers[net], wrapper, self.cell_inputs))
        else:
            for port in self.port_read.get(net, []):
                result.append(("end", None, self.end_summary(port, True)))
            for cell_index in self.loads.get(net, []):
                result.append(self.step(cell_index, wrapper, self.cell_outputs))
        return result

    def step(self, cell_index, wrapper, onward):
        name = self.design.cells[cell_index][0]
        if self.boundary(cell_index):
            return ("end", None, self.end_summary(name, False))
        if self.placement(cell_index, wrapper) == "outside":
            backward = onward is self.cell_inputs
            if any(self.reaches(net, backward) for net in onward[cell_index]):
                return ("end", None, Summary(True, None, 0, False))
            return ("end", None, Summary())
        if not onward[cell_index]:
            return ("end", None, Summary())
        return ("cell", cell_index, onward[cell_index])

    def run(self):
        results = []
        memos = {}
        for macro_index in self.macros:
            macro_name, macro_type, pins = self.design.cells[macro_index]
            wrapper = self.wrapper_of(macro_index)
            for pin, bits in sorted(pins.items()):
                if self.clock_pin.fullmatch(pin):
                    continue
                backward = self.output_pin.fullmatch(pin) is None
                memo = memos.setdefault((wrapper, backward), {})
                for position, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    net = self.design.find(bit)
                    if net[0] == "const":
                        results.append((macro_name, label, "tied", 0))
                        continue
                    summary = self.cone(net, wrapper, backward, memo)
                    if not summary.functional:
                        results.append((macro_name, label, "tied", 0))
                    elif summary.open:
                        results.append((macro_name, label, "unresolved", 0))
                    else:
                        depth = later(summary.inside, summary.plain)
                        results.append((macro_name, label, "checked", depth))
        return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Count the collar gates on every functional macro path of a synthesized netlist.",
        epilog="A gate counts when its instance lies under the macro's wrapper, and on a flat "
               "netlist also when an unnamed gate stands between the macro pin and such a gate "
               "or a port. Paths to or from BIST and scan controls are skipped.")
    parser.add_argument("netlist")
    parser.add_argument("--macros", nargs="+", default=MACROS, metavar="CELL")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=int, default=1)
    parser.add_argument("--output-pins", default=OUTPUT_PINS, metavar="REGEX")
    parser.add_argument("--clock-pins", default=CLOCK_PINS, metavar="REGEX")
    parser.add_argument("--control", default=CONTROL, metavar="REGEX")
    parser.add_argument("--repair", metavar="REGEX",
                        help="names of the buffers and inverters that timing repair adds, "
                             "which count no depth outside the collar")
    arguments = parser.parse_args()

    # Read and flatten
    try:
        with open(arguments.netlist) as handle:
            modules = Parser(tokenize(handle.read())).parse()
        if not modules:
            raise ParseError("no module")
        instantiated = {cell_type for module in modules.values() for cell_type, _, _ in module.instances}
        if arguments.top:
            top = arguments.top
            if top not in modules:
                raise ParseError(f"no module {top}")
        else:
            tops = [name for name in modules if name not in instantiated]
            if len(tops) != 1:
                raise ParseError(f"top is unclear ({', '.join(tops)}), give --top")
            top = tops[0]
        separator = "/" if any("/" in name for _, name, _ in modules[top].instances) else "."
        design = Design(modules, top, separator)
    except (OSError, ParseError, KeyError, ValueError) as error:
        print(f"collar_depth: cannot read {arguments.netlist}: {error}", file=sys.stderr)
        return 2

    checker = Checker(design, arguments.macros, arguments.output_pins,
                      arguments.clock_pins, arguments.control, arguments.repair)
    if not checker.macros:
        print(f"collar_depth: no macro of {', '.join(arguments.macros)} in {arguments.netlist}",
              file=sys.stderr)
        return 2

    # Judge
    results = checker.run()
    checked = [result for result in results if result[2] == "checked"]
    unresolved = [result for result in results if result[2] == "unresolved"]
    offenders = [result for result in checked if result[3] > arguments.limit]
    worst = max((result[3] for result in checked), default=0)

    for macro, pin, _, depth in offenders:
        print(f"  {macro} {pin}: {depth} collar gates")
    for macro, pin, _, _ in unresolved:
        print(f"  {macro} {pin}: collar boundary not found")

    summary = (f"collar_depth: {len(checker.macros)} macros, {len(checked)} pins checked, "
               f"worst depth {worst} (limit {arguments.limit})")

    # Repair buffers
    # The same paths are counted again with every buffer as a gate, so that the
    # buffers that repair put between a collar and its macro are reported.
    if arguments.repair:
        depths = {(macro, pin): depth for macro, pin, _, depth in checked}
        counted = Checker(design, arguments.macros, arguments.output_pins,
                          arguments.clock_pins, arguments.control).run()
        extra = [depth - depths[(macro, pin)] for macro, pin, kind, depth in counted
                 if kind == "checked" and depth > depths.get((macro, pin), depth)]
        print(f"collar_depth: {len(extra)} pins have repair buffers beside their collar gates, "
              f"at most {max(extra, default=0)}")
    if unresolved:
        print(f"{summary}, {len(unresolved)} pins unresolved: FAIL")
        return 2
    if not checked:
        print(f"{summary}, no functional path found: FAIL")
        return 2
    if offenders:
        print(f"{summary}, {len(offenders)} over the limit: FAIL")
        return 1
    print(f"{summary}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
