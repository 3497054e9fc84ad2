#!/usr/bin/env python3
# Scan chain flush runner

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
from grade import GradeError, dsp_period_ns, grade_file, shown

SUMMARY = re.compile(r"^scan (\d+) passed, (\d+) failed$")
PERIOD = re.compile(r"^scan clk_dsp period ([\d.]+) ns$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\d+s|dlybuf\w*|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
KIT_CELL = re.compile(r"^sky130_(fd_sc_hd__\w+|sram_\w+)$")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.VERBOSE | re.DOTALL)
DIRECTIONS = ("input", "output", "inout")
CHAIN_LINE = re.compile(r"^(?:scan: )?chain (\d+)(?: (\d+)\s*$| in \S+, (\d+) registers)")


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Netlist:
    """Flat structural netlist of one module, bit-blasted."""

    def __init__(self, path, top):
        self.widths = {}
        self.instances = {}
        self.sinks = defaultdict(list)
        self.parent = {}
        self.tokens = tokenize(path.read_text())
        self.position = 0
        self.parse(top)

    # Token helpers
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    # Net aliases from assign statements
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root != second_root:
            if second_root.startswith("1'b"):
                first_root, second_root = second_root, first_root
            self.parent[second_root] = first_root

    # Declarations and expressions
    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declare(self, name, bits):
        self.widths[name] = bits

    def expand(self, name, bits):
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def read_declaration(self, stop):
        self.take()
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bits = self.read_range()
        while True:
            name = self.take()
            self.declare(name, bits)
            if self.peek()[1] != ",":
                break
            if stop == ")" and self.peek(1)[1] in DIRECTIONS:
                break
            self.take(",")

    def constant_bits(self, text):
        size, value = text.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        width = int(size) if size else 32
        if base == "b":
            binary = digits
        elif base == "h":
            binary = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
        elif base == "o":
            binary = "".join(f"{int(digit, 8):03b}" for digit in digits)
        else:
            binary = f"{int(digits):b}"
        binary = binary.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in binary]

    def read_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.read_expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.read_expression()
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if kind == "number":
            self.take()
            if "'" in value:
                return self.constant_bits(value)
            return [f"1'b{bit}" for bit in f"{int(value):032b}"]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                return self.expand(name, (first, second))
            self.take("]")
            return [f"{name}[{first}]"]
        return self.expand(name, self.widths.get(name))

    # Module body
    def parse(self, top):
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise ValueError(f"module {top} not found in the netlist")
            self.take()
            if value == "module" and self.peek()[1] == top:
                break
        self.take(top)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.read_declaration(")")
                else:
                    self.take()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value == "endmodule":
                return
            if kind == "end":
                raise ValueError("the netlist ends inside the module")
            if value in DIRECTIONS or value in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.read_declaration(";")
                self.take(";")
            elif value == "assign":
                self.take("assign")
                left = self.read_expression()
                self.take("=")
                right = self.read_expression()
                self.take(";")
                for target, source in zip(reversed(left), reversed(right)):
                    self.join(source, target)
            elif kind == "name" and (self.peek(1)[0] == "name" or self.peek(1)[1] == "#"):
                self.read_instance()
            else:
                self.skip_statement()

    def read_instance(self):
        cell = self.take()
        if self.peek()[1] == "#":
            depth = 0
            self.take("#")
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.read_expression() if self.peek()[1] != ")" else []
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def index_sinks(self):
        self.sinks.clear()
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    self.sinks[self.find(bit)].append((name, cell, pin))


