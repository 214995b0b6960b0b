#!/usr/bin/env python3
# ============================================================================
# power_activity.py -- macro accesses and register loads of the workload run
# ============================================================================
"""Macro accesses and register loads of the workload run.

The monitor is bound into the testbench and counts, at each rising edge, each
macro port's enable after the collar mux and each register of the final
netlist that takes a new value. A register's flops are named after the RTL
register (NAME[i]..[j]$_KIND_), so it is read back as the RTL names it.
"""

import argparse
import collections
import os
import re
import sys

FLOP = re.compile(r"^\s*(\w+)\s+\\?(\S+?\$_([A-Z0-9_]+)_)\s+\(")
MACRO = re.compile(r"^\s*(fake\w+)\s+\\?(\S+/u_macro)\s+\(")
PORTS = {"fakeregfile_128x64": [("read", "macro_rd_en", None), ("write", "macro_wr_en", None)]}
SINGLE_PORT = [("read", "macro_ce", "!macro_we"), ("write", "macro_ce", "macro_we")]
TB = "readfield_oam_tb"
DUT = f"{TB}.dut"


class CannotRun(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def netlist_registers(path):
    """{register path: [(indices, kind)]} and [(macro cell, wrapper path)] of the final netlist."""
    registers, macros = collections.OrderedDict(), []
    for line in read(path).split("\n"):
        if match := FLOP.match(line):
            name = re.fullmatch(r"(.*?)((?:\[\d+\])*)\$_([A-Z0-9_]+)_", match[2])
            if not name:
                raise CannotRun(f"{path}: cannot read the flop name {match[2]}")
            indices = tuple(int(i) for i in re.findall(r"\[(\d+)\]", name[2]))
            registers.setdefault(name[1], []).append((indices, name[3]))
        elif match := MACRO.match(line):
            macros.append((match[1], match[2][:-len("/u_macro")]))
    if not registers:
        raise CannotRun(f"{path}: no flop named after an RTL register")
    if not macros:
        raise CannotRun(f"{path}: no macro")
    return registers, macros


def sv_path(name):
    """Hierarchical path in the simulation of a netlist path such as u_a/g_x[0].u_b/reg."""
    return DUT + "." + name.replace("/", ".")


def unit_of(name):
    parts = name.split("/")
    if len(parts) == 1:
        return "(top)"
    if parts[0] == "u_memories" and len(parts) > 2:
        return f"u_memories/{parts[1]}"
    return parts[0]


# ----------------------------------------------------------------------------
# Monitor
# ----------------------------------------------------------------------------

def monitor(args):
    registers, macros = netlist_registers(args.netlist)
    ports = []
    rank = {"u_counter_bank_": 0, "u_session_": 1, "u_template_": 2, "u_result": 3}

    def order(macro):
        leaf = macro[1].split("/")[-1]
        stem = leaf.rstrip("0123456789")
        return rank.get(stem, 4), stem, int(leaf[len(stem):] or 0)

    for cell, wrapper in sorted(macros, key=order):
        for label, enable, qualifier in PORTS.get(cell, SINGLE_PORT):
            expression = f"{sv_path(wrapper)}.{enable}"
            if qualifier:
                negate = qualifier.startswith("!")
                expression += f" && {'!' if negate else ''}{sv_path(wrapper)}.{qualifier.lstrip('!')}"
            ports.append((f"{wrapper}:{label}", cell, expression))
    groups = [(name, bits) for name, bits in registers.items() if len(bits) >= args.min_bits]
    depth = {name: {len(indices) for indices, _ in bits} for name, bits in groups}
    odd = [name for name, depths in depth.items() if len(depths) != 1 or depths.pop() not in (1, 2)]
    if odd:
        raise CannotRun(f"registers with no index or more than two: {odd[:3]}")

    lines = [
        "// power_monitor.sv -- written by checks/power_activity.py monitor; do not edit",
        f"// from {args.netlist}: {len(ports)} macro ports, {len(groups)} registers of {args.min_bits} flops or more",
        "",
        "module rfo_power_monitor;",
        "",
        "  longint unsigned cycles = 0;",
        "  longint unsigned window = 0;",
        f"  longint unsigned port_all [{len(ports)}];",
        f"  longint unsigned port_window [{len(ports)}];",
        f"  logic            port_now [{len(ports)}];",
        "",
    ]
    for number, (name, _, expression) in enumerate(ports):
        lines.append(f"  assign port_now[{number}] = {expression};  // {name}")
    lines.append("")
    parts = []  # (register number, element or None, width, mask, reference)
    for number, (name, bits) in enumerate(groups):
        if len(bits[0][0]) == 1:
            width = max(indices[0] for indices, _ in bits) + 1
            mask = sum(1 << indices[0] for indices, _ in bits)
            parts.append((number, None, width, mask, sv_path(name)))
        else:
            elements = collections.defaultdict(list)
            for indices, _ in bits:
                elements[indices[0]].append(indices[1])
            for element, members in sorted(elements.items()):
                width = max(members) + 1
                mask = sum(1 << member for member in members)
                parts.append((number, element, width, mask, f"{sv_path(name)}[{element}]"))
    lines += [
        f"  longint unsigned load_all [{len(groups)}];",
        f"  longint unsigned load_window [{len(groups)}];",
        f"  longint unsigned flip_all [{len(groups)}];",
        f"  longint unsigned flip_window [{len(groups)}];",
        f"  longint unsigned unknown_all [{len(groups)}];",
        f"  bit              part_unknown [{len(parts)}];",
        f"  longint unsigned part_all [{len(parts)}];",
        f"  longint unsigned part_window [{len(parts)}];",
        f"  bit              part_changed [{len(parts)}];",
        f"  int unsigned     part_flips [{len(parts)}];",
        "",
    ]
    for index, (number, element, width, mask, reference) in enumerate(parts):
        lines.append(f"  wire  [{width - 1}:0] p{index}_now = {reference};  // {groups[number][0]}"
                     + (f" element {element}" if element is not None else ""))
        lines.append(f"  logic [{width - 1}:0] p{index}_was;")
        lines.append(f"  localparam logic [{width - 1}:0] P{index}_MASK = {width}'h{mask:x};")
    lines += [
        "",
        f"  initial begin",
        f"    foreach (port_all[i]) begin port_all[i] = 0; port_window[i] = 0; end",
        f"    foreach (load_all[i]) begin",
        f"      load_all[i] = 0; load_window[i] = 0; flip_all[i] = 0; flip_window[i] = 0; unknown_all[i] = 0;",
        f"    end",
        f"    foreach (part_all[i]) begin part_all[i] = 0; part_window[i] = 0; end",
        "  end",
        "",
        "  // Sampled at the rising edge, before the design's registers take their new values: a register",
        "  // whose sample differs from the last edge's took a new value at the last edge.",
        f"  always @(posedge {TB}.clk) begin",
        "    automatic bit in_window = " + f"{TB}.measure_on;",
        "    automatic bit changed;",
        "    automatic int unsigned flips;",
        "    cycles++;",
        "    if (in_window) window++;",
        "    foreach (port_now[i])",
        "      if (port_now[i] === 1'b1) begin",
        "        port_all[i]++;",
        "        if (in_window) port_window[i]++;",
        "      end",
    ]
    for index, (number, element, width, mask, reference) in enumerate(parts):
        lines.append(f"    part_changed[{index}] = cycles > 1 && (p{index}_now & P{index}_MASK) !== (p{index}_was & P{index}_MASK);")
        lines.append(f"    part_flips[{index}] = cycles > 1 ? $countones((p{index}_now ^ p{index}_was) & P{index}_MASK) : 0;")
        lines.append(f"    part_unknown[{index}] = $isunknown(p{index}_now & P{index}_MASK);")
        lines.append(f"    p{index}_was = p{index}_now;")
    lines += [
        "    foreach (part_changed[i])",
        "      if (part_changed[i]) begin",
        "        part_all[i]++;",
        "        if (in_window) part_window[i]++;",
        "      end",
    ]
    by_register = collections.defaultdict(list)
    for index, (number, *_rest) in enumerate(parts):
        by_register[number].append(index)
    for number, indices in by_register.items():
        changed = " || ".join(f"part_changed[{i}]" for i in indices)
        unknown = " || ".join(f"part_unknown[{i}]" for i in indices)
        flips = " + ".join(f"part_flips[{i}]" for i in indices)
        lines += [
            f"    changed = {changed};",
            f"    flips = {flips};",
            f"    if (changed) begin load_all[{number}]++; if (in_window) load_window[{number}]++; end",
            f"    flip_all[{number}] += flips;",
            f"    if ({unknown}) unknown_all[{number}]++;",
            f"    if (in_window) flip_window[{number}] += flips;",
        ]
    lines += ["  end", "", "  final begin",
              '    $display("POWER_ACTIVITY cycles %0d %0d", cycles, window);']
    for number, (name, cell, _) in enumerate(ports):
        lines.append(f'    $display("POWER_ACTIVITY port {name} {cell} %0d %0d", port_all[{number}], port_window[{number}]);')
    for number, (name, bits) in enumerate(groups):
        kinds = ",".join(f"{kind}:{count}" for kind, count in sorted(collections.Counter(k for _, k in bits).items()))
        lines.append(f'    $display("POWER_ACTIVITY register {name} {len(bits)} {kinds} %0d %0d %0d %0d %0d", '
                     f"load_all[{number}], load_window[{number}], flip_all[{number}], flip_window[{number}], "
                     f"unknown_all[{number}]);")
    for index, (number, element, width, mask, _) in enumerate(parts):
        if element is not None:
            lines.append(f'    $display("POWER_ACTIVITY element {groups[number][0]} {element} {bin(mask).count("1")} '
                         f'%0d %0d", part_all[{index}], part_window[{index}]);')
    lines += ["  end", "", "endmodule", "", f"bind {TB} rfo_power_monitor u_rfo_power_monitor ();", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"power_activity: monitor of {len(ports)} macro ports and {len(groups)} registers "
          f"({sum(len(b) for _, b in groups):,} flops) in {args.out}")
    return 0


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows, align):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if side == "l" else cell.rjust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def share(count, cycles):
    value = 100.0 * count / cycles if cycles else 0.0
    return f"{value:.2f}%" if value < 10 else f"{value:.1f}%"


