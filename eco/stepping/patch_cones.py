#!/usr/bin/env python3
# Patch cones of the changed registers

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys

WORDS = 4096
MASK = (1 << WORDS) - 1
SPARE_LOGIC = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
               "sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_buf_1"]
FUNCTIONAL_HOLD = {"scan_en": 0, "test_mode": 0}
FANOUT_LIMIT = 8
# Scan stitching drives these ports in the layout, and the synthesized netlist ties them low
SCAN_OUTPUTS = re.compile(r"scan_out\[\d+\]$")


def log(message):
    print("cones: " + message, flush=True)


# Liberty functions
def block(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find("{", index)
        close = text.find("}", index)
        if brace != -1 and brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return text[start:index]


def parse_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n  cell \(\"?([A-Za-z0-9_]+)\"?\) \{', text):
        name = match.group(1)
        body = block(text, match.end())
        sequential = bool(re.search(r'\n\s*(ff|latch|statetable) ?\(', body)) or "clock_gating_integrated_cell" in body
        pins = {}
        for pin in re.finditer(r'\n\s*pin \(\"?([A-Za-z0-9_]+)\"?\) \{', body):
            group = block(body, pin.end())
            direction = re.search(r'direction : "?(\w+)"?', group)
            function = re.search(r'\n\s*function : "([^"]*)"', group)
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins, "body": body}
    return cells, text


def parse_function(text):
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|\']', text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            assert take() == ")"
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = expression()
    assert position[0] == len(tokens), text
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values) & MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return "(not %s)" % smt(node[1], values)
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return "(%s %s %s)" % (operator, smt(node[1], values), smt(node[2], values))