def chain_successors(netlist, net, inversion, scan_out):
    """Scan flops and the scan_out bit reached from a net through buffers."""
    flops = []
    ports = []
    queue = deque([(netlist.find(net), inversion)])
    seen = set()
    while queue:
        current, parity = queue.popleft()
        if current in seen:
            continue
        seen.add(current)
        if current == netlist.find(scan_out):
            ports.append(parity)
        for name, cell, pin in netlist.sinks.get(current, []):
            instance_pins = netlist.instances[name][1]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                flops.append((name, parity))
            elif BUFFER.match(cell) and pin == "A" and "X" in instance_pins:
                queue.append((netlist.find(instance_pins["X"][0]), parity))
            elif INVERTER.match(cell) and pin == "A" and "Y" in instance_pins:
                queue.append((netlist.find(instance_pins["Y"][0]), parity ^ 1))
    return flops, ports


def trace_chain(netlist, index):
    """Follow scan_in[index] to scan_out[index]; return (length, inversion) or an error."""
    scan_out = f"scan_out[{index}]"
    net = f"scan_in[{index}]"
    inversion = 0
    visited = set()
    length = 0
    while True:
        flops, ports = chain_successors(netlist, net, inversion, scan_out)
        if len(flops) > 1:
            names = ", ".join(name for name, _ in flops[:4])
            return None, f"chain {index} forks after {length} flops into {names}"
        if flops and ports:
            return None, f"chain {index} reaches scan_out and a scan flop after {length} flops"
        if ports:
            if length == 0:
                return None, f"chain {index} has no flop"
            return (length, ports[0]), None
        if not flops:
            return None, f"chain {index} is broken after {length} flops, at net {net}"
        name, inversion = flops[0]
        if name in visited:
            return None, f"chain {index} loops at {name}"
        visited.add(name)
        length += 1
        cell, pins = netlist.instances[name]
        if "__sdfrtn_" in cell:
            return None, f"chain {index} holds the falling-edge flop {name}"
        if "Q" in pins:
            net = pins["Q"][0]
        elif "Q_N" in pins:
            net = pins["Q_N"][0]
            inversion ^= 1
        else:
            return None, f"chain {index}: {name} has no output"


