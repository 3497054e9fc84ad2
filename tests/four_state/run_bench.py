#!/usr/bin/env python3
# Top testbench in four-state simulation

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
from grade import GradeError, dsp_period_ns, grade_file, shown

PERIOD = re.compile(r"clk_dsp period ([\d.]+) ns")

# Take the runs from design.json, which sign-off reads too
with open(ROOT / "design.json") as design:
    RUNS = json.load(design)["bench"]["plusargs"]


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("bench_x: PDK_ROOT is not set")
    directory = Path(pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [directory / "primitives.v", directory / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            sys.exit(f"bench_x: missing cell model {model}")
    return models


def prepare_rtl(build, patch):
    rtl = build / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)

    # Apply the fault to the copy only
    if patch:
        result = subprocess.run(["patch", "-p1", "--forward", "-d", str(build), "-i", str(patch)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"bench_x: {patch.name} does not apply to the RTL")
    return rtl


def write_file_list(build, rtl):
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    lines += [str(path) for path in sorted(rtl.glob("*.sv"))]
    lines += [str(path) for path in sorted((ROOT / "tb/models").glob("*.v"))]
    lines += [str(ROOT / "tb/milnthorpe_demod_tb.sv")]
    lines += [f"-v {model}" for model in kit_models()]
    path = build / "bench.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def verdict(output):
    """None for a pass, else the reason."""
    lines = [line.strip() for line in output.split("\n") if line.strip().startswith("BENCH")]
    errors = [line.strip() for line in output.split("\n") if " ERROR " in line]
    if "BENCH FAIL" in lines:
        return errors[0] if errors else "BENCH FAIL"
    if lines != ["BENCH PASS"]:
        return "no BENCH PASS line"
    return None


def main():
    parser = argparse.ArgumentParser(description="Run top testbench runs in the four-state simulator.")
    parser.add_argument("runs", nargs="*", help="plusargs of each run, such as '+test=ring' (default: every run)")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/bench_x")
    parser.add_argument("--patch", type=Path, help="fault to apply to a copy of the RTL")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only when every run fails with an ERROR line that contains TEXT")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    arguments = parser.parse_args()
    if arguments.expect_fail and not arguments.patch:
        parser.error("--expect-fail needs --patch")

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        sys.exit("bench_x: SIM is not set, so the simulation cannot run")
    try:
        period = dsp_period_ns()
    except GradeError as error:
        sys.exit(f"bench_x: {error}")
    print(f"bench_x: clk_dsp period {period} ns from {shown(grade_file())}", flush=True)

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    patch = arguments.patch.resolve() if arguments.patch else None
    file_list = write_file_list(build, prepare_rtl(build, patch))

    # Run each from the project's root, where the bench finds its cases
    failed = 0
    caught = 0
    runs = arguments.runs or RUNS
    for run in runs:
        name = ",".join(part.lstrip("+") for part in run.split())
        log_path = build / f"{name}.log"
        command = simulator + ["-f", str(file_list)] + run.split() + [f"+period_ns={period}"]
        start = time.time()
        try:
            done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                  timeout=arguments.timeout)
            output = done.stdout
        except subprocess.TimeoutExpired as timeout:
            output = (timeout.stdout or b"").decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
            output += f"\nbench_x: timed out after {arguments.timeout} s\n"
        log_path.write_text(" ".join(command) + "\n" + output)
        reason = verdict(output)
        ran = PERIOD.search(output)
        if reason is None and (not ran or abs(float(ran[1]) - float(period)) > 0.002):
            reason = f"the bench did not run clk_dsp at {period} ns"
        seconds = time.time() - start
        if reason is None:
            print(f"bench_x: {name} pass, {seconds:.1f} s", flush=True)
        else:
            failed += 1
            print(f"bench_x: {name} FAIL, {seconds:.1f} s: {reason} ({log_path})", flush=True)
            if arguments.expect_fail:
                matches = [line.strip() for line in output.split("\n")
                           if " ERROR " in line and arguments.expect_fail in line]
                if matches:
                    caught += 1
                    print(f"bench_x: caught: {matches[0]}", flush=True)

    total = len(runs)
    print(f"bench_x: {total - failed} passed, {failed} failed", flush=True)
    if arguments.expect_fail:
        if caught == total:
            print(f"bench_x: the fault {patch.name} was caught by every run")
            return 0
        print(f"bench_x: the fault {patch.name} was NOT caught with '{arguments.expect_fail}' "
              f"by {total - caught} of {total} runs")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