def read_log(path):
    cycles = window = None
    ports, registers, elements = [], collections.OrderedDict(), collections.defaultdict(list)
    text = read(path)
    for number, line in enumerate(text.split("\n"), 1):
        if not line.startswith("POWER_ACTIVITY "):
            continue
        words = line.split()
        try:
            if words[1] == "cycles" and len(words) == 4:
                cycles, window = int(words[2]), int(words[3])
            elif words[1] == "port" and len(words) == 6:
                ports.append((words[2], words[3], int(words[4]), int(words[5])))
            elif words[1] == "register" and len(words) == 10:
                registers[words[2]] = (int(words[3]), dict(kind.split(":") for kind in words[4].split(",")),
                                       *map(int, words[5:10]))
            elif words[1] == "element" and len(words) == 7:
                elements[words[2]].append((int(words[3]), int(words[4]), int(words[5]), int(words[6])))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun(f"{path} line {number}: cannot read {line[:100]!r}")
    if cycles is None or not ports or not registers:
        raise CannotRun(f"{path}: no counts of the monitor (did the run reach its end?)")
    bench = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    summary = re.search(r"^workload: (\d+) cycles.*$", text, re.M)
    return cycles, window, ports, registers, elements, bench, summary


def read_activity(path):
    activity = {}
    for line in read(path).split("\n"):
        if match := re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line):
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    if not activity:
        raise CannotRun(f"{path}: no activity")
    return activity


