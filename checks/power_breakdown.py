#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py -- measured power breakdown of a signed-off layout
# ============================================================================
"""Power by component, unit, macro group and clock network, as tables.

The CLK pin share of a flop's internal power is computed as the timer does:
each internal_power group of the pin, rise and fall averaged, weighted by the
probability of its when condition from the activity's duties, times the pin's
transition density. Exit 1 when a figure does not add up to the command's
within 0.5%, 2 when an input is missing or a line of it cannot be read.
"""

import argparse
import collections
import functools
import gzip
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE = 0.005


class CannotRun(Exception):
    """An input is missing or cannot be read."""


class Mismatch(Exception):
    """A figure does not add up."""


def read_text(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def agree(name, ours, theirs, unit="mW"):
    """Fails unless two figures agree within the tolerance."""
    scale = max(abs(ours), abs(theirs))
    if scale > 1e-9 and abs(ours - theirs) > TOLERANCE * scale:
        raise Mismatch(f"{name}: {ours:.4f} {unit} from the inputs, {theirs:.4f} {unit} reported "
                       f"({100 * (ours - theirs) / scale:+.2f}%, at most 0.5%)")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


_LIB_TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]|\n')


def parse_liberty_block(text, where):
    """Parses one group, such as a cell, into Group objects."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = _LIB_TOKEN.findall(text)
    # A newline ends a simple attribute without its semicolon; elsewhere it is space.
    keep = [token != "\n" or (i > 1 and tokens[i - 2] == ":") or
            (i > 0 and tokens[i - 1] not in ("\n", ";", "{", "}", "(", ")", ",", ":")) for i, token in enumerate(tokens)]
    tokens = [token for token, kept in zip(tokens, keep) if kept]
    position = 0

    def fail(message):
        raise CannotRun(f"{where}: {message} near token {position} "
                        f"({' '.join(tokens[max(0, position - 3):position + 3])})")

    def group(kind, args):
        nonlocal position
        node = Group(kind, args)
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            if token in ("\n", ";"):
                position += 1
                continue
            name = token
            position += 1
            if position >= len(tokens):
                fail("unexpected end")
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}", "\n"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                if position < len(tokens) and tokens[position] in (";", "\n"):
                    position += 1
                node.attrs[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                while position < len(tokens) and tokens[position] == "\n":
                    position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node.groups.append(group(name, args))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node.attrs[name] = args
            else:
                fail(f"cannot read '{name} {tokens[position]}'")
        fail("group not closed")

    if len(tokens) < 4 or tokens[1] != "(" or tokens[3] != ")" or tokens[4] != "{":
        fail("not a group")
    position = 5
    return group(tokens[0], [tokens[2].strip('"')])


class Libraries:
    """The Liberty files the power run read, with their cells found on demand."""

    def __init__(self, paths):
        self.paths, self.texts, self.index, self.units, self.cache = paths, {}, {}, {}, {}
        for path in paths:
            text = read_text(path)
            self.texts[path] = text
            cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
            volt = re.search(r'voltage_unit\s*:\s*"?1V"?', text)
            time = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?', text)
            if not cap or not volt or not time:
                raise CannotRun(f"{path}: no capacitive_load_unit, voltage_unit 1V or time_unit")
            farads = float(cap[1]) * {"ff": 1e-15, "pf": 1e-12}[cap[2].lower()]
            self.units[path] = (farads, 1e-12 if time[1] == "ps" else 1e-9)  # joules per energy unit, seconds per time unit
            for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
                self.index.setdefault(match[1], (path, match.start()))

    def cell(self, name):
        if name in self.cache:
            return self.cache[name]
        if name not in self.index:
            raise CannotRun(f"no Liberty cell {name} in the power run's libraries")
        path, start = self.index[name]
        text = self.texts[path]
        depth, end = 0, None
        for match in re.compile(r"[{}]").finditer(text, text.index("{", start)):
            depth += 1 if match[0] == "{" else -1
            if depth == 0:
                end = match.end()
                break
        if end is None:
            raise CannotRun(f"{path}: cell {name} is not closed")
        cell = parse_liberty_block(text[start:end], f"{path} cell {name}")
        cell.path, cell.units = path, self.units[path]
        pins = {}
        for pin in cell.all("pin"):
            pins[pin.args[0]] = pin
        for bus in cell.all("bus"):
            pins[bus.args[0]] = bus
            for pin in bus.all("pin"):
                pins[pin.args[0]] = pin
        cell.pins = pins
        cell.is_register = bool(cell.all("ff") or cell.all("latch") or cell.all("ff_bank") or cell.all("latch_bank"))
        cell.outputs = {name for name, pin in pins.items() if pin.attrs.get("direction") in ("output", "inout")}
        cell.clock_pins = {name for name, pin in pins.items() if pin.attrs.get("clock") == "true"}
        self.cache[name] = cell
        return cell


def table_value(table, slew):
    """Value of a one-variable table (or scalar) at the slew, interpolated."""
    values = [float(value) for arg in table.attrs.get("values", []) for value in arg.replace("\\", " ").replace(",", " ").split()]
    index = [float(value) for arg in table.attrs.get("index_1", []) for value in arg.replace(",", " ").split()]
    if not values:
        raise CannotRun("an internal power table has no values")
    if len(values) == 1 or not index:
        return values[0]
    if len(values) != len(index):
        return sum(values) / len(values)  # a two-variable table: not met on clock pins here
    if slew <= index[0]:
        low = 0
    elif slew >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= slew)
    return values[low] + (values[low + 1] - values[low]) * (slew - index[low]) / (index[low + 1] - index[low])


@functools.lru_cache(maxsize=None)
def _when_tokens(expression):
    return tuple(re.findall(r"[A-Za-z_]\w*|[!()*&|+^']", expression))


def when_probability(expression, duty):
    """Probability of a Liberty when expression, the pins taken as independent."""
    tokens = _when_tokens(expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = either()
            position += 1
            return value
        if token not in duty:
            raise CannotRun(f"when condition {expression}: no duty for pin {token}")
        value = duty[token]
        if position < len(tokens) and tokens[position] == "'":
            position += 1
            value = 1 - value
        return value

    def both():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            value *= primary()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            other = both()
            value = value + other - 2 * value * other if operator == "^" else value + other - value * other
        return value

    return either()


_PIN_TABLES = {}


def pin_energy(cell, pin, slew_s, duty):
    """Mean energy in joules per transition of the pin's internal power, as the timer weighs it: the rise and
    fall energies of each internal_power group averaged, weighted by the probability of its when condition,
    and summed over the groups (one for each supply pin)."""
    key = (id(cell), pin, slew_s)
    if key not in _PIN_TABLES:
        joules, seconds = cell.units
        slew = slew_s / seconds
        groups = []
        for power in cell.pins[pin].all("internal_power"):
            if "related_pin" in power.attrs:
                continue  # an arc to another pin, charged to that pin's transitions
            tables = [table_value(table, slew) for kind in ("rise_power", "fall_power") for table in power.all(kind)]
            if tables:
                groups.append((power.attrs.get("when"), joules * sum(tables) / len(tables)))
        _PIN_TABLES[key] = groups
    return sum(energy * (when_probability(when, duty) if when else 1.0) for when, energy in _PIN_TABLES[key])


# ----------------------------------------------------------------------------
# Inputs of the power run
# ----------------------------------------------------------------------------

def read_instances(path):
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise CannotRun(f"{path} line 1: not the header '{header}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise CannotRun(f"{path} line {number}: {len(fields)} fields, not 6: {line[:80]!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise CannotRun(f"{path} line {number}: a power that is no number: {line[:80]!r}")
        if not all(math.isfinite(value) and value >= 0 for value in values):
            raise CannotRun(f"{path} line {number}: a power below zero or not finite")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-12) + 1e-15:
            raise CannotRun(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            raise CannotRun(f"{path} line {number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], values)
    if not rows:
        raise CannotRun(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    tail = False
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if not line.strip() or tail:
            continue
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if match:
            try:
                activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
            except ValueError:
                raise CannotRun(f"{path} line {number}: activity that is no number: {line[:80]!r}")
        elif line.startswith("foreach "):
            tail = True  # the block that applies the table
        else:
            raise CannotRun(f"{path} line {number}: cannot read {line[:80]!r}")
    if not activity:
        raise CannotRun(f"{path}: no activity")
    return activity


def read_power_log(folder):
    log = read_text(os.path.join(folder, "power.log"))
    for number, line in enumerate(log.split("\n"), 1):
        if not line or line.startswith(("[WARNING", "[INFO")) or re.fullmatch(r"PINS \d+|SCRIPT FINISHED", line):
            continue
        raise CannotRun(f"{folder}/power.log line {number}: cannot read {line[:80]!r}")
    if "SCRIPT FINISHED" not in log:
        raise CannotRun(f"{folder}/power.log: the power run did not finish")
    pins = int(re.search(r"^PINS (\d+)$", log, re.M)[1]) if re.search(r"^PINS (\d+)$", log, re.M) else None
    unannotated = read_text(os.path.join(folder, "unannotated.txt")).split()
    script = read_text(os.path.join(folder, "power.tcl"))
    libs = re.search(r"set ::so::libs \[list (.*?)\]\n", script)
    if not libs:
        raise CannotRun(f"{folder}/power.tcl: no list of libraries")
    return pins, unannotated, re.findall(r'"([^"]+)"', libs[1])


def read_clock_groups(folder):
    """The command's own clock and register groups, when its clocks.log is there."""
    path = os.path.join(folder, "clocks.log")
    if not os.path.isfile(path):
        return None, None, None
    groups = collections.defaultdict(set)
    period = None
    for line in read_text(path).split("\n"):
        if match := re.fullmatch(r"GROUP (\w+) (\S+)", line):
            groups[match[1]].add(match[2])
        elif match := re.fullmatch(r"CLOCK clk (\S+) \d+", line):
            period = float(match[1])
    return groups.get("clock", set()), groups.get("sequential", set()), period


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CannotRun(f"{path}: no figure {', '.join(missing)}")
    power = report.get("checks", {}).get("power", {})
    return {name: float(figures[name]) for name in names}, power


