#!/usr/bin/env python3
"""Supply bump table of the top for signoff/rxss_top.toml."""

import argparse

# Bump lattice of the top grid (flow/rxss_top/pdn.tcl): rows every 40 um from y = 10,
# VDD columns every 40 um from x = 9.28, VSS columns at 6.08 and every 40 um from 26.08
PITCH = 40.0
ROW_FIRST = 10.0
COLUMNS = {"VDD": [9.28], "VSS": [6.08, 26.08]}


def columns(net, width):
    first = COLUMNS[net][-1]
    found = COLUMNS[net][:-1]
    x = first
    while x < width - 3.3:
        found.append(round(x, 2))
        x += PITCH
    return found


def points(net, width, height, keepout_x, strap_end):
    found = []
    for x in columns(net, width):
        cut = x + 3.3 > keepout_x
        y = ROW_FIRST
        while y < height:
            if cut and y > strap_end:
                break
            found.append((x, y))
            y += PITCH
        if cut and found[-1][1] < strap_end:
            found.append((x, strap_end))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, default=518.4)
    parser.add_argument("--height", type=float, default=268.38)
    parser.add_argument("--keepout-x", type=float, default=446.256)
    # M9 straps cut by the PLL keep-out end at 161.7 um
    parser.add_argument("--strap-end", type=float, default=160.0)
    args = parser.parse_args()
    print("# Written by scripts/bump_table.py")
    print("[power]")
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:g}, {y:g}]' for x, y in
                   points(net, args.width, args.height, args.keepout_x, args.strap_end)]
        print(f"sources.{net} = [")
        for index in range(0, len(entries), 4):
            print("  " + ", ".join(entries[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