def tables(args):
    cycles, window, ports, registers, elements, bench, summary = read_log(args.log)
    if bench != ["PASS"]:
        raise CannotRun(f"{args.log}: the bench did not pass ({bench or 'no verdict'})")
    flop_power = {}
    if args.flop_groups:
        for number, line in enumerate(read(args.flop_groups).split("\n")[1:], 2):
            if not line:
                continue
            fields = line.split("\t")
            try:
                flop_power[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]))
            except (ValueError, IndexError):
                raise CannotRun(f"{args.flop_groups} line {number}: cannot read {line[:80]!r}")
    activity = read_activity(args.activity) if args.activity else None
    period = 2.0 / activity["clk"][0] if activity and "clk" in activity else None
    out = []
    say = out.append
    problems = []

    # Macro ports
    rows = []
    by_macro = collections.OrderedDict()
    for name, cell, count, in_window in ports:
        wrapper, label = name.rsplit(":", 1)
        by_macro.setdefault(wrapper, (cell, {}))[1][label] = (count, in_window)
    number = 0
    for wrapper, (cell, labels) in by_macro.items():
        if cell == "fakeregfile_128x64":
            pins = {"read": "ren_in", "write": "wen_in"}
        else:
            pins = {"read": None, "write": "we_in"}
        for label, (count, in_window) in labels.items():
            number += 1
            gate = ""
            if activity is not None:
                key = f"{wrapper.replace('/', '.')}.u_macro."
                if cell == "fakeregfile_128x64":
                    duty = activity.get(key + pins[label], (None, None))[1]
                    gate = "" if duty is None else f"{100 * duty:.2f}%"
                    if duty is not None and abs(100 * duty - 100.0 * count / cycles) > 0.5:
                        problems.append(f"{wrapper} {label}: {100.0 * count / cycles:.2f}% of cycles here, duty "
                                        f"{100 * duty:.2f}% in the gate-level run")
                else:
                    ce = activity.get(key + "ce_in", (None, None))[1]
                    gate = "" if ce is None else (f"ce {100 * ce:.2f}%" if label == "read" else "")
                    both = 100.0 * (labels["read"][0] + labels["write"][0]) / cycles
                    if ce is not None and label == "read" and abs(100 * ce - both) > 0.5:
                        problems.append(f"{wrapper}: enabled in {both:.2f}% of cycles here, ce duty {100 * ce:.2f}% "
                                        f"in the gate-level run")
            rows.append([f"M{number}", wrapper.replace("u_memories/", ""), cell, label, f"{count:,}",
                         share(count, cycles), share(in_window, window), gate])
    enabled = sum(count for _, _, count, _ in ports)
    say(f"Table E gives the share of clock cycles in which each macro port is enabled, after the collar mux: the "
        f"read and write enables of each counter bank and the chip enable of each single-port macro, split by its "
        f"write enable. The run has {cycles:,} rising clock edges; the measured window of the bench "
        f"(measure_on) {window:,}."
        + (" The last column is the enable's duty in the gate-level run of the sign-off command's activity file "
           "(for a single-port macro the chip enable's, on its read line)." if activity else ""))
    say("")
    header = ["Line", "Macro", "Cell", "Port", "Cycles enabled", "Share of run", "Share of window"]
    align = ["l", "l", "l", "l", "r", "r", "r"]
    if activity:
        header.append("Gate-level duty")
        align.append("r")
    else:
        rows = [row[:-1] for row in rows]
    say(rst_table(header, rows, align))
    say("")
    pins_total = sum(2 if cell == "fakeregfile_128x64" else 1 for cell, _ in by_macro.values())
    # each counter bank clock pin serves one port, each single-port macro's clock pin both
    clocked = sum(labels["read"][0] + labels["write"][0] for _, labels in by_macro.values())
    say(f"Of the {pins_total} macro clock pins' {pins_total * cycles:,} clock cycles, {clocked:,} "
        f"({share(clocked, pins_total * cycles)}) come with an access on the pin's port; a clock gated by each "
        f"port's enable would keep that share of the macros' clock-pin power (Table C).")
    say("")

    # Registers
    gate_flips = {}
    if activity is not None and period:
        # flop changes a cycle in the gate-level run: the transitions of each flop's QN pin
        lookup = {name.replace("/", "."): name for name in registers}
        for key, (density, _) in activity.items():
            match = re.fullmatch(r"(.*?)((?:\[\d+\])*)\$_[A-Z0-9_]+_\.QN", key)
            if match and match[1] in lookup:
                name = lookup[match[1]]
                gate_flips[name] = gate_flips.get(name, 0.0) + density * period
    entries = sorted(((load / cycles, -bits, name) for name, (bits, _, load, *_rest) in registers.items()))
    rows = []
    checked, unknown_names, disagree_names = 0, [], []
    for number, (_, _, name) in enumerate(entries, 1):
        bits, kinds, load, load_window, flips, flips_window, unknown = registers[name]
        enable = int(kinds.get("DFFE_PP", 0))
        element_text = ""
        if name in elements:
            shares = [count / cycles for _, _, count, _ in elements[name]]
            element_text = f"{len(shares)} x {elements[name][0][1]}, {share(sum(shares) / len(shares) * cycles, cycles)}"
        power = flop_power.get(name)
        row = [f"R{number}", name, unit_of(name), f"{bits}", f"{enable}" if enable else "", share(load, cycles),
               share(load_window, window), f"{flips / cycles:.2f}", element_text]
        if flop_power:
            row += [f"{power[1] * 1e3:.3f}" if power else "", f"{power[1] * 1e3 * (1 - load / cycles):.3f}" if power else ""]
        rows.append(row)
        if name in gate_flips:
            # Registers that hold unknown bits here (random values in the gate-level run) get a wider margin.
            rtl, gate = flips / cycles, gate_flips[name]
            margin = 0.25 if unknown > 0.01 * cycles else 0.05
            difference = abs(rtl - gate) / max(rtl, gate) if abs(rtl - gate) > 0.01 else 0.0
            if unknown > 0.01 * cycles:
                unknown_names.append((difference, name, number, unknown))
            else:
                checked += 1
            if difference > margin:
                disagree_names.append(name)
                problems.append(f"{name}: {rtl:.3f} flop changes a cycle here, {gate:.3f} in the gate-level run")
    say(f"Table F gives, for each RTL register of 8 flops or more in the final netlist ({len(entries)} registers, "
        f"{sum(registers[e[2]][0] for e in entries):,} of the netlist's flops), the share of clock cycles in which it "
        "takes a new value, any of its flops changing, sorted from the most seldom and, at equal shares, the widest "
        "first. A load of an equal value is not seen, so the share is a lower bound of the share of cycles in which "
        "the register is enabled. Bits are its flops; Enable flops those that synthesis built with a load enable "
        "($_DFFE_ in the flop name), whose clock a gate could take over from the enable mux. For a register array, "
        "Elements gives the entries with their flops and the mean share of cycles in which an entry changes. Flop "
        "changes a cycle is the mean number of the register's flops that change at an edge over the run."
        + (" CLK pins is the internal power that the flops' Liberty charges to their CLK pins in the sign-off run "
           "(Table D, D5), and Idle the part of it in cycles without a new value, the most that a clock gate opened "
           "only on loads could save at the pins." if flop_power else ""))
    say("")
    header = ["Line", "Register", "Unit", "Bits", "Enable flops", "Share of run", "Share of window",
              "Flop changes a cycle", "Elements"]
    align = ["l", "l", "l", "r", "r", "r", "r", "r", "r"]
    if flop_power:
        header += ["CLK pins mW", "Idle mW"]
        align += ["r", "r"]
    say(rst_table(header, rows, align))
    say("")
    if activity is not None:
        worst = max(unknown_names, default=None)
        say(f"Check against the gate-level run of the same test in the sign-off command's activity file: the flops "
            f"that change a cycle agree within 5% (or 0.01 a cycle) for the {checked} registers that hold unknown "
            f"bits in at most 1% of the cycles here, and within 25% for the {len(unknown_names)} registers that hold unknown bits in more "
            f"than 1% of the cycles of this four-state run, where the two-state gate-level run starts with random "
            f"values"
            + (f" (the largest difference {100 * worst[0]:.0f}%, {worst[1]}, R{worst[2]}, unknown in "
               f"{share(worst[3], cycles)} of the cycles)" if worst else "")
            + (f"; they do not for {', '.join(disagree_names)}" if disagree_names else "") + ".")
        say("")
    text = "\n".join(out)
    print(text)
    status = 0
    if problems:
        for problem in problems[:20]:
            print(f"power_activity: DISAGREE, {problem}", file=sys.stderr)
        status = 1
    verdict = "FAIL" if problems else "PASS"
    print(f"power_activity: {verdict}, {len(ports)} macro ports and {len(registers)} registers over {cycles:,} cycles"
          + (f", {len(problems)} disagree with the gate-level run" if problems else ""), file=sys.stderr)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("monitor")
    make.add_argument("--netlist", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--min-bits", type=int, default=8)
    show = commands.add_parser("tables")
    show.add_argument("--log", required=True)
    show.add_argument("--activity")
    show.add_argument("--flop-groups")
    args = parser.parse_args()
    try:
        return monitor(args) if args.command == "monitor" else tables(args)
    except CannotRun as error:
        print(f"power_activity: CANNOT RUN, {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