def read_chain_list(path):
    """Chain lengths from lines 'chain N LENGTH' or the flow's 'chain N in DOMAIN, LENGTH registers'."""
    lengths = {}
    for line in path.read_text().splitlines():
        match = CHAIN_LINE.search(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2) or match.group(3))
    if not lengths:
        sys.exit(f"scan: no chain lengths in {path}")
    return lengths


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("scan: PDK_ROOT is not set")
    directory = Path(pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [directory / "primitives.v", directory / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            sys.exit(f"scan: missing cell model {model}")
    return models


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", default="milnthorpe_demod")
    parser.add_argument("--chains", type=int, default=8, help="number of chains the design must have")
    parser.add_argument("--chain-list", type=Path, help="chain lengths written by the flow")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare flops, which stand apart from the chains")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--patch", type=Path, help="fault to apply to a copy of the netlist")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the check reports a failure")
    arguments = parser.parse_args()
    if arguments.expect_fail and not arguments.patch:
        parser.error("--expect-fail needs --patch")

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        sys.exit("scan: SIM is not set, so the simulation cannot run")
    if not arguments.netlist.is_file():
        sys.exit(f"scan: no stitched netlist at {arguments.netlist}, so the check cannot run")
    try:
        period = dsp_period_ns()
    except GradeError as error:
        sys.exit(f"scan: {error}")
    print(f"scan: clk_dsp period {period} ns from {shown(grade_file())}", flush=True)

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Apply the fault to a copy of the netlist
    netlist_path = arguments.netlist.resolve()
    if arguments.patch:
        copy = build / netlist_path.name
        result = subprocess.run(["patch", "--forward", "-o", str(copy), str(netlist_path),
                                 str(arguments.patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"scan: {arguments.patch.name} does not apply to {netlist_path.name}")
        netlist_path = copy

    # Trace every chain in the netlist
    print(f"scan: reading {netlist_path}", flush=True)
    netlist = Netlist(netlist_path, arguments.top)
    foreign = sorted({cell for cell, _ in netlist.instances.values() if not KIT_CELL.match(cell)})
    if foreign:
        sys.exit(f"scan: the netlist is not flat, it instantiates {', '.join(foreign[:5])}")
    netlist.index_sinks()
    # Unused spare flops stand apart from the chains, with their scan input on
    # their cluster's tie net. An ECO that takes one stitches it into a chain.
    def tied_spare(name, pins):
        scan_input = str(pins.get("SCD", [""])[0])
        return name.startswith(arguments.spare_prefix) and scan_input.startswith(arguments.spare_prefix) \
            and scan_input.endswith("_low")

    spares = sum(1 for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell) and tied_spare(name, pins))
    flop_count = sum(1 for cell, _ in netlist.instances.values() if SCAN_FLOP.match(cell)) - spares
    print(f"scan: {len(netlist.instances)} cells, {flop_count} scan flops and {spares} spare flops")

    listed = read_chain_list(arguments.chain_list) if arguments.chain_list else {}
    problems = []
    lengths = []
    inversions = []
    for index in range(arguments.chains):
        traced, error = trace_chain(netlist, index)
        if error:
            problems.append(error)
            print(f"scan: {error}")
        length, inversion = traced if traced else (listed.get(index), 0)
        if traced and index in listed and listed[index] != length:
            problems.append(f"chain {index} has {length} flops, the chain list says {listed[index]}")
            print(f"scan: {problems[-1]}")
        if traced:
            print(f"scan: chain {index} traced, {length} flops{', inverting' if inversion else ''}")
        lengths.append(length)
        inversions.append(inversion)
    if sum(length or 0 for length in lengths) != flop_count:
        problems.append(f"the chains hold {sum(length or 0 for length in lengths)} of {flop_count} scan flops")
        print(f"scan: {problems[-1]}")

    # Simulate every chain whose length is known
    if not any(lengths):
        print("scan: no chain can be simulated")
        return 0 if arguments.expect_fail and problems else 1
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+define+SCAN_TOP={arguments.top}",
             str(ROOT / "tests/scan/scan_tb.sv"), str(netlist_path),
             f"-y {ROOT / 'tb/models'}", "+libext+.v"]
    lines += [f"-v {model}" for model in kit_models()]
    file_list = build / "scan_tb.f"
    file_list.write_text("\n".join(lines) + "\n")
    plusargs = [f"+chains={arguments.chains}", f"+dsp_period_ns={period}"]
    for index, length in enumerate(lengths):
        plusargs += [f"+length{index}={length or 0}", f"+invert{index}={inversions[index]}"]

    log_path = build / "scan.log"
    command = simulator + ["-f", str(file_list)] + plusargs
    print(f"scan: simulating {arguments.chains} chains at {period} ns, log {log_path}", flush=True)
    summary = None
    ran_at = None
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, cwd=build, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if line.startswith("scan "):
                print(line, flush=True)
                match = SUMMARY.match(line)
                if match:
                    summary = (int(match.group(1)), int(match.group(2)))
                match = PERIOD.match(line)
                if match:
                    ran_at = float(match.group(1))
        returncode = process.wait()

    if summary is None:
        print(f"scan: the simulation ended without a summary (exit {returncode}), see {log_path}")
        return 1
    if ran_at is None or abs(ran_at - float(period)) > 0.001:
        print(f"scan: FAIL the bench ran clk_dsp at {ran_at} ns, not at {period} ns")
        return 1
    passed, failed = summary
    if failed == 0 and returncode != 0:
        print(f"scan: no failure reported but the simulator exited {returncode}")
        failed = 1
    failed += len(problems)
    print(f"scan: {passed} chains passed, {failed} problems")
    if arguments.expect_fail:
        if failed > 0:
            print(f"scan: the faulty netlist ({arguments.patch.name}) was caught")
            return 0
        print(f"scan: the faulty netlist ({arguments.patch.name}) was NOT caught")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
