#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_diff.py : functional ECO changes between two synthesized netlists
# ----------------------------------------------------------------------------
"""Compares the flat dumps of the start and the patched synthesis.

Registers, clock gates, macros, partitions and ports are kept by name. Every
combinational gate is identified by its structure back to those, with the
synthesis buffers seen through, since the flow removed them. A patched gate
with the structure of a start gate reuses that gate; the rest are added. A
register, macro or port pin whose driving structure changed is reconnected.
Start gates that nothing reuses are left without loads, and the apply step
removes them."""

import argparse
import re
import sys

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|fakeregfile|pcs_lane)")
BUFFER = re.compile(r"^BUF")
FLOP = re.compile(r"^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$")


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        cell = None
        with open(path) as dump:
            for line in dump:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "T":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if direction == "INPUT" and net != "-":
                        self.driver[net] = ("port", name)
                elif fields[0] == "I":
                    cell = fields[1]
                    self.cells[cell] = {"master": fields[2], "inputs": {}, "outputs": {}}
                elif fields[0] == "P":
                    pin, direction, net = fields[1:4]
                    if direction == "OUTPUT":
                        self.cells[cell]["outputs"][pin] = net
                        if net != "-":
                            self.driver[net] = ("cell", cell, pin)
                    else:
                        self.cells[cell]["inputs"][pin] = net
                else:
                    sys.exit("eco: unparsed line in %s: %s" % (path, line.rstrip()))
        self.memo = {}
        self.table = {}

    def is_boundary(self, cell):
        return BOUNDARY.match(self.cells[cell]["master"]) is not None

    def is_buffer(self, cell):
        return BUFFER.match(self.cells[cell]["master"]) is not None

    # Structure key of a net, interned to an integer
    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                item = ("undriven", top)
            elif source[0] == "port":
                item = ("port", source[1])
            else:
                cell = source[1]
                if self.is_boundary(cell):
                    item = ("leaf", cell, source[2])
                else:
                    waiting = [n for n in self.cells[cell]["inputs"].values() if n != "-" and n not in self.memo]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    inputs = self.cells[cell]["inputs"]
                    if self.is_buffer(cell):
                        (only,) = inputs.values()
                        self.memo[top] = self.memo[only]
                        stack.pop()
                        continue
                    item = ("gate", self.cells[cell]["master"], source[2],
                            tuple((pin, self.memo.get(n, -1)) for pin, n in sorted(inputs.items())))
            self.memo[top] = self.table.setdefault(item, len(self.table))
            stack.pop()
        return self.memo[net]

    # Gates and leaves behind a net
    def cone(self, net):
        gates, leaves, stack = set(), set(), [net]
        while stack:
            top = stack.pop()
            if top == "-":
                continue
            source = self.driver.get(top)
            if source is None:
                leaves.add(("undriven", top))
            elif source[0] == "port":
                leaves.add(("port", source[1]))
            elif self.is_boundary(source[1]):
                leaves.add(("leaf", source[1], source[2]))
            elif source[1] not in gates:
                gates.add(source[1])
                stack.extend(self.cells[source[1]]["inputs"].values())
        return gates, leaves

    def leaf_net(self, leaf):
        if leaf[0] == "port":
            return self.ports[leaf[1]][1]
        if leaf[0] == "leaf":
            return self.cells[leaf[1]]["outputs"][leaf[2]]
        return leaf[1]

    # Cell and pin that really drive a net, buffers seen through
    def source(self, net):
        while True:
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return source
            cell = source[1]
            if not self.is_buffer(cell):
                return source
            (net,) = self.cells[cell]["inputs"].values()


# ============================================================================
# Functional equivalence of changed pins
# ============================================================================
# A pin whose driving structure changed but whose function did not keeps its
# start connection. Each pair of cones is proved equal by a SAT miter in
# Yosys, with the cells' functions read from the kit's Liberty.
def cone_module(netlist, net, name, leaves):
    gates, _ = netlist.cone(net)
    wires = {}

    def wire(signal):
        if signal not in wires:
            wires[signal] = "w%d" % len(wires)
        return wires[signal]

    for index, leaf in enumerate(leaves):
        wires[netlist.leaf_net(leaf)] = "leaf%d" % index
    lines = []
    for gate in sorted(gates):
        data = netlist.cells[gate]
        pins = ["." + pin + "(" + wire(n) + ")" for pin, n in sorted(data["inputs"].items()) if n != "-"]
        pins += ["." + pin + "(" + wire(n) + ")" for pin, n in sorted(data["outputs"].items()) if n != "-"]
        lines.append("  %s g%d (%s);" % (data["master"], len(lines), ", ".join(pins)))
    ports = ["input leaf%d" % index for index in range(len(leaves))] + ["output y"]
    body = ["module %s (%s);" % (name, ", ".join(ports))]
    body += ["  wire %s;" % w for n, w in wires.items() if not w.startswith("leaf")]
    body += lines
    body.append("  assign y = %s;" % wire(net))
    body.append("endmodule")
    return "\n".join(body) + "\n"


