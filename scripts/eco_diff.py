#!/usr/bin/env python3
"""Functional ECO patch: the cones of a new netlist that a routed layout lacks."""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# Flop masters and the pins that carry the next state
STATE_PINS = {"D", "DE"}
SCAN_PINS = {"SCD", "SCE"}


def stable_random(key):
    """The same random word for the same key in both netlists."""
    words = []
    seed = key.encode()
    while len(words) * 32 < PATTERNS:
        seed = hashlib.sha256(seed).digest()
        words.append(seed)
    return int.from_bytes(b"".join(words), "little") & MASK


# Liberty functions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|^()'+*]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token) if token not in ("1", "0") else ("const", int(token))
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            raise ValueError(f"cannot read function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("&", "*") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(path):
    """Output functions of the combinational cells, and the sequential cells."""
    functions = {}
    sequential = set()
    cell = None
    pin = None
    direction = None
    depth = 0
    cell_depth = None
    pin_depth = None
    with open(path) as liberty:
        for line in liberty:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and depth == 1:
                cell = match.group(1)
                cell_depth = depth
                functions[cell] = {}
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and cell is not None and depth == cell_depth + 1:
                pin = match.group(1)
                pin_depth = depth
                direction = None
            if cell is not None and re.match(r"(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\b", stripped):
                sequential.add(cell)
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match:
                    direction = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match and direction == "output":
                    functions[cell][pin] = parse_function(match.group(1))
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return functions, sequential


# Netlists
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_connection(text):
    """Nets of a pin connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in text[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                depth += char == "{"
                depth -= char == "}"
                current += char
        parts.append(current)
        nets = []
        for part in parts:
            nets.extend(split_connection(part))
        return nets
    return [clean(text)]


def read_netlist(path):
    """Cells as {name: (master, {pin: [nets]})}, and the port names."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    buses = {}
    cells = {}
    for statement in re.split(r";(?=\s)", body):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            for name in match.group(5).split(","):
                name = clean(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    buses[name] = (high, low)
                    bits = [f"{name}[{index}]" for index in range(high, low - 1, -1)]
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        ports[bit] = kind
            continue
        match = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)", connections, re.S):
            nets = split_connection(net)
            expanded = []
            for item in nets:
                if item in buses:
                    high, low = buses[item]
                    expanded.extend(f"{item}[{index}]" for index in range(high, low - 1, -1))
                else:
                    expanded.append(item)
            pins[pin] = expanded
        cells[name] = (master, pins)
    return cells, ports


# Synthesis names a register after its output and the kind of flop, as in
# "u_regs.word[3]$_DFFE_PP0P_"; the kind changes when a reset goes
REGISTER_KIND = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]+_$")


def register_stem(name):
    return REGISTER_KIND.sub("", name)


