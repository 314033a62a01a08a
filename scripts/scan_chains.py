#!/usr/bin/env python3
"""Scan chain tracer for a flat netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\\\S+|\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.MULTILINE)
PARTITION = "rxss_chain"


def clean(name):
    return name[1:] if name.startswith("\\") else name


# Split each pin connection into bits, so that a bus pin of a partition
# connected by concatenation gives one entry per bit (the first item is the top bit).
def pin_bits(body):
    pins = {}
    for pin, net in PIN.findall(body):
        pin = clean(pin)
        if net.startswith("{"):
            items = [clean(item.strip()) for item in net[1:-1].split(",")]
            for index, item in enumerate(items):
                pins[f"{pin}[{len(items) - 1 - index}]"] = item
        else:
            pins[pin] = clean(net)
    return pins


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    loads = {}
    cells = 0
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = pin_bits(body)
        cells += 1
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, clean(name), pin, pins))
    if cells == 0:
        sys.exit(f"scan_chains: no cells found in {path}")

    # Follow assigns, which join a port to its internal net
    aliases = {}
    for left, right in ASSIGN.findall(text):
        aliases[clean(right)] = clean(left)
    return loads, aliases


# Find the next scan cell from a net, through buffers and inverters that a repair step may have added.
# A flop's QN also drives functional logic, so a scan input on the net itself comes first.
def next_hop(loads, partition_chains, net, depth, end, aliases):
    if depth > 0 and (net == end or aliases.get(net) == end):
        return "port", end, 0, 0
    for cell, name, pin, pins in loads.get(net, []):
        if cell.startswith("SDFH") and pin == "SI":
            return "flop", pins.get("QN"), 1, 1
        if cell.startswith("DLL") and pin == "D" and name.startswith("scan_lockup_"):
            return "latch", pins.get("Q"), 0, 0
        match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
        if cell == PARTITION and match:
            length, invert = partition_chains[int(match.group(1))]
            return "partition", pins.get(f"scan_out[{match.group(1)}]"), length, invert
    if depth >= 64:
        return None
    for cell, name, pin, pins in loads.get(net, []):
        if pin != "A" or not re.match(r"(BUF|HB|INV)", cell):
            continue
        hop = next_hop(loads, partition_chains, pins.get("Y"), depth + 1, end, aliases)
        if hop is not None:
            kind, following, flops, inverted = hop
            return kind, following, flops, inverted + cell.startswith("INV")
    return None


def trace(path, first, count, partition_chains, label):
    loads, aliases = read_netlist(path)
    results = {}
    for chain in range(first, first + count):
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = 0
        latches = 0
        partitions = 0
        inversions = 0
        steps = 0
        while net != end and aliases.get(net) != end:
            steps += 1
            if steps > 1_000_000:
                sys.exit(f"scan_chains: {label} chain {chain} loops")
            hop = next_hop(loads, partition_chains, net, 0, end, aliases)
            if hop is None or hop[1] is None:
                sys.exit(f"scan_chains: {label} chain {chain} breaks at net {net} after {flops} flops")
            kind, net, hop_flops, inverted = hop
            flops += hop_flops
            if kind == "port":
                inversions += inverted
                break
            latches += kind == "latch"
            partitions += kind == "partition"
            inversions += inverted
        results[chain] = (flops, inversions % 2)
        through = f", through {partitions} partition chains" if partitions else ""
        print(f"scan_chains: {label} chain {chain}, {flops} flops, {latches} lockup latches{through}, "
              f"{'inverting' if inversions % 2 else 'not inverting'}", file=sys.stderr)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition", help="partition netlist, for a top whose partitions are blocks")
    arguments = parser.parse_args()

    partition_chains = {}
    if arguments.partition:
        partition_chains = trace(arguments.partition, 0, 4, {}, PARTITION)
    results = trace(arguments.netlist, 0, arguments.chains, partition_chains, "design")

    print(" ".join(f"+length{chain}={flops} +invert{chain}={invert}"
                   for chain, (flops, invert) in results.items()))


if __name__ == "__main__":
    main()