def prove_equal(start, patched, candidates, liberty, work):
    import os
    import subprocess
    os.makedirs(work, exist_ok=True)
    verilog, script, names = [], [], []
    for index, (old_net, new_net) in enumerate(candidates):
        _, old_leaves = start.cone(old_net)
        _, new_leaves = patched.cone(new_net)
        leaves = sorted(old_leaves | new_leaves)
        verilog.append(cone_module(start, old_net, "start_%d" % index, leaves))
        verilog.append(cone_module(patched, new_net, "patched_%d" % index, leaves))
        script.append("log -stdout PROOF %d" % index)
        script.append("miter -equiv -flatten -make_assert start_%d patched_%d miter_%d" % (index, index, index))
        script.append("sat -prove-asserts -show-ports miter_%d" % index)
    with open(os.path.join(work, "cones.v"), "w") as out:
        out.write("".join(verilog))
    with open(os.path.join(work, "prove.ys"), "w") as out:
        for path in liberty:
            out.write("read_liberty -ignore_miss_func %s\n" % path)
        out.write("read_verilog %s\n" % os.path.join(work, "cones.v"))
        out.write("\n".join(script) + "\n")
    log = subprocess.run(["yosys", "-s", os.path.join(work, "prove.ys")], capture_output=True, text=True)
    with open(os.path.join(work, "prove.log"), "w") as out:
        out.write(log.stdout + log.stderr)
    if log.returncode != 0:
        sys.exit("eco: the equivalence proofs did not run (see %s)" % os.path.join(work, "prove.log"))
    verdict = {}
    current = None
    for line in log.stdout.splitlines():
        if line.startswith("PROOF "):
            current = int(line.split()[1])
        elif current is not None and "SAT proof finished - no model found: SUCCESS" in line:
            verdict[current] = True
        elif current is not None and "SAT proof finished - model found: FAIL" in line:
            verdict[current] = False
    if len(verdict) != len(candidates):
        sys.exit("eco: %d of %d proofs gave no verdict (see %s)" % (len(candidates) - len(verdict), len(candidates), work))
    return [verdict[index] for index in range(len(candidates))]