# Netlist from a dump of the database or the synthesized netlist
class Netlist:
    def __init__(self, path, cells):
        self.insts = {}
        self.masters = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        self.directions = {}
        self.cells = cells
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                _, name, direction, net = fields
                self.ports[name] = (direction, net)
                if direction == "INPUT":
                    self.driver[net] = ("port", name)
                else:
                    self.loads.setdefault(net, []).append(("port", name))
            else:
                _, inst, master, pin, direction, net = fields
                inst = inst.replace("\\", "")
                self.insts.setdefault(inst, {})[pin] = net
                self.masters[inst] = master
                self.directions[(inst, pin)] = direction
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.functions = {}
        for master in set(self.masters.values()):
            cell = cells.get(master)
            if cell and not cell["sequential"]:
                for pin, (direction, function) in cell["pins"].items():
                    if direction == "output" and function:
                        self.functions[(master, pin)] = parse_function(function)
        self.values = {}

    def registers(self):
        return [inst for inst, master in self.masters.items()
                if master in self.cells and self.cells[master]["sequential"]]

    # A net is a leaf where a register, a macro, a port or nothing drives it
    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            return ("net", net)
        inst, pin = source
        if inst == "port":
            return ("port", pin)
        master = self.masters[inst]
        if (master, pin) in self.functions:
            return None
        return ("cell", inst, pin)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf_value(leaf)
                stack.pop()
                continue
            inst, pin = self.driver[current]
            inputs = [self.insts[inst][name] for name in self.input_pins(inst)]
            missing = [other for other in inputs if other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            master = self.masters[inst]
            values = {name: self.values[self.insts[inst][name]] for name in self.input_pins(inst)}
            self.values[current] = evaluate(self.functions[(master, pin)], values)
            stack.pop()
        return self.values[net]

    def input_pins(self, inst):
        master = self.masters[inst]
        return [pin for pin, (direction, _) in self.cells[master]["pins"].items()
                if direction == "input" and pin in self.insts[inst]]


def leaf_value(leaf):
    if leaf[0] == "port" and leaf[1] in FUNCTIONAL_HOLD:
        return MASK if FUNCTIONAL_HOLD[leaf[1]] else 0
    seed = hashlib.sha256(repr(leaf).encode()).digest()
    return random.Random(seed).getrandbits(WORDS)


def leaf_name(leaf):
    return "leaf_" + hashlib.sha256(repr(leaf).encode()).hexdigest()[:16]


# SMT formula of a net's cone, down to its leaves
def formula(netlist, net, definitions, leaves, limit):
    names = {}
    stack = [net]
    count = 0
    while stack:
        current = stack[-1]
        if current in names:
            stack.pop()
            continue
        leaf = netlist.leaf(current)
        if leaf is not None:
            if leaf[0] == "port" and leaf[1] in FUNCTIONAL_HOLD:
                names[current] = "true" if FUNCTIONAL_HOLD[leaf[1]] else "false"
            else:
                name = leaf_name(leaf)
                leaves[name] = leaf
                names[current] = name
            stack.pop()
            continue
        inst, pin = netlist.driver[current]
        pins = netlist.input_pins(inst)
        missing = [netlist.insts[inst][p] for p in pins if netlist.insts[inst][p] not in names]
        if missing:
            stack.extend(missing)
            continue
        count += 1
        if count > limit:
            return None
        body = smt(netlist.functions[(netlist.masters[inst], pin)], {p: names[netlist.insts[inst][p]] for p in pins})
        name = "n%d_%s" % (len(definitions), hashlib.sha256((id(netlist).__str__() + current).encode()).hexdigest()[:8])
        definitions.append("(define-fun %s () Bool %s)" % (name, body))
        names[current] = name
        stack.pop()
    return names[net]


def prove_equal(first, first_net, second, second_net, limit=4000, invert=False):
    definitions = []
    leaves = {}
    left = formula(first, first_net, definitions, leaves, limit)
    right = formula(second, second_net, definitions, leaves, limit)
    if left is None or right is None:
        return None
    text = ["(set-logic QF_UF)"]
    text += ["(declare-const %s Bool)" % name for name in sorted(leaves)]
    text += definitions
    if invert:
        right = "(not %s)" % right
    text += ["(assert (not (= %s %s)))" % (left, right), "(check-sat)"]
    result = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(text), capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    return None


def prove_constant(netlist, net, constant):
    definitions = []
    leaves = {}
    name = formula(netlist, net, definitions, leaves, 100000)
    text = ["(set-logic QF_UF)"] + ["(declare-const %s Bool)" % n for n in sorted(leaves)] + definitions
    text += ["(assert (not (= %s %s)))" % (name, "true" if constant else "false"), "(check-sat)"]
    result = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(text), capture_output=True, text=True)
    return result.stdout.strip() == "unsat"

# Sinks of a netlist: input pins of cells that are not combinational, and output ports
def sinks(netlist):
    result = {}
    for (inst, pin), direction in netlist.directions.items():
        if direction != "INPUT":
            continue
        master = netlist.masters[inst]
        cell = netlist.cells.get(master)
        if cell is None or cell["sequential"]:
            result[("pin", inst, pin)] = netlist.insts[inst][pin]
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not SCAN_OUTPUTS.match(name):
            result[("port", name)] = net
    return result


# BLIF of the cones of some nets, down to their leaves
def blif(netlist, outputs, leaves):
    ids = {}
    lines = []
    stack = list(outputs.values())
    order = []
    while stack:
        net = stack[-1]
        if net in ids:
            stack.pop()
            continue
        leaf = netlist.leaf(net)
        if leaf is not None:
            if leaf[0] == "port" and leaf[1] in FUNCTIONAL_HOLD:
                ids[net] = "hold_" + leaf[1]
            else:
                ids[net] = leaf_name(leaf)
                leaves.add(ids[net])
            stack.pop()
            continue
        inst, pin = netlist.driver[net]
        pins = netlist.input_pins(inst)
        missing = [netlist.insts[inst][p] for p in pins if netlist.insts[inst][p] not in ids]
        if missing:
            stack.extend(missing)
            continue
        ids[net] = "n%d" % len(ids)
        order.append((net, inst, pin, pins))
        stack.pop()
    for net, inst, pin, pins in order:
        function = netlist.functions[(netlist.masters[inst], pin)]
        lines.append(".names %s %s" % (" ".join(ids[netlist.insts[inst][p]] for p in pins), ids[net]))
        for row in range(1 << len(pins)):
            values = {p: MASK if row >> (len(pins) - 1 - k) & 1 else 0 for k, p in enumerate(pins)}
            if evaluate(function, values):
                lines.append("".join(str(row >> (len(pins) - 1 - k) & 1) for k in range(len(pins))) + " 1"
                             if pins else "1")
    for key, net in sorted(outputs.items()):
        lines.append(".names %s %s" % (ids[net], key))
        lines.append("1 1")
    return lines