class Netlist:
    def __init__(self, path, functions, sequential, renames=None):
        self.cells, self.ports = read_netlist(path)
        # Registers named as in another netlist, matched by their stems
        if renames is not None:
            for name in list(self.cells):
                master, pins = self.cells[name]
                if master in sequential and "GCLK" not in pins:
                    other = renames.get(register_stem(name))
                    if other is not None and other != name:
                        if other in self.cells:
                            raise SystemExit(f"eco_diff: {name} and {other} share a stem")
                        self.cells[other] = self.cells.pop(name)
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = self.output_pins(master, pins)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in outputs:
                        self.driver[net] = (name, pin, bit, len(nets))
                    else:
                        self.loads[net].append((name, pin))
        self.values = {}

    def output_pins(self, master, pins):
        if master in self.functions and master not in self.sequential:
            return set(self.functions[master])
        if master in self.sequential or master in self.functions:
            return {pin for pin in pins if pin in ("Q", "Q_N", "GCLK")}
        return {pin for pin in pins if pin.startswith("dout")}

    def is_register(self, name):
        master = self.cells[name][0]
        return master in self.sequential and "GCLK" not in self.cells[name][1]

    def value(self, net):
        """Signature of a net over the random patterns, evaluated on demand."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = stable_random(f"port {current}") if current in self.ports else 0
                stack.pop()
                continue
            name, pin, bit, width = source
            master, pins = self.cells[name]
            if master in self.sequential or master not in self.functions:
                self.values[current] = stable_random(f"state {name} {pin} {bit}")
                stack.pop()
                continue
            waiting = [pins[input_pin][0] for input_pin in pins if input_pin not in self.functions[master]
                       and pins[input_pin] and pins[input_pin][0] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {input_pin: self.values[nets[0]] for input_pin, nets in pins.items()
                      if input_pin not in self.functions[master] and nets}
            self.values[current] = evaluate(self.functions[master][pin], inputs)
            stack.pop()
        return self.values[net]

    def support(self, net):
        """Registers, macro outputs and ports that a net depends on, through its logic."""
        if not hasattr(self, "supports"):
            self.supports = {}
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.supports[current] = frozenset([f"port {current}"]) if current in self.ports else frozenset()
                stack.pop()
                continue
            name, pin, bit, width = source
            master, pins = self.cells[name]
            if master in self.sequential or master not in self.functions:
                self.supports[current] = frozenset([f"state {name} {pin} {bit}"])
                stack.pop()
                continue
            inputs = [nets[0] for input_pin, nets in pins.items() if input_pin not in self.functions[master] and nets]
            waiting = [item for item in inputs if item not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            self.supports[current] = frozenset().union(*[self.supports[item] for item in inputs])
            stack.pop()
        return self.supports[net]

    def next_state(self, name):
        master, pins = self.cells[name]
        data = self.value(pins["D"][0])
        if "DE" in pins:
            held = self.value(pins["Q"][0])
            enable = self.value(pins["DE"][0])
            data = (data & enable) | (held & ~enable & MASK)
        return data


def tcl_word(text):
    return "{" + str(text) + "}"


def tcl_reference(reference):
    if "new" in reference:
        return tcl_word("new " + tcl_word(reference["new"]))
    if "const" in reference:
        return tcl_word("const " + reference["const"])
    kind = "tie" if "tie" in reference else "net"
    return tcl_word(kind + " " + tcl_word(" ".join(tcl_word(name) for name in reference["candidates"])))


def write_tcl(patch, path):
    """The patch as Tcl lists, each name in braces."""
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_diff.py, do not edit\n")
        out.write("set eco_gates {\n")
        for name, gate in sorted(patch["gates"].items()):
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(gate["pins"].items()))
            flops = " ".join(tcl_word(flop) for flop in gate["flops"])
            out.write(f"  {{{tcl_word(name)} {gate['master']} {{{pins}}} {{{flops}}}}}\n")
        out.write("}\nset eco_flops {\n")
        for flop in patch["flops"]:
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(flop["pins"].items()))
            out.write(f"  {{{tcl_word(flop['name'])} {flop['master']} {tcl_word(flop['gate'])} {{{pins}}} {tcl_word(flop['output'].get('new', ''))}}}\n")
        out.write("}\nset eco_cells {\n")
        for cell in patch["cells"]:
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(cell["pins"].items()))
            out.write(f"  {{{tcl_word(cell['name'])} {cell['master']} {{{pins}}}}}\n")
        out.write("}\nset eco_rewires {\n")
        for rewire in patch["rewires"]:
            out.write(f"  {{{tcl_word(rewire['inst'])} {rewire['pin']} {tcl_reference(rewire['ref'])}}}\n")
        out.write("}\n")
        # New registers on a clock root, for the layout to hang on its tree
        if patch.get("tree_flops"):
            out.write("set eco_tree_flops {\n")
            for flop in patch["tree_flops"]:
                pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(flop["pins"].items()))
                near = " ".join(tcl_word(name) for name in flop["near"])
                out.write(f"  {{{tcl_word(flop['name'])} {flop['master']} {flop['clock']} {{{pins}}} {tcl_word(flop['output'].get('new', ''))} {{{near}}}}}\n")
            out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", help="the same patch as Tcl lists for the layout script")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--patch-netlist", help="gates that drive some registers' pins in place of their copied cones")
    parser.add_argument("--patch-bindings", help="each patch port's register, as JSON")
    parser.add_argument("--by-stem", action="store_true",
                        help="match registers by name without the flop kind that synthesis appends")
    parser.add_argument("--cut-netlist", help="gates whose outputs take the loads of base nets that compute a function")
    parser.add_argument("--cut-bindings", help="each cut port's function, net or the function whose loads it takes, as JSON")
    parser.add_argument("--tree-clock", action="append", default=[], metavar="CELL=CLOCK",
                        help="a clock root cell of the new netlist whose new registers join that clock's tree")
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, functions, sequential)
    renames = None
    if arguments.by_stem:
        renames = {}
        for name, (master, pins) in base.cells.items():
            if master in sequential and "GCLK" not in pins:
                stem = register_stem(name)
                if stem in renames:
                    raise SystemExit(f"eco_diff: {renames[stem]} and {name} of the base share a stem")
                renames[stem] = name
    new = Netlist(arguments.new, functions, sequential, renames)
    tree_clocks = dict(item.split("=", 1) for item in arguments.tree_clock)

    # An earlier ECO may have made a spare flop into a register, which keeps
    # the spare's name: a new register whose next state, reset and clock gate
    # match those of exactly one base register that the new netlist lacks is
    # that register
    if arguments.by_stem:
        def gate_of(netlist, name):
            source = netlist.driver.get(netlist.cells[name][1]["CLK"][0])
            if source is None or "GCLK" not in netlist.cells[source[0]][1]:
                return None
            return source[0]

        def reset_of(netlist, name):
            pins = netlist.cells[name][1]
            return tuple(netlist.value(pins[pin][0]) if pin in pins else None for pin in ("RESET_B", "SET_B"))

        base_registers = {name for name in base.cells if base.is_register(name)}
        new_registers = {name for name in new.cells if new.is_register(name)}
        unmatched = sorted(base_registers - new_registers)
        taken = {}
        for name in sorted(new_registers - base_registers):
            gate = gate_of(new, name)
            if gate is None:
                continue
            state = new.next_state(name)
            reset = reset_of(new, name)
            found = [other for other in unmatched
                     if (gate_of(base, other) or "").startswith(gate) and base.next_state(other) == state
                     and reset_of(base, other) == reset]
            if len(found) == 1 and found[0] not in taken.values():
                taken[name] = found[0]
        if taken:
            for name, other in sorted(taken.items()):
                print(f"eco_diff: {name} is {other} of the base")
                renames[register_stem(name)] = other
            new = Netlist(arguments.new, functions, sequential, renames)
    print(f"eco_diff: base {len(base.cells)} cells, new {len(new.cells)} cells", flush=True)

    # Registers by name
    base_registers = {name for name in base.cells if base.is_register(name)}
    new_registers = {name for name in new.cells if new.is_register(name)}
    added = sorted(new_registers - base_registers)
    lost = sorted(base_registers - new_registers)
    print(f"eco_diff: {len(added)} new registers, {len(lost)} registers of the base not in the new netlist", flush=True)
    spares = [name for name in lost if name.startswith("spare_")]
    for name in lost:
        if not name.startswith("spare_"):
            print(f"eco_diff: not in the new netlist: {name}")
    print(f"eco_diff: {len(spares)} of them spares")

    # A cut: the base nets that compute a function of the base's registers
    # given in the cut's bindings, and their complements, whose loads a cut
    # netlist's outputs drive instead. The base is then timed as patched, so
    # that the logic behind the cut, which takes the new function from there,
    # needs no copy.
    cut = None
    if arguments.cut_netlist:
        with open(arguments.cut_bindings) as binding_file:
            cut_bindings = json.load(binding_file)["bindings"]
        cut_cells, cut_ports = read_netlist(arguments.cut_netlist)
        unbound = [port for port in cut_ports if port not in cut_bindings]
        if unbound:
            raise SystemExit(f"eco_diff: cut ports without a binding: {unbound[:5]}")
        cut_values = {}
        cut_supports = {}
        cut_nets = {}
        for port, binding in cut_bindings.items():
            if port not in cut_ports:
                raise SystemExit(f"eco_diff: the cut has no port {port}")
            if "function" in binding:
                values = {}
                support = set()
                for alias, stem in binding["inputs"].items():
                    register = (renames or {}).get(stem, stem)
                    if register not in base.cells or not base.is_register(register):
                        raise SystemExit(f"eco_diff: no register {stem} in the base for the cut's {port}")
                    values[alias] = base.value(base.cells[register][1]["Q"][0])
                    support.add(f"state {register} Q 0")
                cut_values[port] = evaluate(parse_function(binding["function"]), values)
                cut_supports[port] = frozenset(support)
                positive = [net for net in base.driver if base.value(net) == cut_values[port]]
                negative = [net for net in base.driver if base.value(net) == ~cut_values[port] & MASK]
                if not positive and not negative:
                    raise SystemExit(f"eco_diff: no base net computes the cut's {port}")
                cut_nets[port] = {True: positive, False: negative}
                print(f"eco_diff: the cut's {port} is {len(positive)} base nets and its complement {len(negative)}: "
                      + ", ".join(positive + negative))
            elif "net" in binding:
                net = binding["net"]
                if net not in new.driver and net not in new.ports:
                    raise SystemExit(f"eco_diff: no net {net} in the new netlist for the cut's {port}")
                cut_values[port] = new.value(net)
                cut_supports[port] = new.support(net)
        pending = list(cut_cells.items())
        while pending:
            waiting = []
            for name, (master, pins) in pending:
                inputs = {pin: nets[0] for pin, nets in pins.items() if pin not in functions[master]}
                if any(net not in cut_values for net in inputs.values()):
                    waiting.append((name, (master, pins)))
                    continue
                for pin, tree in functions[master].items():
                    cut_values[pins[pin][0]] = evaluate(tree, {input_pin: cut_values[net] for input_pin, net in inputs.items()})
                    cut_supports[pins[pin][0]] = frozenset().union(*[cut_supports[net] for net in inputs.values()])
            if len(waiting) == len(pending):
                raise SystemExit("eco_diff: the cut has a loop or an undriven net")
            pending = waiting

        # Each cut net's loads read the output of its polarity; a load that
        # drives another cut net of the same port goes dead instead
        moved = []
        for port, binding in cut_bindings.items():
            if "replaces" not in binding:
                continue
            source = binding["replaces"]
            if source not in cut_nets:
                raise SystemExit(f"eco_diff: the cut's {port} replaces {source}, which is no function")
            polarity = binding.get("polarity", True)
            all_cut = set(cut_nets[source][True] + cut_nets[source][False])
            for net in cut_nets[source][polarity]:
                for load, pin in list(base.loads[net]):
                    outputs = base.output_pins(*base.cells[load])
                    if any(base.cells[load][1][output][0] in all_cut for output in outputs if output in base.cells[load][1]):
                        continue
                    moved.append({"inst": load, "pin": pin, "port": port, "old": net})
        for source in cut_nets:
            for polarity in (True, False):
                if cut_nets[source][polarity] and not any(binding.get("replaces") == source and binding.get("polarity", True) == polarity
                                                         for binding in cut_bindings.values()):
                    raise SystemExit(f"eco_diff: no cut output takes the loads of {'' if polarity else 'the complement of '}{source}")
        base.values = {}
        if hasattr(base, "supports"):
            del base.supports
        base.support(next(iter(base.driver)))
        for item in moved:
            virtual = f"{item['old']}@cut@{item['port']}"
            master, pins = base.cells[item["inst"]]
            pins[item["pin"]] = [virtual]
            base.loads[item["old"]].remove((item["inst"], item["pin"]))
            base.values[virtual] = cut_values[item["port"]]
            base.supports[virtual] = cut_supports[item["port"]]
        cut = {"cells": cut_cells, "bindings": cut_bindings, "nets": cut_nets, "moved": moved}
        print(f"eco_diff: the cut of {len(cut_cells)} cells takes {len(moved)} loads of the base")

    # Every base net by its signature, ties first among equals
    by_signature = defaultdict(list)
    for net in list(base.driver) + [port for port, kind in base.ports.items() if kind == "input"]:
        source = base.driver.get(net)
        if source is not None and "GCLK" in base.cells[source[0]][1]:
            continue
        by_signature[base.value(net)].append(net)

    # Next states that differ
    # A next state that reads a new register has changed too, though random
    # patterns may seldom reach the condition that selects it
    added_keys = {f"state {name} Q 0" for name in added}
    changed = []
    grown = set()
    for name in sorted(new_registers & base_registers):
        data = new.cells[name][1]["D"][0]
        if (added_keys & new.support(data)) - base.support(base.cells[name][1]["D"][0]):
            grown.add(name)
        if base.next_state(name) != new.next_state(name) or name in grown:
            changed.append(name)
    print(f"eco_diff: {len(changed)} registers with a new next state", flush=True)

    # Copy the cone behind each new or changed input, stopping at nets that the
    # base already has. A net that is nearly constant over the patterns is not
    # trusted as a match, unless it is exactly constant and a tie drives it.
    cells = []
    copied = {}
    new_nets = {}
    flop_names = {}

    def trusted(signature):
        count = bin(signature).count("1")
        return 64 <= count <= PATTERNS - 64 or signature in (0, MASK)

    def reference(net):
        if net in new_nets:
            return {"new": new_nets[net]}
        source = new.driver.get(net)
        if source is not None and source[0] in added:
            new_nets[net] = arguments.prefix + "net_" + re.sub(r"\W", "_", net)
            return {"new": new_nets[net]}
        signature = new.value(net)
        matches = by_signature.get(signature, [])

        # Random patterns rarely reach a condition of many bits, so a net
        # that equals the new one on every pattern must also read the same
        # registers and ports, or it is no match
        if matches and signature not in (0, MASK):
            wanted = new.support(net)
            matches = [match for match in matches if base.support(match) == wanted]
        if matches and trusted(signature):
            if signature in (0, MASK):
                ties = [match for match in matches if match in base.driver and base.cells[base.driver[match][0]][0].endswith("conb_1")]
                if ties:
                    return {"tie": "LO" if signature == 0 else "HI", "candidates": ties[:400]}
            else:
                return {"candidates": matches[:400]}
        if source is None:
            raise SystemExit(f"eco_diff: net {net} has no driver and no match in the base")
        name, pin, bit, width = source
        master, pins = new.cells[name]
        if master in sequential or master not in functions:
            raise SystemExit(f"eco_diff: {net} comes from {name} ({master}), which the base lacks")
        new_nets[net] = arguments.prefix + f"net_{len(new_nets)}"
        if name not in copied:
            copied[name] = arguments.prefix + f"cell_{len(copied)}"
            entry = {"name": copied[name], "source": name, "master": master, "pins": {}}
            cells.append(entry)
            for input_pin, nets in pins.items():
                if input_pin in functions[master]:
                    continue
                entry["pins"][input_pin] = reference(nets[0])
            for output_pin in functions[master]:
                if output_pin in pins and pins[output_pin]:
                    output_net = pins[output_pin][0]
                    if output_net not in new_nets:
                        new_nets[output_net] = arguments.prefix + f"net_{len(new_nets)}"
                    entry["pins"][output_pin] = {"new": new_nets[output_net]}
        return {"new": new_nets[net]}

    # Clock gates of the new registers
    gates = {}
    flops = []
    tree_flops = []
    for name in added:
        master, pins = new.cells[name]
        clock = pins["CLK"][0]
        gate = new.driver.get(clock)
        if gate is not None and gate[0] in tree_clocks:
            # The base's registers that its next state reads, where the
            # layout may place it
            near = set()
            for pin in ("D", "DE"):
                if pin in pins:
                    for key in new.support(pins[pin][0]):
                        parts = key.split(" ")
                        if parts[0] == "state" and parts[1] in base.cells and parts[1] not in added:
                            near.add(parts[1])
            tree_flops.append({"name": name, "master": master, "clock": tree_clocks[gate[0]], "near": sorted(near),
                               "pins": {pin: reference(nets[0]) for pin, nets in pins.items() if pin in ("D", "DE", "RESET_B", "SET_B")},
                               "output": {"new": reference(pins["Q"][0])["new"]} if "Q" in pins else {}})
            continue
        if gate is None or "GCLK" not in new.cells[gate[0]][1]:
            raise SystemExit(f"eco_diff: new register {name} is clocked by {clock}, not by a clock gate")
        gate_name = gate[0]
        if gate_name not in gates:
            gate_master, gate_pins = new.cells[gate_name]
            gates[gate_name] = {"master": gate_master, "flops": []}
        gates[gate_name]["flops"].append(name)
        flops.append({"name": name, "master": master, "gate": gate_name,
                      "pins": {pin: reference(nets[0]) for pin, nets in pins.items() if pin in ("D", "DE", "RESET_B", "SET_B")},
                      "output": {"new": reference(pins["Q"][0])["new"]} if "Q" in pins else {}})
    for gate_name, gate in gates.items():
        gate_pins = new.cells[gate_name][1]
        gate["pins"] = {pin: reference(gate_pins[pin][0]) for pin in ("GATE", "SCE") if pin in gate_pins}

    # Registers that a patch netlist drives keep their old next state behind
    # the patch's gates, and their cones are not copied
    patched = {}
    if arguments.patch_netlist:
        with open(arguments.patch_bindings) as binding_file:
            bindings = json.load(binding_file)["bindings"]
        patch_cells, patch_ports = read_netlist(arguments.patch_netlist)
        for port, binding in bindings.items():
            if port not in patch_ports:
                raise SystemExit(f"eco_diff: the patch has no port {port}")
            register = binding.get("q") or binding.get("old") or binding.get("drive")
            if register not in base.cells and register not in added:
                raise SystemExit(f"eco_diff: no register {register} for the patch's {port}")
        unbound = [port for port in patch_ports if port not in bindings]
        if unbound:
            raise SystemExit(f"eco_diff: patch ports without a binding: {unbound[:5]}")

        def patch_reference(net):
            if net in bindings:
                binding = bindings[net]
                if "q" in binding:
                    register = binding["q"]
                    if register in added:
                        return reference(new.cells[register][1]["Q"][0])
                    return {"candidates": [base.cells[register][1]["Q"][0]]}
                if "old" in binding:
                    return {"candidates": [base.cells[binding["old"]][1][binding["pin"]][0]]}
            return {"new": arguments.prefix + "patch_" + re.sub(r"\W", "_", net)}

        # Simulate the patch on the base's patterns, the new registers' outputs
        # as in the new netlist, and hold each output to the new next state
        values = {}
        for port, binding in bindings.items():
            if "q" in binding:
                register = binding["q"]
                netlist = new if register in added else base
                values[port] = netlist.value(netlist.cells[register][1]["Q"][0])
            elif "old" in binding:
                values[port] = base.value(base.cells[binding["old"]][1][binding["pin"]][0])
        pending = list(patch_cells.items())
        while pending:
            waiting = []
            for name, (master, pins) in pending:
                inputs = {pin: nets[0] for pin, nets in pins.items() if pin not in functions[master]}
                if any(net not in values for net in inputs.values()):
                    waiting.append((name, (master, pins)))
                    continue
                for pin, tree in functions[master].items():
                    values[pins[pin][0]] = evaluate(tree, {input_pin: values[net] for input_pin, net in inputs.items()})
            if len(waiting) == len(pending):
                raise SystemExit("eco_diff: the patch has a loop or an undriven net")
            pending = waiting
        for port, binding in bindings.items():
            if "drive" in binding:
                register, pin = binding["drive"], binding["pin"]
                if values[port] != new.value(new.cells[register][1][pin][0]):
                    raise SystemExit(f"eco_diff: the patch's {port} differs from the new next state of {register}")
                patched[(register, pin)] = port
        for name, (master, pins) in patch_cells.items():
            entry = {"name": arguments.prefix + "read_" + name, "source": None, "master": master,
                     "pins": {pin: patch_reference(nets[0]) for pin, nets in pins.items()}}
            cells.insert(0, entry)
        print(f"eco_diff: patch of {len(patch_cells)} cells drives {len(patched)} register pins")

    # The cut's cells, their inputs from the base or from new cones, and the
    # loads that they take
    cut_rewires = []
    if cut is not None:
        for name, (master, pins) in cut["cells"].items():
            entry = {"name": arguments.prefix + "cut_" + name, "source": None, "master": master, "pins": {}}
            cells.insert(0, entry)
            for pin, nets in pins.items():
                net = nets[0]
                binding = cut["bindings"].get(net)
                if binding is None or "replaces" in binding:
                    entry["pins"][pin] = {"new": arguments.prefix + "cut_" + re.sub(r"\W", "_", net)}
                elif "function" in binding:
                    if not cut["nets"][net][True]:
                        raise SystemExit(f"eco_diff: the cut reads {net}, which no base net computes")
                    entry["pins"][pin] = {"candidates": cut["nets"][net][True]}
                else:
                    entry["pins"][pin] = reference(binding["net"])
        for item in cut["moved"]:
            cut_rewires.append({"inst": item["inst"], "pin": item["pin"],
                            "ref": {"new": arguments.prefix + "cut_" + re.sub(r"\W", "_", item["port"])}, "old": item["old"]})

    # New next states of the changed registers
    rewires = list(cut_rewires)
    held = 0
    for name in changed:
        master, pins = new.cells[name]
        base_master, base_pins = base.cells[name]
        if "DE" in pins and "DE" not in base_pins:
            # An enable flop in the new netlist, a plain one in the base: a
            # multiplexer in front of the base's D holds its output where
            # the enable is low
            output = arguments.prefix + f"hold_net_{held}"
            entry = {"name": arguments.prefix + f"hold_{held}", "source": None, "master": "sky130_fd_sc_hd__mux2_1",
                     "pins": {"X": {"new": output}}}
            held += 1
            cells.append(entry)
            entry["pins"]["A0"] = {"candidates": [base_pins["Q"][0]]}
            entry["pins"]["A1"] = reference(pins["D"][0])
            entry["pins"]["S"] = reference(pins["DE"][0])
            rewires.append({"inst": name, "pin": "D", "ref": {"new": output}, "old": base_pins["D"][0]})
            continue
        if ("DE" in pins) != ("DE" in base_pins):
            raise SystemExit(f"eco_diff: {name} is {base_master} in the base and {master} in the new netlist")
        for pin in ("D", "DE"):
            if pin not in pins:
                continue
            if (name, pin) in patched:
                port = patched.pop((name, pin))
                rewires.append({"inst": name, "pin": pin, "ref": {"new": arguments.prefix + "patch_" + re.sub(r"\W", "_", port)},
                                "old": base_pins[pin][0]})
            elif base.value(base_pins[pin][0]) != new.value(pins[pin][0]) or name in grown:
                rewires.append({"inst": name, "pin": pin, "ref": reference(pins[pin][0]), "old": base_pins[pin][0]})
    for (name, pin), port in patched.items():
        rewires.append({"inst": name, "pin": pin, "ref": {"new": arguments.prefix + "patch_" + re.sub(r"\W", "_", port)},
                        "old": base.cells[name][1][pin][0]})
        print(f"eco_diff: the patch also drives {name}/{pin}, whose next state the patterns did not tell apart")

    # Resets and sets: a register that has lost one holds the pin inactive
    # from a tie; one whose reset now comes from another net is rewired
    unreset = []
    for name in sorted(new_registers & base_registers):
        master, pins = new.cells[name]
        base_master, base_pins = base.cells[name]
        for pin in ("RESET_B", "SET_B"):
            if pin not in base_pins:
                if pin in pins:
                    raise SystemExit(f"eco_diff: {name} has {pin} in the new netlist only")
                continue
            if pin not in pins:
                rewires.append({"inst": name, "pin": pin, "ref": {"const": "HI"}, "old": base_pins[pin][0]})
                unreset.append(name)
            elif base.value(base_pins[pin][0]) != new.value(pins[pin][0]):
                rewires.append({"inst": name, "pin": pin, "ref": reference(pins[pin][0]), "old": base_pins[pin][0]})
                print(f"eco_diff: {name}/{pin} comes from another net")
    if unreset:
        print(f"eco_diff: {len(unreset)} registers without their reset or set, the pin tied inactive")

    # The cells that synthesis gives the new registers and the changed
    # cones, less those that the base already has: the size of the change
    # as synthesized, whatever the patch makes of it
    counted = set()

    def count_cone(net):
        if net in counted:
            return 0
        counted.add(net)
        source = new.driver.get(net)
        if source is None or source[0] in added:
            return 0
        signature = new.value(net)
        matches = by_signature.get(signature, [])
        if signature not in (0, MASK):
            wanted = new.support(net)
            matches = [match for match in matches if base.support(match) == wanted]
        if matches and trusted(signature):
            return 0
        master, pins = new.cells[source[0]]
        if master in sequential or master not in functions:
            return 0
        return 1 + sum(count_cone(nets[0]) for pin, nets in pins.items() if pin not in functions[master] and nets)

    synthesized = len(added) + len(gates)
    for name in added:
        synthesized += sum(count_cone(nets[0]) for pin, nets in new.cells[name][1].items() if pin in ("D", "DE", "RESET_B", "SET_B"))
    for gate in gates:
        synthesized += count_cone(new.cells[gate][1]["GATE"][0])
    for name in changed:
        synthesized += sum(count_cone(nets[0]) for pin, nets in new.cells[name][1].items() if pin in ("D", "DE"))
    print(f"eco_diff: synthesis adds {synthesized} cells: {len(added)} registers, {len(gates)} clock gates and "
          f"{synthesized - len(added) - len(gates)} cells of new and changed cones that the base lacks")

    # Base cells whose only loads are the rewired pins go dead
    patch = {
        "registers_new": added,
        "registers_changed": changed,
        "gates": gates,
        "flops": flops,
        "cells": cells,
        "rewires": rewires,
        "tree_flops": tree_flops,
        "counts": {"new_cells_in_cones": len(cells), "new_registers": len(added), "clock_gates": len(gates),
                   "changed_registers": len(changed), "synthesis_adds": synthesized},
    }
    with open(arguments.out, "w") as out:
        json.dump(patch, out, indent=1)
    if arguments.tcl:
        write_tcl(patch, arguments.tcl)
    masters = defaultdict(int)
    for cell in cells:
        masters[cell["master"]] += 1
    print(f"eco_diff: {len(cells)} cone cells to copy: " + ", ".join(f"{count} {master.split('__')[-1]}" for master, count in sorted(masters.items())))
    print(f"eco_diff: {len(rewires)} pins of changed registers to rewire")
    if tree_flops:
        print(f"eco_diff: {len(tree_flops)} new registers on a clock root, to hang on its tree: "
              + ", ".join(flop["name"] + " (" + flop["clock"] + ")" for flop in tree_flops))
    for name in changed:
        print(f"eco_diff: changed {name}")
    print(f"eco_diff: wrote {arguments.out}")


if __name__ == "__main__":
    main()
