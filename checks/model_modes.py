#!/usr/bin/env python3
# ============================================================================
# model_modes.py -- Port timing of a test mode model against func
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
TOLERANCE = 0.005


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


def parse(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
    tokens = TOKEN.findall(text.replace("\\\n", " "))
    root = Group("file", path)
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            raise ValueError(f"{path}: unexpected '{token}' near token {position}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(calls):
    return [float(value) for call in calls for item in call for value in item.split(",") if value.strip()]


# ----------------------------------------------------------------------------
# Port arcs
# ----------------------------------------------------------------------------

def arcs(path):
    """Map each port to its timing arcs, each arc to its tables on absolute indexes."""
    root = parse(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.name] = [numbers(group.attributes.get(f"index_{axis}", [])) for axis in (1, 2)]
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind in ("bus", "bundle"):
            pins.extend(member for member in group.groups if member.kind == "pin")

    ports = {}
    for pin in pins:
        found = {}
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = tuple(timing.attributes.get(name, "") for name in
                        ("related_pin", "timing_type", "timing_sense", "sdf_cond"))
            tables = {}
            for table in timing.groups:
                if table.name not in templates and table.name != "scalar":
                    raise ValueError(f"{path}: pin {pin.name} uses unknown template {table.name}")
                axes = templates.get(table.name, [[], []])
                tables[table.kind] = (axes, numbers(table.attributes.get("values", [])))
            found[key] = tables
        ports[pin.name] = found
    if not ports:
        raise ValueError(f"{path}: no pins")
    return ports


def same_table(first, second):
    (first_axes, first_values), (second_axes, second_values) = first, second
    if first_axes != second_axes or len(first_values) != len(second_values):
        return False
    return all(abs(a - b) <= TOLERANCE * max(abs(a), abs(b), 1.0) for a, b in zip(first_values, second_values))


def compare(reference, model):
    differ = []
    for port in sorted(set(reference) | set(model)):
        ours, theirs = reference.get(port, {}), model.get(port, {})
        if set(ours) != set(theirs):
            differ.append((port, "arcs"))
        elif any(set(ours[key]) != set(theirs[key]) or
                 not all(same_table(ours[key][kind], theirs[key][kind]) for kind in ours[key]) for key in ours):
            differ.append((port, "values"))
    return differ


def checked(arcs_of_port):
    """Timing types of the setup and hold checks on a port."""
    return {key[1] for key in arcs_of_port if key[1].startswith(("setup_", "hold_"))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("func", help="model of the functional mode")
    parser.add_argument("models", nargs="+", help="MODE=FILE, a model of a test mode at the same corner")
    parser.add_argument("--timed", action="append", default=[], metavar="MODE:PORT",
                        help="a port that must carry a setup and a hold check in the model of MODE")
    options = parser.parse_args()

    try:
        reference = arcs(options.func)
    except (OSError, ValueError) as error:
        print(f"model_modes: cannot read {options.func}: {error}")
        return 2

    failures = 0
    for item in options.models:
        mode, _, path = item.partition("=")
        try:
            model = arcs(path)
        except (OSError, ValueError) as error:
            print(f"model_modes: cannot read {path}: {error}")
            return 2
        differ = compare(reference, model)
        by_arcs = [port for port, kind in differ if kind == "arcs"]
        by_values = [port for port, kind in differ if kind == "values"]
        print(f"model_modes: {mode}: {len(differ)} of {len(model)} ports differ from func, "
              f"{len(by_arcs)} in their arcs, {len(by_values)} in their values only")
        for port in (by_arcs + by_values)[:6]:
            print(f"model_modes:   {port}")
        if not differ:
            print(f"model_modes: FAIL, {mode} times its ports as func does and needs no model of its own")
            failures += 1
        for item in options.timed:
            timed_mode, _, port = item.partition(":")
            if timed_mode != mode:
                continue
            kinds = checked(model.get(port, {}))
            setup = any(kind.startswith("setup_") for kind in kinds)
            hold = any(kind.startswith("hold_") for kind in kinds)
            if setup and hold:
                print(f"model_modes: {mode}: {port} carries {', '.join(sorted(kinds))}")
            else:
                print(f"model_modes: FAIL, {mode}: {port} has no {'setup' if not setup else 'hold'} check"
                      f"{' and no hold check' if not setup and not hold else ''}")
                failures += 1
    named = {item.partition(":")[0] for item in options.timed}
    missing = named - {item.partition("=")[0] for item in options.models}
    if missing:
        print(f"model_modes: FAIL, no model given for {', '.join(sorted(missing))}")
        failures += 1
    if failures:
        return 1
    print("model_modes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
