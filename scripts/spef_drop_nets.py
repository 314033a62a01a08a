#!/usr/bin/env python3
"""Copy a SPEF file without the D_NET sections of the named nets."""

import argparse


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as stream:
        drop = {plain(line.strip()) for line in stream if line.strip()}

    names = {}
    dropped = 0
    skipping = False
    in_map = False
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
                elif line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
                    in_map = False
            if line.startswith("*D_NET"):
                token = line.split()[1]
                skipping = names.get(token, plain(token)) in drop
                dropped += skipping
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    # Nets made after the extraction are not in it, so only the count is reported
    print(f"spef_drop_nets: {dropped} of {len(drop)} named nets found and left out")


if __name__ == "__main__":
    main()