# ============================================================================
# Comparison
# ============================================================================
def compare(start, patched, liberty, work):
    # The two tables of structure keys are joined through a shared table.
    start.table = patched.table = {}

    for netlist in (start, patched):
        for net in netlist.driver:
            netlist.key(net)

    start_by_key = {}
    for net in start.driver:
        source = start.source(net)
        if source and source[0] == "cell" and not start.is_boundary(source[1]):
            start_by_key.setdefault(start.key(net), (source[1], source[2]))

    changes = {"add": [], "connect": [], "reconnect": [], "flops": [], "reused": set()}
    added = {}

    # Reference to a patched net in the routed database
    def reference(net):
        if net == "-":
            return None
        source = patched.source(net)
        if source is None:
            sys.exit("eco: net %s of the patched netlist has no driver" % net)
        if source[0] == "port":
            return ("port", source[1])
        cell, pin = source[1], source[2]
        if patched.is_boundary(cell):
            return ("pin", cell, pin)
        found = start_by_key.get(patched.key(net))
        if found is not None:
            changes["reused"].add(found[0])
            return ("pin", found[0], found[1])
        if cell not in added:
            added[cell] = True
            changes["add"].append((cell, patched.cells[cell]["master"]))
            for input_pin, input_net in sorted(patched.cells[cell]["inputs"].items()):
                changes["connect"].append((cell, input_pin, reference(input_net)))
        return ("new", cell, pin)

    # Pins of registers, gates of the clock tree, macros, partitions and
    # output ports whose driving structure changed
    changed_pins = []
    for cell, data in sorted(patched.cells.items()):
        if not patched.is_boundary(cell) or cell not in start.cells:
            continue
        if start.cells[cell]["master"].split("x")[0] != data["master"].split("x")[0]:
            sys.exit("eco: %s changes kind, %s to %s" % (cell, start.cells[cell]["master"], data["master"]))
        for pin, net in sorted(data["inputs"].items()):
            old_net = start.cells[cell]["inputs"].get(pin, "-")
            if (patched.key(net) if net != "-" else None) != (start.key(old_net) if old_net != "-" else None):
                changed_pins.append((cell, pin, old_net, net))
    for port, (direction, net) in sorted(patched.ports.items()):
        old_net = start.ports[port][1]
        if direction == "OUTPUT" and (patched.key(net) if net != "-" else None) != (start.key(old_net) if old_net != "-" else None):
            changed_pins.append(("port", port, old_net, net))

    # Those whose cones read only start signals may have kept their function
    candidates = []
    for index, (cell, pin, old_net, net) in enumerate(changed_pins):
        if old_net == "-" or net == "-":
            continue
        _, leaves = patched.cone(net)
        if all(leaf[0] == "port" or (leaf[0] == "leaf" and leaf[1] in start.cells) for leaf in leaves):
            candidates.append(index)
    proved = prove_equal(start, patched, [(changed_pins[i][2], changed_pins[i][3]) for i in candidates], liberty, work)
    kept = {candidates[i] for i, equal in enumerate(proved) if equal}
    changes["kept"] = [changed_pins[i][:2] for i in sorted(kept)]

    for index, (cell, pin, old_net, net) in enumerate(changed_pins):
        if index not in kept:
            changes["reconnect"].append((cell, pin, reference(net)))

    # New registers
    for cell, data in sorted(patched.cells.items()):
        if not patched.is_boundary(cell) or cell in start.cells:
            continue
        master = data["master"]
        match = FLOP.match(master)
        if not match:
            sys.exit("eco: new cell %s (%s) is not a plain flop" % (cell, master))
        clock = patched.source(data["inputs"]["CLK"])
        if clock is None or clock[0] != "port":
            sys.exit("eco: new flop %s is not clocked from a clock port" % cell)
        changes["flops"].append((cell, "SDFHx%s_ASAP7_75t_%s" % match.groups(), clock[1]))
        for pin, net in sorted(data["inputs"].items()):
            if pin != "CLK":
                changes["connect"].append((cell, pin, reference(net)))

    for cell in start.cells:
        if cell not in patched.cells and start.is_boundary(cell):
            sys.exit("eco: register or macro %s is gone from the patched netlist" % cell)

    # Start gates that the reconnected pins leave without loads
    still_used = set()
    for cell, data in start.cells.items():
        if start.is_boundary(cell):
            for pin, net in data["inputs"].items():
                if (cell, pin) not in {(c, p) for c, p, _ in changes["reconnect"]}:
                    still_used |= start.cone(net)[0]
    for port, (direction, net) in start.ports.items():
        if direction == "OUTPUT" and net != "-" and ("port", port) not in {(c, p) for c, p, _ in changes["reconnect"]}:
            still_used |= start.cone(net)[0]
    for cell in changes["reused"]:
        for net in start.cells[cell]["outputs"].values():
            if net != "-":
                still_used |= start.cone(net)[0]
    unused = sorted(cell for cell in start.cells
                    if not start.is_boundary(cell) and not start.is_buffer(cell) and cell not in still_used)
    return changes, unused


# ============================================================================
# Output
# ============================================================================
def tcl_reference(ref):
    if ref is None:
        return "{}"
    return "{" + " ".join("{%s}" % item for item in ref) + "}"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries with functions")
    parser.add_argument("--work", required=True, help="folder for the equivalence proofs")
    args = parser.parse_args()

    start = Netlist(args.start)
    patched = Netlist(args.patched)
    changes, unused = compare(start, patched, args.liberty, args.work)

    with open(args.output, "w") as out:
        out.write("# Generated by scripts/eco_diff.py from %s and %s\n" % (args.start, args.patched))
        for cell, master in changes["add"]:
            out.write("eco_add {%s} %s\n" % (cell, master))
        for cell, master, clock in changes["flops"]:
            out.write("eco_flop {%s} %s %s\n" % (cell, master, clock))
        for cell, pin, ref in changes["connect"]:
            out.write("eco_connect {%s} %s %s\n" % (cell, pin, tcl_reference(ref)))
        for cell, pin, ref in changes["reconnect"]:
            out.write("eco_reconnect {%s} {%s} %s\n" % (cell, pin, tcl_reference(ref)))
        for cell, pin in changes["kept"]:
            out.write("# kept by proof: %s %s\n" % (cell, pin))
        for cell in unused:
            out.write("eco_unused {%s}\n" % cell)

    print("eco: %d gates added, %d flops added, %d start gates reused, %d pins reconnected, "
          "%d pins kept by proof, %d start gates unused"
          % (len(changes["add"]), len(changes["flops"]), len(changes["reused"]), len(changes["reconnect"]),
             len(changes["kept"]), len(unused)))


if __name__ == "__main__":
    main()
