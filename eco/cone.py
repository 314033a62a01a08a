#!/usr/bin/env python3
"""Next-state cones of changed registers"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)")
CONSTANT = {"TIEHI": "1", "TIELO": "0"}
CLOCK_PINS = {"CLK"}


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.masters = {}
        self.kinds = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        with open(path) as stream:
            inst = None
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "B":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                    else:
                        self.loads.setdefault(net, []).append(("port", name))
                elif fields[0] == "I":
                    inst, master, kind = fields[1:4]
                    self.masters[inst] = master
                    self.kinds[inst] = self.classify(master, kind)
                    self.pins[inst] = {}
                elif fields[0] == "P":
                    pin, direction, net = fields[1:4]
                    self.pins[inst][pin] = (direction, net)
                    if direction == "OUTPUT":
                        self.driver[net] = ("pin", inst, pin)
                    else:
                        self.loads.setdefault(net, []).append(("pin", inst, pin))
        self.hashes = {}

    @staticmethod
    def classify(master, kind):
        if kind.startswith("BLOCK"):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        for prefix in CONSTANT:
            if master.startswith(prefix):
                return "constant"
        return "gate"

    def registers(self):
        return sorted(name for name, kind in self.kinds.items() if kind == "register")

    def state_inputs(self, inst):
        return sorted((pin, net) for pin, (direction, net) in self.pins[inst].items()
                      if direction == "INPUT" and pin not in CLOCK_PINS)

    # Boundary of a cone: what drives a net, unless a gate does
    def boundary(self, net):
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", source[1])
        inst, pin = source[1], source[2]
        kind = self.kinds[inst]
        if kind == "constant":
            return ("constant", CONSTANT[self.masters[inst][:5]])
        if kind in ("register", "macro"):
            return ("pin", inst, pin)
        return None

    # Structural hash of a net, blind to gate and net names
    def net_hash(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                self.hashes[current] = hashlib.sha1(repr(edge).encode()).hexdigest()
                stack.pop()
                continue
            inst, pin = self.driver[current][1:]
            inputs = self.state_inputs(inst)
            pending = [value for name, value in inputs if value not in self.hashes]
            if pending:
                stack.extend(pending)
                continue
            master = re.sub(r"_ASAP7_75t_\w+$", "", self.masters[inst])
            # Buffers pass the hash through, so inserted buffers count as no change
            if master.startswith("BUF") and len(inputs) == 1:
                self.hashes[current] = self.hashes[inputs[0][1]]
            else:
                text = repr((master, pin, [(name, self.hashes[value]) for name, value in inputs]))
                self.hashes[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def register_hash(self, inst):
        clock = [self.net_hash(net) for pin, (direction, net) in self.pins[inst].items() if pin in CLOCK_PINS]
        state = [(pin, self.net_hash(net)) for pin, net in self.state_inputs(inst)]
        return repr((re.sub(r"x\w+_ASAP7_75t_\w+$", "", self.masters[inst]), clock, state))

    # Gates between the next-state inputs of the registers and the cone boundary
    def cone(self, registers):
        gates = set()
        edges = {}
        stack = [net for inst in registers for pin, net in self.state_inputs(inst)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            edge = self.boundary(net)
            if edge is not None:
                edges[net] = edge
                continue
            inst = self.driver[net][1]
            gates.add(inst)
            stack.extend(value for name, value in self.state_inputs(inst))
        return gates, edges


def verilog_name(text):
    return "\\" + text + " "


# Write both cones as modules with the same ports, for the equivalence proof
def cone_module(netlist, side, registers, boundary_names):
    gates, edges = netlist.cone(registers)
    ports = sorted(set(boundary_names.values()))
    outputs = []
    body = []
    wires = set()
    for inst in sorted(gates):
        connections = []
        for pin, (direction, net) in sorted(netlist.pins[inst].items()):
            wires.add(net)
            connections.append(".%s(%s)" % (pin, verilog_name(side + "/" + net)))
        body.append("  %s %s (%s);" % (netlist.masters[inst], verilog_name(side + "/" + inst), ", ".join(connections)))
    for net, edge in edges.items():
        if edge[0] == "constant":
            body.append("  assign %s = 1'b%s;" % (verilog_name(side + "/" + net), edge[1]))
        else:
            body.append("  assign %s = %s;" % (verilog_name(side + "/" + net), boundary_names[edge]))
        wires.add(net)
    for inst in registers:
        for pin, net in netlist.state_inputs(inst):
            output = "next_%d" % len(outputs)
            outputs.append((output, inst, pin))
            body.append("  assign %s = %s;" % (output, verilog_name(side + "/" + net)))
    header = ["module cone (" + ", ".join(ports + [name for name, _, _ in outputs]) + ");"]
    header += ["  input %s;" % port for port in ports]
    header += ["  output %s;" % name for name, _, _ in outputs]
    header += ["  wire %s;" % verilog_name(side + "/" + net) for net in sorted(wires)]
    lines = header + body + ["endmodule", ""]
    return "\n".join(lines), outputs


def run_miter(released, patched, registers, work, liberty):
    boundary_names = {}
    for netlist in (released, patched):
        for edge in netlist.cone(registers)[1].values():
            if edge[0] != "constant" and edge not in boundary_names:
                boundary_names[edge] = "boundary_%d" % len(boundary_names)
    gold, outputs = cone_module(released, "gold", registers, boundary_names)
    gate, outputs_patched = cone_module(patched, "gate", registers, boundary_names)
    if outputs != outputs_patched:
        sys.exit("cone: the registers' next-state inputs differ between the netlists")
    for side, text in (("gold", gold), ("gate", gate)):
        with open(os.path.join(work, side + ".v"), "w") as stream:
            stream.write(text)
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as stream:
        for side in ("gold", "gate"):
            stream.write("design -reset\n")
            for path in liberty:
                stream.write("read_liberty -ignore_miss_func %s\n" % path)
            stream.write("read_verilog %s/%s.v\nhierarchy -top cone\nflatten\nrename cone %s\ndesign -stash %s\n"
                         % (work, side, side, side))
        stream.write("design -reset\ndesign -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n")
        stream.write("miter -equiv -flatten -make_outputs gold gate miter\nhierarchy -top miter\n")
        stream.write("sat -prove trigger 0 -show-outputs miter\n")
    log_path = os.path.join(work, "miter.log")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script], capture_output=True, text=True)
    log = open(log_path).read()
    if result.returncode != 0:
        sys.exit("cone: the equivalence proof stopped, see %s" % log_path)
    if "SAT proof finished - no model found: SUCCESS" in log:
        return set()
    if "SAT proof finished - model found: FAIL" not in log:
        sys.exit("cone: the equivalence proof left no verdict, see %s" % log_path)
    values = dict(re.findall(r"^\s+\\(g[a-z]+_next_\d+)\s+\S+\s+\S+\s+(\S+)\s*$", log, re.M))
    differing = {inst for name, inst, pin in outputs
                 if values.get("gold_" + name) != values.get("gate_" + name)}
    if not differing:
        sys.exit("cone: a counterexample names no differing register, see %s" % log_path)
    return differing


# Prove each group of registers equal, taking out the ones that a counterexample shows changed
def prove_unchanged(released, patched, registers, work, liberty, rounds=40):
    groups = {}
    for inst in registers:
        groups.setdefault(inst.split("/")[0], []).append(inst)
    proved, changed = set(), set()
    for group, members in sorted(groups.items()):
        left = list(members)
        for round_number in range(1, rounds + 1):
            differing = run_miter(released, patched, left, work, liberty)
            print("cone: %s round %d, %d registers, %d shown changed" % (group, round_number, len(left), len(differing)),
                  flush=True)
            changed |= differing
            left = [inst for inst in left if inst not in differing]
            if not differing or not left:
                break
        else:
            print("cone: %s left %d registers unproven after %d rounds, taken as changed" % (group, len(left), rounds))
            changed |= set(left)
            left = []
        proved |= set(left)
    return proved, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="dump of the released netlist")
    parser.add_argument("--patched", required=True, help="dump of the patched netlist")
    parser.add_argument("--registers", help="file of changed register instances, else found by comparison")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for the equivalence proof")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    print("cone: reading %s" % args.released, flush=True)
    released = Netlist(args.released)
    print("cone: reading %s" % args.patched, flush=True)
    patched = Netlist(args.patched)

    # Compare register lists
    old = set(released.registers())
    new = set(patched.registers())
    print("cone: %d registers released, %d patched, %d only released, %d only patched"
          % (len(old), len(new), len(old - new), len(new - old)))
    for name in sorted(new - old):
        print("cone: new register %s" % name)
    for name in sorted(old - new):
        print("cone: register gone %s" % name)

    # Find registers whose next state changed
    if args.registers:
        with open(args.registers) as stream:
            changed = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
        missing = [name for name in changed if name not in new]
        if missing:
            sys.exit("cone: listed registers not in the patched netlist: %s" % " ".join(missing))
        print("cone: %d changed registers listed in %s" % (len(changed), args.registers))
    else:
        common = sorted(old & new)
        differing = [name for name in common if released.register_hash(name) != patched.register_hash(name)]
        print("cone: %d registers have a cone of a different structure" % len(differing), flush=True)
        proved, changed = set(), set(differing)
        if differing:
            work = os.path.join(args.out, "proof")
            os.makedirs(work, exist_ok=True)
            proved, changed = prove_unchanged(released, patched, differing, work, args.liberty)
        print("cone: %d of them proved to keep their next state, %d changed or unproven" % (len(proved), len(changed)))
        changed = sorted(changed | (new - old))
    if new - old:
        sys.exit("cone: the patch adds registers, which this ECO does not place or clock")
    if not changed:
        sys.exit("cone: no register changed its next state")

    # Cones of the changed registers in both netlists
    gates, edges = patched.cone(changed)
    old_gates, old_edges = released.cone(changed)
    print("cone: changed registers:")
    for inst in changed:
        own, _ = patched.cone([inst])
        own_old, _ = released.cone([inst])
        print("cone:   %-50s %4d gates patched, %4d released" % (inst, len(own), len(own_old)))
    print("cone: union %d gates and %d boundary nets patched, %d gates and %d boundary nets released"
          % (len(gates), len(edges), len(old_gates), len(old_edges)))
    kinds = {}
    for edge in edges.values():
        kinds[edge[0]] = kinds.get(edge[0], 0) + 1
    print("cone: boundary of the patched cone: %s" % ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())))
    if "undriven" in kinds:
        sys.exit("cone: the patched cone reads an undriven net")

    # Write the cone for the database edit
    path = os.path.join(args.out, "cone.txt")
    with open(path, "w") as stream:
        for inst in sorted(gates):
            stream.write("gate\t%s\t%s\n" % (inst, patched.masters[inst]))
            for pin, (direction, net) in sorted(patched.pins[inst].items()):
                stream.write("pin\t%s\t%s\t%s\t%s\n" % (inst, pin, direction, net))
        for net, edge in sorted(edges.items()):
            stream.write("boundary\t%s\t%s\n" % (net, "\t".join(edge)))
        for inst in changed:
            for pin, net in patched.state_inputs(inst):
                stream.write("register\t%s\t%s\t%s\n" % (inst, pin, net))
    with open(os.path.join(args.out, "registers.txt"), "w") as stream:
        stream.write("\n".join(changed) + "\n")
    print("cone: written %s" % path)


if __name__ == "__main__":
    main()
