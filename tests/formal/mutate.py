#!/usr/bin/env python3
# Mutant copy writer for the formal proofs

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of an RTL file with one line changed and its module renamed.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="module to rename")
    parser.add_argument("--suffix", required=True, help="appended to the module name")
    parser.add_argument("--after", default=None, help="text of a line before the changed one")
    parser.add_argument("--line", required=True, help="text of the line to change")
    parser.add_argument("--to", required=True, help="replacement text for LINE within that line")
    parser.add_argument("--rename", action="append", default=[], help="OLD=NEW, another module to rename")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    # find the line, after the anchor when one is given
    start = 0
    if args.after is not None:
        anchors = [k for k, text in enumerate(lines) if args.after in text]
        if len(anchors) != 1:
            sys.exit("mutate: anchor '%s' found %d times in %s" % (args.after, len(anchors), args.source))
        start = anchors[0] + 1
    hits = [k for k in range(start, len(lines)) if args.line in lines[k]]
    if not hits:
        sys.exit("mutate: '%s' not found in %s" % (args.line, args.source))
    target = hits[0]
    lines[target] = lines[target].replace(args.line, args.to, 1)

    # rename the modules so that the copy can sit next to the original
    renames = [(args.module, args.module + args.suffix)]
    renames += [tuple(item.split("=", 1)) for item in args.rename]
    text = "\n".join(lines)
    for old, new in renames:
        text, count = re.subn(r"\b%s\b" % re.escape(old), new, text)
        if count == 0:
            sys.exit("mutate: module %s not found in %s" % (old, args.source))

    with open(args.output, "w") as handle:
        handle.write(text)
    print("mutate: %s line %d: %s" % (args.output, target + 1, lines[target].strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
