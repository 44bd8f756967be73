#!/usr/bin/env python3
# Functional change between two synthesized netlists

import hashlib
import math
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


CONTROL_PINS = ("CLK", "RESET_B", "SET_B")


def log(text):
    print(f"eco cones: {text}", flush=True)


# Pin directions and sequential cells of the Liberty views
def read_liberty(paths):
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    cell_depth = depth
                match_pin = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match_pin and cell:
                    pin = match_pin.group(1)
                match_bus = re.match(r'bus\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match_bus and cell:
                    pin = match_bus.group(1)
                match_direction = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match_direction and cell and pin:
                    directions[cell][pin] = match_direction.group(1)
                match_function = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match_function and cell and pin and depth - cell_depth == 2:
                    functions.setdefault(cell, {})[pin] = match_function.group(1)
                if cell and re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', stripped):
                    sequential.add(cell)
                depth += line.count("{") - line.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return directions, functions, sequential


# Ports, cells and their connections of a flat gate-level netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    cells = {}
    statements = re.findall(r"((?:\\\S+|[^;\\])+);", body)
    for statement in statements:
        statement = statement.strip()
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if match:
            direction, high, low, names = match.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if re.match(r"wire\b", statement):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"eco cones: {path}: statement not understood: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections, re.S):
            net = net.strip()
            if net:
                pins[pin] = unescape(net)
        cells[unescape(name)] = (master, pins)
    return ports, cells


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


# Random patterns of the register outputs and ports
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


# A Liberty function as a tree, with ! and ' before & (or a space) before ^ before |
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^()+*']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise SystemExit(f"eco cones: Liberty function '{text}' ends too early")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = either()
            if take() != ")":
                raise SystemExit(f"eco cones: Liberty function '{text}' has an open bracket")
        elif token in ("0", "1"):
            tree = ("constant", token == "1")
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            tree = ("pin", token)
        else:
            raise SystemExit(f"eco cones: Liberty function '{text}' has '{token}' where a pin belongs")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def both():
        terms = [primary()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        tree = both()
        while peek() == "^":
            take()
            tree = ("xor", [tree, both()])
        return tree

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = either()
    if position != len(tokens):
        raise SystemExit(f"eco cones: Liberty function '{text}' has more after its end")
    return tree


# Value of a function tree over the random patterns of its pins
def evaluate(tree, values):
    kind, operand = tree
    if kind == "pin":
        return values[operand]
    if kind == "constant":
        return MASK if operand else 0
    if kind == "not":
        return ~evaluate(operand, values) & MASK
    parts = [evaluate(part, values) for part in operand]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


# SMT-LIB term of a function tree, its pins named by their terms
def smt_term(tree, terms):
    kind, operand = tree
    if kind == "pin":
        return terms[operand]
    if kind == "constant":
        return "true" if operand else "false"
    if kind == "not":
        return f"(not {smt_term(operand, terms)})"
    return f"({kind} " + " ".join(smt_term(part, terms) for part in operand) + ")"


def leaf_value(name):
    random = __import__("random").Random(hashlib.sha1(name.encode()).digest())
    return random.getrandbits(PATTERNS)


class Design:
    def __init__(self, path, directions, functions, sequential):
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.trees = {}
        self.sequential = sequential
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise SystemExit(f"eco cones: {path}: no Liberty view of {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco cones: {path}: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def is_state(self, name):
        return self.cells[name][0] in self.sequential

    # Whether a net is a leaf of the cones: a constant, a port, or the output of a register, a macro or a
    # cell without a function
    def is_leaf(self, net):
        if net not in self.driver:
            return True
        name, pin = self.driver[net]
        master = self.cells[name][0]
        return self.is_state(name) or pin not in self.functions.get(master, {})

    # Kind of a leaf net, the same in both netlists for the same register, port or constant
    def leaf(self, net):
        if re.fullmatch(r"1'b[01]", net):
            return "constant:" + net[-1]
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return "port:" + net
            return "undriven:" + net
        name, pin = self.driver[net]
        return f"state:{name}:{pin}"

    # Function tree of a cell's output pin
    def tree(self, name, pin):
        master = self.cells[name][0]
        if (master, pin) not in self.trees:
            self.trees[(master, pin)] = parse_function(self.functions[master][pin])
        return self.trees[(master, pin)]

    # Value of a net over the random patterns of register outputs, ports and constants
    # Nets of equal value in both netlists are taken as equal; the equivalence check of the final netlist
    # proves it
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if self.is_leaf(net):
            kind = self.leaf(net)
            if kind.startswith("constant:"):
                result = MASK if kind.endswith("1") else 0
            else:
                result = leaf_value(kind)
        else:
            name, pin = self.driver[net]
            values = {p: self.signature(n) for p, n in self.input_pins(name).items()}
            result = evaluate(self.tree(name, pin), values)
        self.memo[net] = result
        return result

    # SMT-LIB definitions of the nets behind a net, with its leaves as free constants
    def smt(self, net, prefix, leaves, lines, done):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in done:
                continue
            if self.is_leaf(current):
                done[current] = smt_leaf(self.leaf(current), leaves)
                continue
            name, pin = self.driver[current]
            inputs = self.input_pins(name)
            missing = [n for n in inputs.values() if n not in done]
            if missing:
                stack.append(current)
                stack.extend(missing)
                continue
            symbol = f"{prefix}{len(done)}"
            term = smt_term(self.tree(name, pin), {p: done[n] for p, n in inputs.items()})
            lines.append(f"(define-fun {symbol} () Bool {term})")
            done[current] = symbol
        return done[net]

    def input_pins(self, name):
        master, pins = self.cells[name]
        return {p: n for p, n in pins.items() if self.directions[master][p] == "input"}

    # Logic cells behind a set of nets, up to registers, ports and constants
    def cone(self, nets):
        found = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            if name in seen or self.is_state(name):
                continue
            seen.add(name)
            found.append(name)
            stack.extend(self.input_pins(name).values())
        return found


def smt_leaf(kind, leaves):
    if kind == "constant:1":
        return "true"
    if kind == "constant:0":
        return "false"
    if kind not in leaves:
        leaves[kind] = f"leaf{len(leaves)}"
    return leaves[kind]


# Prove the inputs of registers equal in both netlists with the solver, all in one run
def prove_equal(old, new, registers):
    leaves = {}
    lines = []
    old_done = {}
    new_done = {}
    checks = []
    for register in registers:
        for pin, net in sorted(new.input_pins(register).items()):
            old_net = old.input_pins(register)[pin]
            left = old.smt(old_net, "old", leaves, lines, old_done)
            right = new.smt(net, "new", leaves, lines, new_done)
            checks.append((register, pin, left, right))
    script = ["(set-logic QF_UF)"]
    script += [f"(declare-const {symbol} Bool)" for symbol in leaves.values()]
    script += lines
    for register, pin, left, right in checks:
        script += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
    result = subprocess.run(["z3", "-in"], input="\n".join(script) + "\n", capture_output=True, text=True,
                            timeout=600)
    answers = result.stdout.split()
    if result.returncode not in (0, 1) or len(answers) != len(checks) or any(a not in ("sat", "unsat") for a in answers):
        raise SystemExit(f"eco cones: the solver gave no answer for every register input: {result.stderr[:400]}")
    return [(register, pin) for (register, pin, _, _), answer in zip(checks, answers) if answer == "sat"]


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) < 7:
        raise SystemExit("usage: eco_cones.py OLD.v NEW.v LAYOUT.v OUT.tcl PREFIXES LIBERTY...")
    old_path, new_path, layout_path, out_path, prefixes = sys.argv[1:6]
    prefixes = prefixes.split(",")
    directions, functions, sequential = read_liberty(sys.argv[6:])
    log(f"{len(directions)} cells in the Liberty views, {len(sequential)} of them sequential")
    old = Design(old_path, directions, functions, sequential)
    new = Design(new_path, directions, functions, sequential)
    log(f"{old_path}: {len(old.cells)} cells; {new_path}: {len(new.cells)} cells")

    # Compare every register's and macro's inputs, the clock aside
    old_state = {n for n in old.cells if old.is_state(n)}
    new_state = {n for n in new.cells if new.is_state(n)}
    removed = sorted(old_state - new_state)
    added = sorted(new_state - old_state)
    changed = {}
    for name in sorted(new_state & old_state):
        if re.sub(r"_\d+$", "", old.cells[name][0]) != re.sub(r"_\d+$", "", new.cells[name][0]):
            changed[name] = sorted(new.input_pins(name))
            continue
        pins = [p for p, n in new.input_pins(name).items() if new.signature(n) != old.signature(old.input_pins(name).get(p, ""))]
        if pins:
            changed[name] = sorted(pins)
    # Prove the registers of the patched units that random patterns found equal
    # Random patterns rarely reach one address of a decoder, so those registers need a proof
    candidates = [n for n in sorted(new_state & old_state) if n not in changed and any(n.startswith(p) for p in prefixes)]
    differing = prove_equal(old, new, candidates)
    log(f"{len(candidates)} registers of {' '.join(prefixes)} checked by the solver, {len(differing)} inputs differ")
    for register, pin in differing:
        changed.setdefault(register, []).append(pin)
    # A new register takes the clock and reset nets of a like register in the layout, so only its data
    # inputs need cones
    for name in added:
        changed[name] = sorted(p for p in new.input_pins(name) if p not in CONTROL_PINS)
    outputs = sorted(p for p, d in new.ports.items() if d == "output")
    changed_outputs = [p for p in outputs if new.signature(p) != old.signature(p)]
    log(f"{len(changed)} registers to change ({len(added)} new), {len(removed)} removed, "
        f"{len(changed_outputs)} output ports changed")
    for name in sorted(changed):
        log(f"  {'new' if name in added else 'changed'} {name}: {' '.join(changed[name])}")
    if removed or changed_outputs:
        raise SystemExit(f"eco cones: removed registers {removed} or changed outputs {changed_outputs} are not handled")

    # Cells of the new cones, and the old cells that only the changed pins read
    new_roots = [new.input_pins(r)[p] for r, pins in changed.items() for p in pins]
    new_cone = new.cone(new_roots)
    old_roots = [old.input_pins(r)[p] for r, pins in changed.items() if r in old.cells for p in pins]
    kept_roots = []
    for name in old.cells:
        for pin, net in old.input_pins(name).items():
            if not (name in changed and pin in changed[name]):
                kept_roots.append(net)
    kept_roots += [p for p in outputs]
    old_dead = set(old.cone(old_roots)) - set(old.cone(kept_roots))
    log(f"new cones: {len(new_cone)} logic cells; old cells read only by the changed pins: {len(old_dead)}")

    # Leaves of the new cones
    leaves = {}
    for name in new_cone:
        for net in new.input_pins(name).values():
            if net in new.driver and new.driver[net][0] in new_cone:
                continue
            leaves[net] = new.leaf(net)
    for register, pins in changed.items():
        for pin in pins:
            net = new.input_pins(register)[pin]
            if net not in new.driver or new.driver[net][0] not in new_cone:
                leaves[net] = new.leaf(net)

    # Each new register's model: a register of the old netlist with the same clock and reset
    models = {}
    for register in added:
        master, pins = new.cells[register]
        best = None
        for name in sorted(old_state):
            if old.cells[name][0] != master:
                continue
            same = all(new.signature(pins[p]) == old.signature(old.cells[name][1].get(p, ""))
                       for p in pins if p in CONTROL_PINS)
            if same:
                best = name
                prefix = register.split("[")[0]
                if name.startswith(prefix):
                    break
        if best is None:
            raise SystemExit(f"eco cones: no register of the old netlist has the clock and reset of {register}")
        models[register] = best

    # Write the change for the layout stage
    with open(out_path, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {old_path} and {new_path}\n")
        out.write("set eco_registers {\n")
        for register in sorted(changed):
            kind = "new" if register in added else "changed"
            master = new.cells[register][0]
            pins = " ".join(f"{p} {tcl_word(new.input_pins(register)[p])}" for p in changed[register])
            model = models.get(register, "")
            out.write(f"    {tcl_word(register)} {{kind {kind} master {master} model {tcl_word(model)} pins {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in new_cone:
            master, pins = new.cells[name]
            connections = " ".join(f"{p} {tcl_word(n)}" for p, n in sorted(pins.items()))
            out.write(f"    {tcl_word(name)} {{master {master} pins {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net, signature in sorted(leaves.items()):
            kind, _, rest = signature.partition(":")
            if kind == "state":
                instance, _, pin = rest.rpartition(":")
                out.write(f"    {tcl_word(net)} {{kind state instance {tcl_word(instance)} pin {pin}}}\n")
            elif kind == "port":
                out.write(f"    {tcl_word(net)} {{kind port port {tcl_word(rest)}}}\n")
            elif kind == "constant":
                out.write(f"    {tcl_word(net)} {{kind constant value {rest}}}\n")
            else:
                raise SystemExit(f"eco cones: leaf {net} is {signature}")
        out.write("}\n")
        out.write(f"set eco_old_dead {len(old_dead)}\n")
    log(f"wrote {out_path}")

    # Bounds of the change in the layout, from the synthesized netlists and the start layout's netlist
    # Only cells of the old cones can go, and only nets at a new, changed or old cone cell can be routed
    # again. The layout holds more cells and nets than synthesis gave (repair, tree and scan buffers), so
    # each synthesized figure is scaled by the start layout's own ratio.
    old_cone = old.cone(old_roots)
    nets = set()
    for name in new_cone + sorted(changed):
        nets.update(new.cells[name][1].values())
    for name in old_cone:
        nets.update(old.cells[name][1].values())
    nets = {n for n in nets if not re.fullmatch(r"1'b[01]", n)}
    ports_read = sorted({leaf[5:] for leaf in leaves.values() if leaf.startswith("port:")
                         and not old.loads.get(leaf[5:])})
    log(f"newly read input ports: {' '.join(ports_read) if ports_read else 'none'}")
    _, layout_cells = read_netlist(layout_path)
    layout_logic = {n: c for n, c in layout_cells.items() if not re.search(r"__(fill|tapvpwrvgnd|decap)_", c[0])}
    layout_nets = {n for _, pins in layout_logic.values() for n in pins.values()}
    synth_nets = {n for _, pins in old.cells.values() for n in pins.values()}
    cell_ratio = len(layout_logic) / len(old.cells)
    net_ratio = len(layout_nets) / len(synth_nets)
    log(f"start layout: {len(layout_logic)} cells and {len(layout_nets)} nets against {len(old.cells)} and "
        f"{len(synth_nets)} synthesized, ratios {cell_ratio:.3f} and {net_ratio:.3f}")
    synthesized = {"cells_added": len(new_cone) + len(added) + len(ports_read), "cells_removed": len(old_cone),
                   "nets_rerouted": len(nets)}
    log("synthesized change: " + ", ".join(f"{k} {v}" for k, v in synthesized.items()))
    bounds = {"cells_added": math.ceil(synthesized["cells_added"] * cell_ratio),
              "cells_removed": math.ceil(synthesized["cells_removed"] * cell_ratio),
              "cells_moved": 0,
              "nets_rerouted": math.ceil(synthesized["nets_rerouted"] * net_ratio)}
    print("CHANGE BOUNDS: " + ", ".join(f"{k} {v}" for k, v in bounds.items()))
    print(f"SYNTHESIS DIFFERENCE: {len(added)} registers added, {len(changed) - len(added)} registers changed, "
          f"{len(new_cone)} logic cells in the new cones, {len(old_dead)} old logic cells read only by the changed pins")


if __name__ == "__main__":
    main()
