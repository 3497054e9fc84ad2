#!/usr/bin/env python3
# SRAM clock gating check

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
from grade import GradeError, dsp_period_ns, grade_file, shown

MONITOR = ROOT / "tests/gating/sram_monitor.vh"
EXPECTED = ROOT / "tests/gating/expected_accesses.json"
COUNT = re.compile(r"^gating_count cycles (\d+) accesses (\d+) clk0 (\d+) clk1 (\d+) idle (\d+) "
                   r"missed (\d+) unknown (\d+) macro (\S+)$")
PERIOD = re.compile(r"clk_dsp period ([\d.]+) ns")
INSTANCE = re.compile(r"^\s*(sky130_sram_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
HEADER = ("macro", "cycles", "accesses", "share %", "clk0 edges", "clk1 edges", "idle edges", "missed")


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("gating: FAIL PDK_ROOT is not set")
    directory = Path(pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [directory / "primitives.v", directory / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            sys.exit(f"gating: FAIL missing cell model {model}")
    return models


def expected_accesses(path):
    """Accesses of each macro on the workload run, from the committed table."""
    if not path.is_file():
        sys.exit(f"gating: FAIL no table of expected accesses at {path}")
    try:
        accesses = json.loads(path.read_text())["accesses"]
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"gating: FAIL cannot read the expected accesses in {path}: {error}")
    if not isinstance(accesses, dict) or not accesses:
        sys.exit(f"gating: FAIL {path} holds no expected accesses")
    for macro, count in accesses.items():
        if type(count) is not int or count <= 0:
            sys.exit(f"gating: FAIL {path} expects '{count}' accesses of {macro}, not a positive count")
    return accesses


def rtl_files(design, folder):
    """The design file's RTL list, each file taken from the folder instead."""
    files = [folder / Path(name).name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"gating: FAIL {folder} lacks {', '.join(missing)}, so the check cannot run")
    return files


def counting_models(build, models, masters):
    """Copies of the SRAM models with the counters before their endmodule."""
    monitor = MONITOR.read_text()
    copies = []
    for master in masters:
        source = models / f"{master}.v"
        if not source.is_file():
            sys.exit(f"gating: FAIL no model of {master} at {source}")
        text = source.read_text()
        end = text.rfind("endmodule")
        if end < 0 or text.count("endmodule") != 1:
            sys.exit(f"gating: FAIL {source} does not hold exactly one module")
        copy = build / "models" / source.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text[:end] + monitor + "\n" + text[end:])
        copies.append(copy)
    return copies


def simulate(command, log_path, timeout):
    """Output and exit code of the run, or None for the code on a time-out."""
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        returncode = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        returncode = None
    log_path.write_text(" ".join(command) + "\n" + output)
    return output, returncode


def table(rows):
    widths = [max(len(str(row[column])) for row in [HEADER] + rows) for column in range(len(HEADER))]
    lines = []
    for row in [HEADER] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count the clock edges of every SRAM macro over the workload run.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path)
    source.add_argument("--rtl", type=Path, metavar="FOLDER",
                        help="folder that holds every RTL file the design file lists, such as a patched copy")
    parser.add_argument("--design", type=Path, default=ROOT / "low_power/design.json",
                        help="design file that names the bench, its workload run and the SRAM masters")
    parser.add_argument("--macros", type=int, default=9, help="number of SRAM macros the design must hold")
    parser.add_argument("--expected", type=Path, default=EXPECTED,
                        help="table of each macro's accesses on the workload run")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/gating")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the run")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only when a FAIL line contains TEXT")
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        sys.exit("gating: FAIL SIM is not set, so the simulation cannot run")
    if arguments.netlist and not arguments.netlist.is_file():
        sys.exit(f"gating: FAIL no netlist at {arguments.netlist}, so the check cannot run")
    if arguments.rtl and not arguments.rtl.is_dir():
        sys.exit(f"gating: FAIL no RTL folder at {arguments.rtl}, so the check cannot run")
    expected = expected_accesses(arguments.expected)
    print(f"gating: expected accesses of {len(expected)} macros from {shown(arguments.expected)}", flush=True)
    try:
        period = dsp_period_ns()
    except GradeError as error:
        sys.exit(f"gating: FAIL {error}")
    print(f"gating: clk_dsp period {period} ns from {shown(grade_file())}", flush=True)

    # Bench, workload run and masters
    design = json.loads(arguments.design.read_text())
    bench = [ROOT / path for path in design["bench"]["files"]]
    workloads = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=workload"]
    if len(workloads) != 1:
        sys.exit(f"gating: FAIL {shown(arguments.design)} lists {len(workloads)} workload runs")
    masters = design["macros"]
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # SRAM instances of the netlist, or the masters the RTL names
    if arguments.netlist:
        name = arguments.netlist
        design_files = [arguments.netlist.resolve()]
    else:
        name = arguments.rtl
        design_files = rtl_files(design, arguments.rtl.resolve())
    instances = [instance for path in design_files for instance in INSTANCE.findall(path.read_text())]
    foreign = sorted({master for master, _ in instances} - set(masters))
    if foreign:
        sys.exit(f"gating: FAIL {name} instantiates {', '.join(foreign)}, which the design file does not list")
    if arguments.netlist:
        print(f"gating: {name} holds {len(instances)} SRAM instances", flush=True)
    else:
        print(f"gating: {len(design_files)} RTL files from {name}, {len(instances)} SRAM instantiations", flush=True)

    # File list with the counting models
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="] + [f"+incdir+{ROOT / path}" for path in design.get("inc", [])]
    lines += [str(path) for path in design_files]
    lines += [str(path) for path in counting_models(build, bench[0].parent / "models", masters)]
    lines += [str(path) for path in bench]
    lines += [f"-v {model}" for model in kit_models()]
    file_list = build / "gating.f"
    file_list.write_text("\n".join(lines) + "\n")

    # Workload run from the project's root, where the bench finds its cases
    run = workloads[0]
    log_path = build / "workload.log"
    command = simulator + ["-f", str(file_list), "--top", design["bench"]["top"]] + run.split() + [f"+period_ns={period}"]
    print(f"gating: simulating {run} at {period} ns, log {arguments.build / log_path.name}", flush=True)
    start = time.time()
    output, returncode = simulate(command, log_path, arguments.timeout)
    seconds = time.time() - start
    print(f"gating: the run took {seconds:.0f} s", flush=True)

    # Bench verdict
    failures = []
    bench_lines = [line.strip() for line in output.splitlines() if line.strip().startswith("BENCH")]
    errors = [line.strip() for line in output.splitlines() if " ERROR " in line]
    ran = PERIOD.search(output)
    if returncode is None:
        failures.append(f"the run timed out after {arguments.timeout} s")
    elif bench_lines != ["BENCH PASS"]:
        failures.append(f"the bench did not pass: {errors[0] if errors else ', '.join(bench_lines) or 'no BENCH line'}")
    elif returncode != 0:
        failures.append(f"the simulator exited {returncode}")
    if not ran or abs(float(ran[1]) - float(period)) > 0.002:
        failures.append(f"the bench did not run clk_dsp at {period} ns")

    # Counts of each macro
    rows = []
    counts = {}
    for line in output.splitlines():
        if not line.startswith("gating_count"):
            continue
        match = COUNT.match(line.strip())
        if not match:
            failures.append(f"cannot read the line '{line.strip()}'")
            continue
        macro = match[8].split(".", 2)[-1]
        if macro in counts:
            failures.append(f"{macro} reported twice")
        counts[macro] = [int(value) for value in match.groups()[:7]]
    for macro in sorted(counts):
        cycles, accesses, clk0, clk1, idle, missed, unknown = counts[macro]
        share = f"{100.0 * accesses / cycles:.2f}" if cycles else "-"
        rows.append((macro, cycles, accesses, share, clk0, clk1, idle, missed))
        if idle:
            failures.append(f"{macro}, idle edges: {idle}")
        if missed:
            failures.append(f"{macro}, missed accesses: {missed}")
        if clk1:
            failures.append(f"{macro}, clk1 edges: {clk1}")
        if unknown:
            failures.append(f"{macro}, csb0 unknown at rising edges: {unknown}")
        if cycles and not accesses:
            failures.append(f"{macro}, no access in {cycles} cycles")
        if not cycles:
            failures.append(f"{macro}, no clk_dsp cycle")
    if arguments.netlist and (len(counts) != len(instances) or len(instances) != arguments.macros):
        failures.append(f"{len(counts)} macros counted, the netlist holds {len(instances)}, {arguments.macros} expected")
    if arguments.rtl and len(counts) != arguments.macros:
        failures.append(f"{len(counts)} macros counted, {arguments.macros} expected")

    # Hold the accesses to the workload's table. A fault in the wrapper's
    # access term moves csb0 and the gate's enable together, which the edge
    # counts alone cannot see.
    table_name = shown(arguments.expected)
    for macro in sorted(counts):
        if macro not in expected:
            failures.append(f"{macro}, no expected accesses in {table_name}")
        elif counts[macro][1] != expected[macro]:
            failures.append(f"{macro}, accesses: {counts[macro][1]}, expected {expected[macro]}")
    for macro in sorted(set(expected) - set(counts)):
        failures.append(f"{macro}, expected in {table_name} but not counted")

    # Report
    report = table(rows) + [f"FAIL {failure}" for failure in failures]
    report.append(f"{len(counts)} macros, {len(failures)} failures, {seconds:.0f} s")
    (build / "gating.txt").write_text("\n".join(report) + "\n")
    for line in report:
        print(f"gating: {line}")
    print(f"gating: report {arguments.build / 'gating.txt'}")

    if arguments.expect_fail:
        if any(arguments.expect_fail in f"FAIL {failure}" for failure in failures):
            print(f"gating: the faulty design {name} was caught with '{arguments.expect_fail}'")
            return 0
        print(f"gating: the faulty design {name} was NOT caught with '{arguments.expect_fail}'")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