def write_blif(path, model, lines, leaves, outputs):
    text = [".model " + model, ".inputs " + " ".join(sorted(leaves)), ".outputs " + " ".join(sorted(outputs))]
    for port, value in sorted(FUNCTIONAL_HOLD.items()):
        text.append(".names hold_" + port)
        if value:
            text.append("1")
    text += lines + [".end"]
    open(path, "w").write("\n".join(text) + "\n")


def prove_unchanged(base, new, changed, out):
    base_sinks = sinks(base)
    new_sinks = sinks(new)
    common = sorted(set(base_sinks) & set(new_sinks))
    skipped = [key for key in common if key[0] == "pin" and (key[1], key[2]) in changed]
    keys = [key for key in common if not (key[0] == "pin" and (key[1], key[2]) in changed)]
    names = {key: "s_" + hashlib.sha256(repr(key).encode()).hexdigest()[:16] for key in keys}
    with open(os.path.join(out, "sinks.txt"), "w") as handle:
        for key in keys:
            handle.write("%s\t%s\n" % (names[key], "/".join(key[1:])))
    leaves = set()
    base_lines = blif(base, {names[k]: base_sinks[k] for k in keys}, leaves)
    new_lines = blif(new, {names[k]: new_sinks[k] for k in keys}, leaves)
    for model, lines in (("base", base_lines), ("new", new_lines)):
        write_blif(os.path.join(out, model + ".blif"), model, lines, leaves, names.values())
    counts = {}
    for key in keys:
        kind = key[0] if key[0] == "port" else base.masters[key[1]] if base.masters[key[1]] not in base.cells \
            else "sequential"
        counts[kind] = counts.get(kind, 0) + 1
    log("proof: %d sinks in both netlists (%s), %d found changed and left to the patch"
        % (len(keys) + len(skipped), ", ".join("%d %s" % (n, k) for k, n in sorted(counts.items())), len(skipped)))
    command = "cec %s %s" % (os.path.join(out, "base.blif"), os.path.join(out, "new.blif"))
    try:
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return "the proof of the unchanged sinks timed out"
    open(os.path.join(out, "cec.log"), "w").write(result.stdout + result.stderr)
    if result.returncode == 0 and "Networks are equivalent" in result.stdout:
        log("proof: %d unchanged sinks proved equal (yosys-abc cec)" % len(keys))
        return None
    failed = re.findall(r"^Output (s_[0-9a-f]{16}):", result.stdout, re.M)
    for line in re.findall(r"^Verification failed for .*$", result.stdout, re.M):
        failed += re.findall(r"\b(s_[0-9a-f]{16})\b", line)
    where = {names[k]: "/".join(k[1:]) for k in keys}
    for name in sorted(set(failed)):
        log("proof: differs: %s" % where.get(name, name))
    if "NOT EQUIVALENT" in result.stdout:
        return "sinks that the patterns found unchanged differ, see %s" % os.path.join(out, "cec.log")
    return "the proof of the unchanged sinks was not decided, see %s" % os.path.join(out, "cec.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True, help="dump of the routed database")
    parser.add_argument("--new", required=True, help="dump of the patched synthesized netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cells, liberty_text = parse_liberty(args.liberty)
    log("%d cells read from %s" % (len(cells), args.liberty))
    base = Netlist(args.base, cells)
    new = Netlist(args.new, cells)
    log("base: %d instances, new: %d instances" % (len(base.insts), len(new.insts)))

    # Compare the registers one by one
    base_registers = set(base.registers())
    added = []
    changed = []
    compared = 0
    for register in sorted(new.registers()):
        if register not in base_registers:
            added.append(register)
            continue
        compared += 1
        for pin in ("D", "RESET_B", "SET_B"):
            if pin not in new.insts[register]:
                continue
            base_pin = base.insts[register].get(pin)
            if base_pin is None or new.value(new.insts[register][pin]) != base.value(base_pin):
                changed.append((register, pin))
    removed = sorted(set(r for r in base_registers if r not in new.masters and
                         base.masters[r] in cells and "df" in base.masters[r]))
    log("%d registers compared, %d added, %d data pins changed, %d base registers not in the new netlist"
        % (compared, len(added), len(changed), len(removed)))
    for register in added:
        log("added   %s (%s)" % (register, new.masters[register]))
    for register, pin in changed:
        log("changed %s/%s" % (register, pin))

    # Prove every other sink of both netlists unchanged
    # The patterns above only find changes. Every input pin of a register, clock gate, latch or macro that both
    # netlists have, and every output port, is proved equal in one combinational equivalence check, except the
    # pins found changed, which the patch takes over. A change that the patterns missed, or one outside a
    # register's data and reset pins, stops the flow here.
    proof = prove_unchanged(base, new, set(changed), args.out)
    if proof:
        sys.exit("cones: %s" % proof)

    # Index the base nets by their simulated value
    by_value = {}
    for net in base.driver:
        by_value.setdefault(base.value(net), []).append(net)
    log("%d base nets simulated" % len(by_value))

    # Walk each cone back to nets that the base proves equal
    targets = [(register, "D") for register in added] + changed
    for register in added:
        for pin in ("RESET_B",):
            targets.append((register, pin))
    cuts = {}
    refuted = 0
    gates = {}
    outputs = {}
    stack = []
    flop_outputs = {}
    inverted = {}
    full = 0
    for register, pin in targets:
        net = new.insts[register][pin]
        outputs.setdefault(net, []).append([register, pin])
        stack.append(net)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        leaf = new.leaf(net)
        if leaf is not None and leaf[0] == "cell" and leaf[1] in added:
            flop_outputs[net] = leaf[1]
            continue
        value = new.value(net)
        if value in (0, MASK) and prove_constant(new, net, 1 if value else 0):
            cuts[net] = {"constant": 1 if value else 0}
            continue
        candidates = []
        if value not in (0, MASK):
            for other in by_value.get(value, []):
                result = prove_equal(new, net, base, other)
                if result:
                    candidates.append(other)
                elif result is False:
                    refuted += 1
        # Keep only base nets with a free load within the fanout limit
        # A leaf has nowhere deeper to go, so its full copies stay, and the patch buffers them.
        roomy = [other for other in candidates if len(base.loads.get(other, [])) < FANOUT_LIMIT]
        if roomy or (candidates and leaf is not None):
            cuts[net] = {"base_nets": sorted(roomy or candidates)}
            continue
        full += len(candidates)
        candidates = []

        # Take the complement of a base net, at the cost of an inversion inside the patch
        if value not in (0, MASK) and net not in outputs:
            for other in by_value.get(~value & MASK, []):
                result = prove_equal(new, net, base, other, invert=True)
                if result:
                    candidates.append(other)
                elif result is False:
                    refuted += 1
        roomy = [other for other in candidates if len(base.loads.get(other, [])) < FANOUT_LIMIT]
        if roomy:
            cuts[net + "~"] = {"base_nets": sorted(roomy), "inverts": net}
            inverted[net] = net + "~"
            continue
        full += len(candidates)
        if leaf is not None:
            sys.exit("cones: %s is a leaf %s with no equal net in the base" % (net, leaf))
        inst, pin = new.driver[net]
        gates[inst] = {"master": new.masters[inst], "pins": dict(new.insts[inst])}
        for name in new.input_pins(inst):
            stack.append(new.insts[inst][name])
    log("%d cut nets, %d patch gates before mapping, %d candidates refuted by proof, %d proved but at the fanout limit"
        % (len(cuts), len(gates), refuted, full))

    # Write the patch logic as a module over the cut nets
    def port(net):
        return "p_" + hashlib.sha256(net.encode()).hexdigest()[:10]

    # Outputs that a cut net gives directly need no gate
    direct = {net: cuts[net] for net in outputs if net in cuts}
    module_outputs = sorted(net for net in outputs if net not in cuts)
    inputs = sorted(cuts) + sorted(flop_outputs)
    internal = set()
    lines = ["module patch_logic (%s);" % ", ".join([port(n) for n in inputs] + [port(n) for n in module_outputs])]
    for net in inputs:
        lines.append("  input %s;" % port(net))
    for net in module_outputs:
        lines.append("  output %s;" % port(net))
    for inst, gate in sorted(gates.items()):
        for pin, net in gate["pins"].items():
            if net not in cuts and net not in outputs and net not in flop_outputs:
                internal.add(net)
    internal.update(inverted)
    for net in sorted(internal):
        lines.append("  wire %s;" % port(net))
    for net, key in sorted(inverted.items()):
        lines.append("  assign %s = ~%s;" % (port(net), port(key)))
    for inst, gate in sorted(gates.items()):
        master = gate["master"]
        for pin, (direction, function) in cells[master]["pins"].items():
            if direction != "output" or pin not in gate["pins"]:
                continue
            values = {name: port(gate["pins"][name]) for name in new.input_pins(inst)}
            lines.append("  assign %s = %s;" % (port(gate["pins"][pin]), verilog(parse_function(function), values)))
    lines.append("endmodule")
    open(os.path.join(args.out, "patch_logic.v"), "w").write("\n".join(lines) + "\n")

    # Keep only the spare masters in a run-time copy of the Liberty
    header_end = liberty_text.find("\n  cell (")
    library = liberty_text[:header_end]
    for name in SPARE_LOGIC:
        library += "\n  cell (%s) {%s" % (name, cells[name]["body"])
    library += "\n}\n"
    spare_liberty = os.path.join(args.out, "spare_logic.lib")
    open(spare_liberty, "w").write(library)

    # Map onto the spare masters
    script = ("read_verilog %s; synth -top patch_logic -flatten; abc -liberty %s; opt_clean; "
              "stat -liberty %s; write_verilog -noattr %s; write_json %s"
              % (os.path.join(args.out, "patch_logic.v"), spare_liberty, spare_liberty,
                 os.path.join(args.out, "patch_mapped.v"), os.path.join(args.out, "patch_mapped.json")))
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.out, "map.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode:
        sys.exit("cones: mapping failed, see %s" % os.path.join(args.out, "map.log"))
    mapped = json.load(open(os.path.join(args.out, "patch_mapped.json")))["modules"]["patch_logic"]
    port_net = {port(n): n for n in inputs + module_outputs}
    names = {}
    for name, entry in sorted(mapped["netnames"].items(), key=lambda item: item[0] not in port_net):
        for bit in entry["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    patch_gates = []
    for cell_name, cell in sorted(mapped["cells"].items()):
        connections = {}
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            if isinstance(bit, str):
                connections[pin] = {"constant": int(bit)}
            else:
                name = names[bit]
                connections[pin] = {"net": port_net.get(name, name)}
        patch_gates.append({"master": cell["type"], "pins": connections})
    for gate in patch_gates:
        if gate["master"] not in SPARE_LOGIC:
            sys.exit("cones: %s is not a spare master" % gate["master"])
    # Outputs that the mapping ties straight to an input or a constant
    aliases = {}
    for name, entry in mapped["netnames"].items():
        if name in port_net and port_net[name] in module_outputs:
            bit = entry["bits"][0]
            source = names.get(bit) if isinstance(bit, int) else None
            if isinstance(bit, str):
                aliases[port_net[name]] = {"constant": int(bit)}
            elif source in port_net and port_net[source] not in module_outputs:
                aliases[port_net[name]] = {"net": port_net[source]}
    log("%d patch gates after mapping onto %s" % (len(patch_gates), ", ".join(SPARE_LOGIC)))

    # Prove the mapped patch equal to the new netlist's cones
    with open(os.path.join(args.out, "gates.json"), "w") as handle:
        json.dump({"gates": patch_gates, "aliases": aliases, "cuts": cuts, "flop_outputs": flop_outputs,
                   "outputs": module_outputs}, handle, indent=1)
    proof = prove_mapped(new, cuts, flop_outputs, module_outputs, patch_gates, aliases, cells)
    log("mapped patch against the new cones: %s" % proof)
    if proof != "proved":
        sys.exit("cones: the mapped patch is not proved equal")

    record = {
        "added": {r: {"master": new.masters[r], "pins": new.insts[r]} for r in added},
        "changed": [{"register": r, "pin": p} for r, p in changed],
        "cuts": cuts,
        "outputs": outputs,
        "direct": direct,
        "flop_outputs": flop_outputs,
        "aliases": aliases,
        "gates": patch_gates,
        "registers_compared": compared,
    }
    with open(os.path.join(args.out, "cones.json"), "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    log("wrote %s" % os.path.join(args.out, "cones.json"))


def verilog(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~(%s)" % verilog(node[1], values)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog(node[1], values), operator, verilog(node[2], values))


# Each output of the mapped gates, over the cut nets, against the new netlist over its leaves
def prove_mapped(new, cuts, flop_outputs, outputs, patch_gates, aliases, cells):
    definitions = []
    leaves = {}
    cut_names = {}
    for net, cut in cuts.items():
        if "constant" in cut:
            cut_names[net] = "true" if cut["constant"] else "false"
        elif "inverts" in cut:
            cut_names[net] = "(not %s)" % formula(new, cut["inverts"], definitions, leaves, 100000)
        else:
            cut_names[net] = formula(new, net, definitions, leaves, 100000)
    for net in flop_outputs:
        cut_names[net] = formula(new, net, definitions, leaves, 100000)
    driven = {}
    for gate in patch_gates:
        for pin, connection in gate["pins"].items():
            if cells[gate["master"]]["pins"][pin][0] == "output":
                driven[connection["net"]] = (gate, pin)
    names = {}

    def name_of(net, depth=0):
        if net in cut_names:
            return cut_names[net]
        if net in names:
            return names[net]
        if net in aliases:
            alias = aliases[net]
            return ("true" if alias["constant"] else "false") if "constant" in alias else name_of(alias["net"])
        gate, pin = driven[net]
        values = {}
        for other, connection in gate["pins"].items():
            if cells[gate["master"]]["pins"][other][0] != "input":
                continue
            values[other] = ("true" if connection["constant"] else "false") if "constant" in connection \
                else name_of(connection["net"])
        body = smt(parse_function(cells[gate["master"]]["pins"][pin][1]), values)
        name = "m%d" % len(definitions)
        definitions.append("(define-fun %s () Bool %s)" % (name, body))
        names[net] = name
        return name

    checks = {}
    for net in outputs:
        checks[net] = "(not (= %s %s))" % (name_of(net), formula(new, net, definitions, leaves, 100000))
    answers = {}
    for net, check in sorted(checks.items()):
        text = ["(set-logic QF_UF)"] + ["(declare-const %s Bool)" % n for n in sorted(leaves)] + definitions
        text += ["(assert %s)" % check, "(check-sat)"]
        result = subprocess.run(["z3", "-in", "-T:300"], input="\n".join(text), capture_output=True, text=True)
        answers[net] = result.stdout.strip()
        log("output %s: %s" % (net, {"unsat": "proved", "sat": "refuted"}.get(answers[net], answers[net])))
    if all(answer == "unsat" for answer in answers.values()):
        return "proved"
    return "refuted" if "sat" in answers.values() else "undecided"



if __name__ == "__main__":
    main()
