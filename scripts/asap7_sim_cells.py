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

# For Verilator, each UDP is replaced by a module with a nonblocking update and
# the output delay is left out. Verilator runs the kit's sequential UDPs as
# level-sensitive logic, in which a flop on a gated or muxed clock can take
# data that another flop wrote at the same edge.
PRIMITIVE = re.compile(r"^primitive (\w+) .*?^endprimitive\n", re.MULTILINE | re.DOTALL)
PRIMITIVE_INSTANCE = re.compile(r"^(\s*)(altos_\w+) \(", re.MULTILINE)
STATE_MODULES = {
    "altos_dff": """module altos_dff (output reg q, input v, clk, d, xcr);
  always @(posedge clk) q <= d;
endmodule
""",
    "altos_dff_sr_0": """module altos_dff_sr_0 (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule
""",
    "altos_latch": """module altos_latch (output reg q, input v, clk, d);
  always_latch if (clk) q = d;
endmodule
""",
    # The error primitives only flag an X clock, which two states cannot have.
    "altos_dff_err": """module altos_dff_err (output q, input clk, d);
  assign q = 1'b0;
endmodule
""",
    "altos_dff_sr_err": """module altos_dff_sr_err (output q, input clk, d, s, r);
  assign q = 1'b0;
endmodule
""",
}


# Give each UDP instance a name, which a module instance needs
def name_primitive_instances(text, source):
    def rename(match):
        indent, primitive = match.groups()
        if primitive not in STATE_MODULES:
            sys.exit(f"asap7_sim_cells: no Verilator model for UDP {primitive} in {source}")
        return f"{indent}{primitive} u_{primitive} ("
    return PRIMITIVE_INSTANCE.sub(rename, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    arguments = parser.parse_args()
    verilator = arguments.simulator == "verilator"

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
            if group == "SEQ" and not verilator:
                text, delayed = OUTPUT_BUFFER.subn(r"\1buf #0.01 (\2, \3);", text)
                if delayed == 0:
                    sys.exit(f"asap7_sim_cells: no flop outputs found in {sources[group]}")
            if group == "SEQ":
                text = EDGE_IFNONE.sub("", text)
            if verilator:
                text = PRIMITIVE.sub("", text)
                text = name_primitive_instances(text, sources[group])
            text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{threshold} ")
            text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{threshold}(")
            cell_count += len(re.findall(r"^module ", text, re.MULTILINE))
            parts.append(text)

    # Add the physical-only cells, which have no model
    for threshold in THRESHOLDS:
        for name in ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
                     "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]:
            parts.append(f"module {name}_ASAP7_75t_{threshold};\nendmodule\n")

    if verilator:
        parts.extend(STATE_MODULES.values())

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(parts))
    print(f"asap7_sim_cells: {cell_count} cell models for {arguments.simulator} written to {arguments.output}")


if __name__ == "__main__":
    main()
