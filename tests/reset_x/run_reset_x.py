#!/usr/bin/env python3
# Four-state reset simulation runner

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
from grade import GradeError, dsp_period_ns, grade_file, shown

SUMMARY = re.compile(r"^reset_x (\d+) passed, (\d+) failed$")
PERIOD = re.compile(r"^reset_x clk_dsp period ([\d.]+) ns$")


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("reset_x: PDK_ROOT is not set")
    directory = Path(pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [directory / "primitives.v", directory / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            sys.exit(f"reset_x: missing cell model {model}")
    return models


def prepare_rtl(build, source, patch):
    rtl = build / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(source, rtl)

    # Apply the fault to the copy only
    if patch:
        result = subprocess.run(["patch", "-p1", "--forward", "-d", str(build), "-i", str(patch)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"reset_x: {patch.name} does not apply to the RTL")
    return rtl


def write_file_list(build, rtl):
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=",
             str(ROOT / "tests/reset_x/reset_x_tb.sv"),
             f"-y {rtl}", f"-y {ROOT / 'tb/models'}", "+libext+.sv+.v"]
    lines += [f"-v {model}" for model in kit_models()]
    path = build / "reset_x_tb.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Release each reset from an unknown state and look for X.")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/reset_x")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--patch", type=Path, help="fault to apply to a copy of the RTL")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the check reports a failure")
    arguments = parser.parse_args()
    if arguments.expect_fail and not arguments.patch:
        parser.error("--expect-fail needs --patch")

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        sys.exit("reset_x: SIM is not set, so the simulation cannot run")
    try:
        period = dsp_period_ns()
    except GradeError as error:
        sys.exit(f"reset_x: {error}")
    print(f"reset_x: clk_dsp period {period} ns from {shown(grade_file())}", flush=True)

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    patch = arguments.patch.resolve() if arguments.patch else None
    rtl = prepare_rtl(build, arguments.rtl.resolve(), patch)
    file_list = write_file_list(build, rtl)

    # Simulate the whole top
    log_path = build / "reset_x.log"
    command = simulator + ["-f", str(file_list), f"+dsp_period_ns={period}"]
    print(f"reset_x: simulating at {period} ns, log {log_path}", flush=True)
    summary = None
    ran_at = None
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, cwd=build, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if line.startswith("reset_x "):
                print(line, flush=True)
                match = SUMMARY.match(line)
                if match:
                    summary = (int(match.group(1)), int(match.group(2)))
                match = PERIOD.match(line)
                if match:
                    ran_at = float(match.group(1))
        returncode = process.wait()

    if summary is None:
        print(f"reset_x: the simulation ended without a summary (exit {returncode}), see {log_path}")
        return 1
    if ran_at is None or abs(ran_at - float(period)) > 0.001:
        print(f"reset_x: FAIL the bench ran clk_dsp at {ran_at} ns, not at {period} ns")
        return 1
    passed, failed = summary
    if failed == 0 and returncode != 0:
        print(f"reset_x: no failure reported but the simulator exited {returncode}")
        return 1
    if arguments.expect_fail:
        if failed > 0:
            print(f"reset_x: the faulty RTL ({arguments.patch.name}) was caught")
            return 0
        print(f"reset_x: the faulty RTL ({arguments.patch.name}) was NOT caught")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
