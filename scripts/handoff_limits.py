#!/usr/bin/env python3
"""Pin limits of the hand-off Liberty views."""

import argparse
import re
import sys

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
DIRECTION = re.compile(r"^(\s*)direction\s*:\s*(\w+)\s*;")
LIMIT = re.compile(r"^\s*(max_transition|max_capacitance)\s*:\s*([-+0-9.eE]+)\s*;")
LIMIT_OF = {"input": "max_transition", "output": "max_capacitance"}


def fail(message):
    print(f"handoff_limits: FAIL, {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Find the file's units and give each limit in them
def limits_in_units(path, lines, transition_ps, capacitance_ff):
    text = "\n".join(lines)
    time = re.search(r'time_unit\s*:\s*"?(\w+)"?\s*;', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    if not time or time.group(1) not in TIME_UNITS:
        fail(f"{path} has no time_unit that is understood")
    if not capacitance or capacitance.group(2).lower() not in CAPACITANCE_UNITS:
        fail(f"{path} has no capacitive_load_unit that is understood")
    capacitance_unit = float(capacitance.group(1)) * CAPACITANCE_UNITS[capacitance.group(2).lower()]
    return {
        "max_transition": transition_ps / TIME_UNITS[time.group(1)],
        "max_capacitance": capacitance_ff / capacitance_unit,
    }


# Walk the groups and yield (line index, group stack) for every line
def walk(path, lines):
    stack = []
    for index, line in enumerate(lines):
        match = GROUP.match(line)
        if match:
            stack.append((match.group(1), match.group(2)))
        yield index, stack
        unquoted = re.sub(r'"[^"]*"', "", line)
        opened = unquoted.count("{") - unquoted.count("}")
        if opened > 0 and not match:
            fail(f"{path} line {index + 1} opens a group that is not understood")
        for _ in range((1 if match else 0) - opened):
            if not stack:
                fail(f"{path} line {index + 1} closes a group that was never opened")
            stack.pop()
    if stack:
        fail(f"{path} ends inside group {stack[-1][0]}({stack[-1][1]})")


def number(value):
    return f"{value:.6g}"


def add(path, limits):
    lines = read_lines(path)
    units = limits_in_units(path, lines, *limits)
    written = []
    added = {"max_transition": 0, "max_capacitance": 0}
    for index, stack in walk(path, lines):
        line = lines[index]
        in_pin = bool(stack) and stack[-1][0] == "pin"
        if in_pin and LIMIT.match(line):
            continue
        written.append(line)
        direction = DIRECTION.match(line)
        if in_pin and direction and direction.group(2) in LIMIT_OF:
            attribute = LIMIT_OF[direction.group(2)]
            written.append(f"{direction.group(1)}{attribute} : {number(units[attribute])};")
            added[attribute] += 1
    if added["max_transition"] == 0 or added["max_capacitance"] == 0:
        fail(f"{path} has {added['max_transition']} input and {added['max_capacitance']} output pins")
    with open(path, "w") as handle:
        handle.write("\n".join(written) + "\n")
    print(f"handoff_limits: {path}, max_transition {number(units['max_transition'])} on {added['max_transition']} inputs,"
          f" max_capacitance {number(units['max_capacitance'])} on {added['max_capacitance']} outputs")


def check(path, limits):
    lines = read_lines(path)
    units = limits_in_units(path, lines, *limits)
    pins = {}
    for index, stack in walk(path, lines):
        if not stack or stack[-1][0] != "pin":
            continue
        key = tuple(stack)
        pin = pins.setdefault(key, {})
        direction = DIRECTION.match(lines[index])
        limit = LIMIT.match(lines[index])
        if direction:
            pin["direction"] = direction.group(2)
        if limit:
            pin[limit.group(1)] = float(limit.group(2))
    misses = []
    counts = {"input": 0, "output": 0}
    for key, pin in pins.items():
        if len(key) < 2 or "direction" not in pin:
            continue
        name = key[-1][1]
        direction = pin["direction"]
        if direction not in LIMIT_OF:
            misses.append(f"{name} is {direction}")
            continue
        attribute = LIMIT_OF[direction]
        counts[direction] += 1
        if attribute not in pin:
            misses.append(f"{direction} {name} has no {attribute}")
        elif abs(pin[attribute] - units[attribute]) > 1e-6 * units[attribute]:
            misses.append(f"{direction} {name} has {attribute} {number(pin[attribute])}, not {number(units[attribute])}")
    if counts["input"] == 0 or counts["output"] == 0:
        misses.append(f"{counts['input']} input and {counts['output']} output pins found")
    if misses:
        for miss in misses[:10]:
            print(f"handoff_limits: {path}: {miss}")
        fail(f"{path}, {len(misses)} pins without their limit")
    print(f"handoff_limits: {path}, {counts['input']} inputs with max_transition {number(units['max_transition'])},"
          f" {counts['output']} outputs with max_capacitance {number(units['max_capacitance'])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["add", "check"])
    parser.add_argument("--max-transition-ps", type=float, required=True)
    parser.add_argument("--max-capacitance-ff", type=float, required=True)
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()
    limits = (options.max_transition_ps, options.max_capacitance_ff)
    for path in options.libraries:
        (add if options.action == "add" else check)(path, limits)


if __name__ == "__main__":
    main()
