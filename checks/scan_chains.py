#!/usr/bin/env python3
# ============================================================================
# scan_chains.py -- Scan chains traced through a flat netlist
# ============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"BUFx\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INVx\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
SCAN_WIDTH = re.compile(r"input\s*\[(\d+):0\]\s*scan_in\s*;")


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    width = SCAN_WIDTH.search(text)
    if not width:
        raise ValueError("no scan_in port")
    flops = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        if SCAN_FLOP.match(master):
            pins = dict(PIN.findall(body))
            flops[name] = pins
            driver[pins["QN"]] = ("flop", name)
        elif BUFFER.match(master) or INVERTER.match(master):
            pins = dict(PIN.findall(body))
            if "Y" in pins and "A" in pins:
                driver[pins["Y"]] = ("inverter" if INVERTER.match(master) else "buffer", pins["A"])
    return int(width.group(1)) + 1, flops, driver


def source_of(net, driver):
    """Follow buffers and inverters back from a net to a flop or a port bit."""
    inversions = 0
    for _ in range(64):
        if net not in driver:
            return ("net", net), inversions
        kind, source = driver[net]
        if kind == "flop":
            return ("flop", source), inversions
        if kind == "inverter":
            inversions += 1
        net = source
    return ("net", net), inversions


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def trace(chains, flops, driver):
    successor = {}
    faults = []
    for name, pins in flops.items():
        source, inversions = source_of(pins.get("SI", ""), driver)
        if source[0] == "flop":
            key = source
        elif re.fullmatch(r"scan_in\[\d+\]", source[1]):
            key = ("port", source[1])
        else:
            faults.append(f"{name}: scan input from {source[1]}")
            continue
        if key in successor:
            faults.append(f"{key[1]} feeds two scan inputs ({successor[key][0]}, {name})")
        successor[key] = (name, inversions)

    lengths = []
    parities = []
    members = []
    seen = set()
    for chain in range(chains):
        last, inversions = source_of(f"scan_out[{chain}]", driver)
        if last[0] != "flop":
            faults.append(f"chain {chain}: scan_out[{chain}] driven from {last[1]}")
        key = ("port", f"scan_in[{chain}]")
        order = []
        while key in successor and key != last:
            name, step = successor[key]
            if name in seen:
                faults.append(f"chain {chain}: {name} reached twice")
                break
            seen.add(name)
            order.append(name)
            inversions += step + 1
            key = ("flop", name)
        if key != last:
            faults.append(f"chain {chain}: ends at {key[1]} after {len(order)} flops, not at scan_out[{chain}]")
        lengths.append(len(order))
        parities.append(inversions % 2)
        members.append(order)

    missing = len(flops) - len(seen)
    if missing:
        faults.append(f"{missing} scan flops on no chain")
    return lengths, parities, members, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lengths", required=True, help="expected lengths, one a line")
    parser.add_argument("--members", help="chain, position, flop and scan input net, one flop a line")
    parser.add_argument("--expected", help="chain lengths that an ECO left, one a line, in place of equal strips")
    options = parser.parse_args()

    try:
        chains, flops, driver = read_netlist(options.netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan_chains: cannot read {options.netlist}: {error}")
        return 2
    if not flops:
        print(f"scan_chains: no scan flops in {options.netlist}")
        return 2

    # Stitching cuts the flops, sorted by x, into strips of equal count, so the
    # chain lengths follow from the flop count alone.
    total = len(flops)
    expected = [(chain + 1) * total // chains - chain * total // chains for chain in range(chains)]
    if options.expected:
        try:
            expected = [int(line) for line in open(options.expected).read().split()]
        except (OSError, ValueError) as error:
            print(f"scan_chains: cannot read {options.expected}: {error}")
            return 2
        if len(expected) != chains or sum(expected) != total:
            print(f"scan_chains: {options.expected} gives {len(expected)} chains of {sum(expected)} flops, "
                  f"the netlist {chains} of {total}")
            return 2
    with open(options.lengths, "w") as handle:
        handle.write("".join(f"{length}\n" for length in expected))

    lengths, parities, members, faults = trace(chains, flops, driver)
    if options.members:
        with open(options.members, "w") as handle:
            for chain, order in enumerate(members):
                for position, name in enumerate(order):
                    handle.write(f"{chain} {position} {name} {flops[name]['SI']}\n")

    print(f"scan_chains: {total} scan flops in {chains} chains")
    print(f"{'chain':>5} {'expected':>9} {'traced':>7} {'inverted':>9}")
    for chain in range(chains):
        print(f"{chain:>5} {expected[chain]:>9} {lengths[chain]:>7} {'yes' if parities[chain] else 'no':>9}")
    for chain in range(chains):
        if lengths[chain] != expected[chain]:
            faults.append(f"chain {chain}: traced {lengths[chain]} flops, expected {expected[chain]}")
        elif parities[chain] != expected[chain] % 2:
            faults.append(f"chain {chain}: inversion does not follow its flop count")
    for fault in faults[:20]:
        print(f"scan_chains: {fault}")
    if faults:
        print(f"scan_chains: FAIL, {len(faults)} faults")
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
