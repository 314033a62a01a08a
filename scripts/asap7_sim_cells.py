#!/usr/bin/env python3
"""ASAP7 cell models for gate-level simulation."""

import argparse
import os
import re
import sys

GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["R", "L", "SL"]

# The kit ships the behavioural models for RVT only, and LVT and SLVT cells
# have the same function, so each file is copied with its suffix renamed.
# The primitives inside are guarded by their own defines and load once.

# Flop and latch outputs get 10 ps so that a capture on a gated or muxed
# clock, which arrives a few delta cycles late, still sees the old data.
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)

# Icarus refuses ifnone on an edge-sensitive path, and the delays are zero.
EDGE_IFNONE = re.compile(r"^\s*ifnone \((pos|neg)edge .*\n", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    model_dir = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")

    # Find one model file per group
    sources = {}
    for group in GROUPS:
        found = [name for name in sorted(os.listdir(model_dir))
                 if name.startswith(f"asap7sc7p5t_{group}_RVT_") and name.endswith(".v")]
        if len(found) != 1:
            sys.exit(f"asap7_sim_cells: expected one {group} model in {model_dir}, found {found}")
        sources[group] = os.path.join(model_dir, found[0])

    # Write every threshold's copy into one file
    parts = []
    cell_count = 0
    for threshold in THRESHOLDS:
        for group in GROUPS:
            with open(sources[group]) as handle:
                text = handle.read()
            if group == "SEQ":
                text, delayed = OUTPUT_BUFFER.subn(r"\1buf #0.01 (\2, \3);", text)
                if delayed == 0:
                    sys.exit(f"asap7_sim_cells: no flop outputs found in {sources[group]}")
                text = EDGE_IFNONE.sub("", text)
            text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{threshold} ")
            text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{threshold}(")
            cell_count += len(re.findall(r"^module ", text, re.MULTILINE))
            parts.append(text)

    # Add the physical-only cells, which have no model
    for threshold in THRESHOLDS:
        for name in ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
                     "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]:
            parts.append(f"module {name}_ASAP7_75t_{threshold};\nendmodule\n")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(parts))
    print(f"asap7_sim_cells: {cell_count} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