def read_macro_mw(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path}: not TOML ({error})")
    return {name: float(value) for name, value in limits.get("power", {}).get("macro_mw", {}).items()}


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def _net(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """{instance: (cell, {pin: net or [nets]})} of a flat structural netlist."""
    instances = {}
    statement = []
    header = False
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if header:
            header = not line.rstrip().endswith(");")
            continue
        if not statement:
            words = line.split(None, 2)
            if words and words[0] == "module":
                header = not line.rstrip().endswith(");")
                continue
            if not words or words[0] in _KEYWORDS or words[0].startswith("//"):
                continue
            if len(words) < 2:
                raise CannotRun(f"{path} line {number}: cannot read {line[:80]!r}")
            start = number
        statement.append(line)
        if not line.rstrip().endswith(");"):
            continue
        text = " ".join(statement)
        statement = []
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$", text, re.S)
        if not match:
            raise CannotRun(f"{path} line {start}: cannot read the instance {text[:80]!r}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}]*?)\s*\)", match[3]):
            value = pin[2]
            if value.startswith("{"):
                pins[pin[1]] = [_net(net) for net in value[1:-1].split(",")]
            elif value.strip():
                pins[pin[1]] = _net(value)
        name = _net(match[2])
        if name in instances:
            raise CannotRun(f"{path} line {start}: instance {name} twice")
        instances[name] = (match[1], pins)
    if statement:
        raise CannotRun(f"{path}: the last instance is not closed")
    if not instances:
        raise CannotRun(f"{path}: no instances")
    return instances


def trace_clock(instances, libraries, port="clk"):
    """Cells that pass the clock, and the register and macro clock pins it reaches."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if isinstance(net, str):
                loads[net].append((name, pin))
    passing, leaves, strays, gated = {}, [], [], {}
    seen, queue = {port}, collections.deque([(port, None)])
    while queue:
        net, gate = queue.popleft()
        for name, pin in loads[net]:
            cell = libraries.cell(instances[name][0])
            if cell.is_register or cell.is_macro:
                (leaves if pin in cell.clock_pins else strays).append((name, pin, gate))
                continue
            below = gate
            if cell.attrs.get("clock_gating_integrated_cell"):
                below = name
                gated[name] = gate
            passing[name] = gate
            for output in cell.outputs:
                out = instances[name][1].get(output)
                if isinstance(out, str) and out not in seen:
                    seen.add(out)
                    queue.append((out, below))
    return passing, leaves, strays, gated


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows, align=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header[i])), *(len(row[i]) for row in rows)) for i in range(len(header))]
    align = align or ["l"] + ["r"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if side == "l" else cell.rjust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()

    out = [rule, line([str(cell) for cell in header]), rule]
    out += [line(row) for row in rows]
    out.append(rule)
    return "\n".join(out)


def mw(watts, digits=3):
    return f"{watts * 1e3:,.{digits}f}"


def pct(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "n/a"


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

UNITS = ["u_stream_in", "u_label_scan", "u_counter_unit", "u_merge", "u_timestamp_unit", "u_stream_out",
         "u_config", "u_probe_gen", "u_delay_unit", "u_result_store"]
BIST = ["u_bist_control", "u_bist_counters", "u_bist_sessions", "u_bist_results"]
MACRO_GROUPS = [("counter banks", r"u_counter_bank_\d+"), ("session", r"u_session_\d+"),
                ("template", r"u_template_\d+"), ("result", r"u_result")]


def unit_of(name, clock_cells):
    parts = name.split("/")
    if len(parts) == 1:
        return "top: clock tree" if name in clock_cells else "top: other"
    if parts[0] != "u_memories":
        return parts[0]
    if len(parts) == 2:
        return "u_memories: own logic"
    for label, pattern in MACRO_GROUPS:
        if re.fullmatch(pattern, parts[1]):
            return f"u_memories: {label} macros" if parts[2] == "u_macro" and len(parts) == 3 else "u_memories: collars"
    if parts[1] in BIST:
        return f"u_memories: {parts[1]}"
    return "u_memories: own logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--signoff", required=True,
                        help="the sign-off command's output folder of the run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/readfield_oam.limits.toml"),
                        help="the limits with the power.macro_mw figures that the run used")
    parser.add_argument("--run", required=True)
    parser.add_argument("--clock-slew-ps", type=float, default=25.0,
                        help="slew at the flop clock pins for the CLK pin tables (default 25 ps)")
    parser.add_argument("--frequency-ghz", type=float, default=1.125)
    parser.add_argument("--flop-groups", help="write the power of each RTL register's flops to this file")
    args = parser.parse_args()
    try:
        text, summary = breakdown(args)
    except CannotRun as error:
        print(f"power_breakdown: CANNOT RUN, {error}", file=sys.stderr)
        return 2
    except Mismatch as error:
        print(f"power_breakdown: FAIL, {error}", file=sys.stderr)
        return 1
    print(text)
    print(f"power_breakdown: PASS, {summary}", file=sys.stderr)
    return 0


def breakdown(args):
    folder = os.path.join(args.signoff, "power")
    figures, _ = read_report(os.path.join(args.signoff, "report.json"))
    rows = read_instances(os.path.join(folder, "instances.tsv"))
    pins, unannotated, lib_paths = read_power_log(folder)
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    macro_mw = read_macro_mw(args.limits)
    tool_clock, tool_sequential, tool_period = read_clock_groups(folder)
    instances = read_netlist(args.netlist)
    local = [os.path.join(folder, os.path.basename(path)) if os.path.basename(path).startswith("macro") else path
             for path in lib_paths]
    libraries = Libraries(local)
    macro_paths = {path for path in local if os.path.basename(path).startswith("macro")}
    missing = sorted(set(instances) - set(rows))
    if missing:
        raise CannotRun(f"{len(missing)} instances of the netlist have no power in instances.tsv, such as {missing[:3]}")
    # Cells without Liberty (taps) must be physical only: no signal pin, no power.
    unlisted = {cell for cell, _ in instances.values() if cell not in libraries.index}
    for name in [name for name, (cell, _) in instances.items() if cell in unlisted]:
        cell_name, pins_of = instances.pop(name)
        if pins_of or rows[name][1][3] > 0:
            raise CannotRun(f"{name} ({cell_name}) has no Liberty but has signal pins or power")
    for cell_name in {cell for cell, _ in instances.values()}:
        libraries.cell(cell_name)
    for cell in libraries.cache.values():
        cell.is_macro = cell.path in macro_paths

    # Instances of the netlist and of the table
    extra = [name for name in rows if name not in instances and rows[name][1][3] > 0]
    if extra:
        raise CannotRun(f"{len(extra)} instances with power are not in the netlist, such as {extra[:3]}")
    physical = len(rows) - len(instances)

    # Groups as the command forms them
    passing, leaves, strays, gates = trace_clock(instances, libraries)
    if tool_clock is not None and tool_clock != set(passing):
        only_ours, only_theirs = sorted(set(passing) - tool_clock), sorted(tool_clock - set(passing))
        raise Mismatch(f"the clock network traced in the netlist ({len(passing)} cells) differs from the command's "
                       f"clock group ({len(tool_clock)}): {only_ours[:3]} only here, {only_theirs[:3]} only there")
    group = {}
    for name, (cell_name, _) in instances.items():
        cell = libraries.cell(cell_name)
        group[name] = ("macro" if cell.is_macro else "clock" if name in passing
                       else "sequential" if cell.is_register else "combinational")
    kinds = ("internal", "switching", "leakage", "total")
    sums = collections.defaultdict(lambda: [0.0] * 4)
    for name, (_, values) in rows.items():
        key = group.get(name, "combinational")
        for i in range(4):
            sums[key][i] += values[i]
    adder = collections.Counter()
    macros = [name for name in instances if group[name] == "macro"]
    for name in macros:
        adder[name] = macro_mw.get(instances[name][0], 0.0) / 1e3
    total_adder = sum(adder.values())
    columns = [sum(values[i] for _, values in rows.values()) for i in range(4)]

    # Checks against the command's figures
    agree("internal power", columns[0] * 1e3, figures["internal_power_mw"])
    agree("switching power", columns[1] * 1e3, figures["switching_power_mw"])
    agree("leakage power", columns[2] * 1e3, figures["leakage_power_mw"])
    agree("clock power", sums["clock"][3] * 1e3, figures["clock_power_mw"])
    agree("sequential power", sums["sequential"][3] * 1e3, figures["sequential_power_mw"])
    agree("combinational power", sums["combinational"][3] * 1e3, figures["combinational_power_mw"])
    agree("macro power (Liberty and power.macro_mw)", (sums["macro"][3] + total_adder) * 1e3, figures["macro_power_mw"])
    agree("total power", (columns[3] + total_adder) * 1e3, figures["power_mw"])
    agree("total of the groups", (sums["clock"][3] + sums["sequential"][3] + sums["combinational"][3]
                                  + sums["macro"][3] + total_adder) * 1e3 + figures["pad_power_mw"], figures["power_mw"])
    total = columns[3] + total_adder

    # Flop clock pins
    registers = [name for name in instances if group[name] == "sequential"]
    if tool_sequential is not None and tool_sequential != set(registers) | set(macros):
        raise Mismatch(f"the registers and macros of the netlist ({len(registers) + len(macros)}) differ from the "
                       f"command's register group ({len(tool_sequential)})")
    flop_clock, flop_total, missing_duty = {}, {}, 0
    slew = args.clock_slew_ps * 1e-12
    for name in registers:
        cell = libraries.cell(instances[name][0])
        key = name.replace("/", ".")
        duty = {}
        for pin in cell.pins:
            if f"{key}.{pin}" in activity:
                duty[pin] = activity[f"{key}.{pin}"][1]
            elif pin not in cell.clock_pins:
                duty[pin] = 0.0
                missing_duty += 1
        energy = 0.0
        density = 0.0
        for pin in cell.clock_pins:
            if f"{key}.{pin}" not in activity:
                raise CannotRun(f"no activity for the clock pin {name}/{pin}")
            density = activity[f"{key}.{pin}"][0]
            energy += pin_energy(cell, pin, slew, duty) * density
        flop_clock[name] = energy
        flop_total[name] = rows[name][1]
    idle = [name for name in registers if all(activity.get(f"{name.replace('/', '.')}.{pin}", (1, 0))[0] == 0
                                              for pin in libraries.cell(instances[name][0]).pins
                                              if pin not in libraries.cell(instances[name][0]).clock_pins
                                              and pin not in ("VDD", "VSS"))]
    # On a flop whose only switching pin is CLK the timer's internal power is the CLK pin's alone, which
    # checks the model; the slew at each clock pin is not in the inputs, so single flops may differ a little.
    worst = overall = None
    if idle:
        ratios = [flop_clock[name] / flop_total[name][0] for name in idle if flop_total[name][0] > 0]
        worst = max(abs(ratio - 1) for ratio in ratios)
        overall = sum(flop_clock[name] for name in idle) / sum(flop_total[name][0] for name in idle) - 1
        if abs(overall) > TOLERANCE or worst > 0.05:
            raise Mismatch(f"the CLK pin model is {100 * overall:+.2f}% off the timer's internal power on the {len(idle)} "
                           f"flops whose only switching pin is CLK (at most 0.5%), {100 * worst:.1f}% on the worst (at "
                           f"most 5%); try another --clock-slew-ps")

    # Macro clock pins
    macro_pins = []
    for name in macros:
        cell = libraries.cell(instances[name][0])
        for pin in sorted(cell.clock_pins):
            density = activity.get(f"{name.replace('/', '.')}.{pin}", (None, None))[0]
            if density is None:
                raise CannotRun(f"no activity for the macro clock pin {name}/{pin}")
            groups = cell.pins[pin].all("internal_power")
            whens = [power.attrs["when"] for power in groups if "when" in power.attrs]
            energy = pin_energy(cell, pin, slew, {})
            macro_pins.append((name, pin, energy, density, whens))

    # ------------------------------------------------------------------
    out = []
    say = out.append
    period = 1.0 / activity["clk"][0] * 2 if "clk" in activity else tool_period
    say(f"Run ``{args.run}``: {os.path.join(folder, 'instances.tsv')} ({len(rows):,} instances, "
        f"{len(instances):,} of them with Liberty in the netlist, {physical:,} fill, tap and other physical cells without "
        f"power), "
        f"{os.path.join(args.signoff, 'report.json')}, power.log, clocks.log and macro0.lib to macro3.lib of the same "
        f"folder, {os.path.join(args.signoff, 'activity', 'activity.tcl')} (clock at {period * 1e9:.3f} ns), "
        f"{args.netlist} and the power.macro_mw figures of {args.limits}. "
        f"{pins:,} pins, {len(unannotated)} without simulated activity.")
    say("")

    # Table A
    say("Table A gives the power by component as the sign-off command reports it. Its groups are formed as the "
        "command forms them: clock = cells with an output on the clock network, sequential = registers, macro = "
        "the SRAM macros, combinational = the rest. The command adds the power.macro_mw figure of each macro "
        "(from the limits file, meant for the IR drop analysis) to the macro's Liberty power in its total and its "
        "macro figure, but not in its internal, switching and leakage figures.")
    say("")
    names = [("A1", "Clock network (tree buffers, clock gates)", "clock"),
             ("A2", "Sequential (flops)", "sequential"),
             ("A3", "Combinational", "combinational"),
             ("A4", "Macros, their Liberty power", "macro")]
    table = []
    for ident, label, key in names:
        reported = {"clock": figures["clock_power_mw"], "sequential": figures["sequential_power_mw"],
                    "combinational": figures["combinational_power_mw"]}.get(key)
        table.append([ident, label, mw(sums[key][0]), mw(sums[key][1]), mw(sums[key][2]), mw(sums[key][3]),
                      f"{reported:,.3f}" if reported is not None else "", pct(sums[key][3], total)])
    counts = collections.Counter(instances[name][0] for name in macros)
    adder_text = ", ".join(f"{counts[m]} x {macro_mw[m]:g} mW" for m in sorted(counts, key=lambda m: -counts[m] * macro_mw.get(m, 0))
                           if m in macro_mw)
    table.append(["A5", f"Macros, power.macro_mw ({adder_text})", "", "", "", mw(total_adder), "", pct(total_adder, total)])
    table.append(["A6", "Macros, A4 + A5", mw(sums["macro"][0]), mw(sums["macro"][1]), mw(sums["macro"][2]),
                  mw(sums["macro"][3] + total_adder), f"{figures['macro_power_mw']:,.3f}",
                  pct(sums["macro"][3] + total_adder, total)])
    table.append(["A7", "Pads", "", "", "", "0.000", f"{figures['pad_power_mw']:,.3f}", ""])
    table.append(["A8", "Total, A1 + A2 + A3 + A6", mw(columns[0]), mw(columns[1]), mw(columns[2]), mw(total),
                  f"{figures['power_mw']:,.3f}", "100.0%"])
    table.append(["A9", "Reported internal, switching, leakage", f"{figures['internal_power_mw']:,.3f}",
                  f"{figures['switching_power_mw']:,.3f}", f"{figures['leakage_power_mw']:,.3f}",
                  f"{figures['internal_power_mw'] + figures['switching_power_mw'] + figures['leakage_power_mw']:,.3f}",
                  "", ""])
    say(rst_table(["Line", "Component", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Reported mW",
                   "Share"], table, ["l", "l"] + ["r"] * 6))
    say("")
    say(f"Internal, switching and leakage (A9) add up to {mw(columns[3])} mW, the total less the "
        f"{mw(total_adder)} mW of A5. The groups A1 + A2 + A3 + A6 add up to the reported total "
        f"{figures['power_mw']:.3f} mW; every figure agrees with the report within 0.5%.")
    say("")

    # Table B
    clock_cells = set(passing)
    by_unit = collections.defaultdict(lambda: {"cells": 0, "flops": 0, "values": [0.0] * 4, "adder": 0.0, "clk": 0.0,
                                               "logic": 0.0})
    for name, (cell_name, values) in rows.items():
        if name not in instances:
            continue
        unit = unit_of(name, clock_cells)
        entry = by_unit[unit]
        entry["cells"] += 1
        entry["flops"] += group[name] == "sequential"
        entry["adder"] += adder.get(name, 0.0)
        entry["clk"] += flop_clock.get(name, 0.0)
        entry["logic"] += values[3] if group[name] == "combinational" else 0.0
        for i in range(4):
            entry["values"][i] += values[i]
    order = UNITS + ["u_memories: counter banks macros", "u_memories: session macros", "u_memories: template macros",
                     "u_memories: result macros", "u_memories: collars"] + [f"u_memories: {b}" for b in BIST] + \
        ["u_memories: own logic", "top: clock tree", "top: other"]
    unknown = sorted(set(by_unit) - set(order))
    if unknown:
        raise CannotRun(f"instances of no known unit: {unknown}")
    table = []
    check = 0.0
    labels = {"u_memories: counter banks macros": "u_memories, 16 counter bank macros",
              "u_memories: session macros": "u_memories, 2 session macros",
              "u_memories: template macros": "u_memories, 2 template macros",
              "u_memories: result macros": "u_memories, result macro",
              "u_memories: collars": "u_memories, the 21 collars",
              "u_memories: own logic": "u_memories, own logic",
              "top: clock tree": "no unit: clock tree buffers",
              "top: other": "no unit: repair and port buffers, ECO gates, top-level flops"}
    for number, unit in enumerate(order, 1):
        entry = by_unit.get(unit)
        if not entry:
            continue
        values = entry["values"]
        whole = values[3] + entry["adder"]
        check += whole
        table.append([f"B{number}", labels.get(unit, unit.replace("u_memories: ", "u_memories, ")), f"{entry['cells']:,}",
                      f"{entry['flops']:,}", mw(values[0]), mw(values[1]), mw(values[2]),
                      mw(entry["adder"]) if entry["adder"] else "", mw(whole), pct(whole, total),
                      mw(entry["clk"]) if entry["clk"] else "", mw(entry["logic"]) if entry["logic"] else ""])
    agree("total of the units", check * 1e3, figures["power_mw"])
    table.append([f"B{len(order) + 1}", "Total", f"{sum(e['cells'] for e in by_unit.values()):,}",
                  f"{sum(e['flops'] for e in by_unit.values()):,}", mw(columns[0]), mw(columns[1]), mw(columns[2]),
                  mw(total_adder), mw(check), "100.0%", mw(sum(flop_clock.values())), mw(sums["combinational"][3])])
    say("Table B gives the power by unit, the first level of the hierarchy, with u_memories split into its macro "
        "groups, the collars (the wrappers' muxes and bypass) and the four BIST controllers. Cells without a unit "
        "are the clock tree and the top level's repair, hold and port buffers, ECO gates and registers. The "
        "power.macro_mw column is the command's flat adder of A5. Flop CLK pins is the part of the flops' "
        "internal power that their Liberty charges to the CLK pin (Table D, D5), and Logic the power of the unit's "
        "cells of the combinational group (A3).")
    say("")
    say(rst_table(["Line", "Unit", "Cells", "Flops", "Internal mW", "Switching mW", "Leakage mW", "macro_mw mW",
                   "Total mW", "Share", "Flop CLK pins mW", "Logic mW"], table, ["l", "l"] + ["r"] * 10))
    say("")

    # Table C
    joules_edge = {}
    table = []
    pin_total_run = 0.0
    pin_total_target = 0.0
    number = 0
    for label, pattern in MACRO_GROUPS:
        members = [name for name in macros if re.fullmatch(rf"u_memories/{pattern}/u_macro", name)]
        if not members:
            continue
        number += 1
        cell_name = instances[members[0]][0]
        values = [sum(rows[name][1][i] for name in members) for i in range(4)]
        clock_w = sum(energy * density for name, pin, energy, density, _ in macro_pins if name in members)
        pins_here = [(pin, energy, whens) for name, pin, energy, density, whens in macro_pins if name == members[0]]
        target = sum(energy for _, energy, _ in pins_here) * 2 * args.frequency_ghz * 1e9 * len(members)
        pin_total_run += clock_w
        pin_total_target += target
        for pin, energy, whens in pins_here:
            joules_edge[(cell_name, pin)] = (energy, whens)
        group_adder = sum(adder[name] for name in members)
        whole = values[3] + group_adder
        table.append([f"C{number}", f"{label}, {len(members)} x {cell_name}", ", ".join(p for p, _, _ in pins_here),
                      mw(values[0]), mw(clock_w), pct(clock_w, values[0]), mw(values[1]), mw(values[2]),
                      mw(group_adder), mw(whole), pct(clock_w, whole), mw(target)])
        if clock_w > values[0] * (1 + TOLERANCE):
            raise Mismatch(f"{label}: the clock pins' internal power {clock_w * 1e3:.3f} mW exceeds the macros' "
                           f"internal power {values[0] * 1e3:.3f} mW")
    values = [sum(rows[name][1][i] for name in macros) for i in range(4)]
    table.append([f"C{number + 1}", f"All {len(macros)} macros", f"{len(macro_pins)} pins", mw(values[0]), mw(pin_total_run),
                  pct(pin_total_run, values[0]), mw(values[1]), mw(values[2]), mw(total_adder),
                  mw(values[3] + total_adder), pct(pin_total_run, values[3] + total_adder), mw(pin_total_target)])
    say("Table C gives the power of each macro group and the part of it that the macro Liberty (macro0.lib to "
        "macro3.lib of the power folder) charges to the clock pins. These figures are estimates: they rest on the "
        "platform's typical-only memory views, whose clock pins charge every edge.")
    say("")
    say(rst_table(["Line", "Macro group", "Clock pins", "Internal mW", "At clock pins mW", "Of internal",
                   "Switching mW", "Leakage mW", "macro_mw mW", "Total mW", "Pins of total",
                   f"Pins at {args.frequency_ghz:g} GHz mW"], table, ["l", "l", "l"] + ["r"] * 9))
    say("")
    energies = sorted({(round(energy * 1e12, 6), bool(whens)) for energy, whens in joules_edge.values()})
    density = macro_pins[0][3] if macro_pins else 0
    text = ", ".join(f"{energy:g} pJ" for energy, _ in energies)
    whens = "with a when condition" if any(w for _, w in energies) else "without a when condition"
    say(f"Every macro clock pin has one internal_power group {whens}, with rise and fall energy of {text} per edge, so "
        f"it is charged on every clock edge whether or not the macro is enabled. At {args.frequency_ghz:g} GHz, two "
        f"edges a cycle, that is {2 * energies[0][0] * args.frequency_ghz:.3f} mW per clock pin, and "
        f"{mw(pin_total_target)} mW for all {len(macro_pins)} clock pins (16 counter banks with rclk and wclk, five "
        f"single-port macros with clk). In the workload run the clock pins switch {density / 1e9:.4f}e9 times a second "
        f"({2 / density * 1e9:.3f} ns clock), which gives {mw(pin_total_run)} mW, "
        f"{pct(pin_total_run, values[0])} of the macros' Liberty internal power and {pct(pin_total_run, total)} of "
        f"the block's {total * 1e3:.1f} mW. The rest of the macros' Liberty power is leakage "
        f"({mw(values[2])} mW) and the data pins ({mw(values[0] - pin_total_run + values[1])} mW).")
    say("")

    # Table D
    tree = [name for name in passing if name not in gates]
    below_gates = [name for name in tree if passing[name] is not None]
    main_tree = [name for name in tree if passing[name] is None]
    flop_leaves = [leaf for leaf in leaves if group[leaf[0]] == "sequential"]
    macro_leaves = [leaf for leaf in leaves if group[leaf[0]] == "macro"]
    gated_flops = [leaf for leaf in flop_leaves if leaf[2] is not None]

    def sum_of(names, i):
        return sum(rows[name][1][i] for name in names)

    flop_internal = sum(flop_total[name][0] for name in registers)
    clock_pins_w = sum(flop_clock.values())
    gated_clock_w = sum(flop_clock[name] for name, _, gate in gated_flops)
    table = [
        ["D1", f"Tree buffers from clk to the clock gates and clock pins", f"{len(main_tree):,}",
         mw(sum_of(main_tree, 0)), mw(sum_of(main_tree, 1)), mw(sum_of(main_tree, 2)), mw(sum_of(main_tree, 3))],
        ["D2", f"Tree buffers below the clock gates", f"{len(below_gates):,}",
         mw(sum_of(below_gates, 0)), mw(sum_of(below_gates, 1)), mw(sum_of(below_gates, 2)), mw(sum_of(below_gates, 3))],
        ["D3", f"Clock gates ({', '.join(sorted({instances[g][0] for g in gates}))})", f"{len(gates)}",
         mw(sum_of(gates, 0)), mw(sum_of(gates, 1)), mw(sum_of(gates, 2)), mw(sum_of(gates, 3))],
        ["D4", "Clock group of the command, D1 + D2 + D3 (A1)", f"{len(passing):,}", mw(sums["clock"][0]),
         mw(sums["clock"][1]), mw(sums["clock"][2]), mw(sums["clock"][3])],
        ["D5", f"Flop CLK pins, internal power (computed, of A2), {len(gated_flops):,} of them behind the gates",
         f"{len(flop_leaves):,}", mw(clock_pins_w), "", "", mw(clock_pins_w)],
        ["D6", "Flops, the rest of their internal power (D, SE, SI and output arcs)", "",
         mw(flop_internal - clock_pins_w), "", "", mw(flop_internal - clock_pins_w)],
        ["D7", "Flops, switching and leakage", "", "", mw(sum(v[1] for v in flop_total.values())),
         mw(sum(v[2] for v in flop_total.values())),
         mw(sum(v[1] + v[2] for v in flop_total.values()))],
        ["D8", "Sequential group, D5 + D6 + D7 (A2)", f"{len(registers):,}", mw(sums["sequential"][0]),
         mw(sums["sequential"][1]), mw(sums["sequential"][2]), mw(sums["sequential"][3])],
        ["D9", "Macro clock pins, internal power (of A4, Table C)", f"{len(macro_leaves)}", mw(pin_total_run), "", "",
         mw(pin_total_run)],
        ["D10", "Clock-driven power, D4 + D5 + D9", "", "", "", "",
         mw(sums["clock"][3] + clock_pins_w + pin_total_run)],
    ]
    agree("flop internal power", flop_internal * 1e3, sums["sequential"][0] * 1e3)
    say("Table D gives the clock network. It is traced in the netlist from the port clk through every cell that "
        f"passes the clock ({len(passing)} cells, the same as the command's clock group) to {len(flop_leaves):,} flop "
        f"clock pins and {len(macro_leaves)} macro clock pins"
        + (f"; the clock also reaches {len(strays)} pins that are no clock pins" if strays else "")
        + ". The switching power of the clock nets, flop and macro clock pin capacitance included, is charged to "
        "the cells that drive them (D1 to D3).")
    say("")
    say(rst_table(["Line", "Part", "Cells or pins", "Internal mW", "Switching mW", "Leakage mW", "Total mW"], table,
                  ["l", "l"] + ["r"] * 5))
    say("")
    # Gates and the flops behind them, by the unit that holds the gate
    by_unit = {}
    for gate in gates:
        unit = "/".join(gate.split("/")[:2]) if gate.startswith("u_memories/") else gate.split("/")[0]
        by_unit.setdefault(unit, [0, 0])[0] += 1
    for _, _, gate in gated_flops:
        unit = "/".join(gate.split("/")[:2]) if gate.startswith("u_memories/") else gate.split("/")[0]
        by_unit.setdefault(unit, [0, 0])[1] += 1
    gate_lines = [f"{unit} {count[0]} ({count[1]:,} flops)" for unit, count in sorted(by_unit.items())]
    clock_density = activity.get("clk", (0, 0))[0]
    say(f"The {len(gates)} clock gates lie in these units, with the flops behind them: {'; '.join(gate_lines)}. A macro gate drives a macro clock pin and no flop. The flops behind the gates draw "
        f"{mw(gated_clock_w)} mW at their CLK pins, because their clocks run only in cycles that load them. "
        f"D5 is computed from the SEQ Liberty of each flop's cell (its CLK internal_power groups for VDD and VSS "
        f"with their when conditions on D, SE, SI and QN) at a clock slew of {args.clock_slew_ps:g} ps with the duties "
        f"and CLK densities of activity.tcl, as the timer computes it"
        + (f"; on the {len(idle):,} flops whose only switching pin is CLK, whose internal power is that of the "
           f"CLK pin alone, it comes to {100 * overall:+.2f}% of the timer's figure in sum and within "
           f"{100 * worst:.1f}% on each flop (the slew at each pin is not in the inputs)" if idle else "")
        + ". The rest of the flops' internal power (D6) is charged to the data, scan and output pins. "
        f"The split of the clock nets' switching power between wire and pin capacitance, and of the tree "
        f"buffers' power between the flops and macros they feed, is not in the inputs and is not given.")

    # Register groups of the flops
    if args.flop_groups:
        registers_of = collections.OrderedDict()
        for name in sorted(registers):
            match = re.fullmatch(r"(.*?)((?:\[\d+\])*)\$_([A-Z0-9_]+)_", name)
            if not match:
                continue
            entry = registers_of.setdefault(match[1], [0, 0.0, 0.0, 0.0, 0.0, collections.Counter()])
            entry[0] += 1
            entry[1] += flop_clock[name]
            entry[2] += flop_total[name][0]
            entry[3] += flop_total[name][1]
            entry[4] += flop_total[name][2]
            entry[5][match[3]] += 1
        with open(args.flop_groups, "w") as handle:
            handle.write("register\tflops\tclk_pin_w\tinternal_w\tswitching_w\tleakage_w\tkinds\n")
            for register, entry in registers_of.items():
                kinds_text = ",".join(f"{kind}:{count}" for kind, count in sorted(entry[5].items()))
                handle.write(f"{register}\t{entry[0]}\t{entry[1]:.6e}\t{entry[2]:.6e}\t{entry[3]:.6e}\t{entry[4]:.6e}"
                             f"\t{kinds_text}\n")

    summary = (f"{total * 1e3:.3f} mW = clock {sums['clock'][3] * 1e3:.3f} + sequential {sums['sequential'][3] * 1e3:.3f} "
               f"+ combinational {sums['combinational'][3] * 1e3:.3f} + macro {(sums['macro'][3] + total_adder) * 1e3:.3f}, "
               f"each within 0.5% of the report")
    if missing_duty:
        summary += f"; {missing_duty} flop input pins without activity were taken at duty 0"
    return "\n".join(out), summary


if __name__ == "__main__":
    sys.exit(main())
