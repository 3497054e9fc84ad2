#!/usr/bin/env python3
# OCC simulation runner

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CLOCKS = [("dsp", "12.5"), ("smp", "13.8889")]
SUMMARY = re.compile(r"^(\w+) (\d+) passed, (\d+) failed$")


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("occ: PDK_ROOT is not set")
    directory = Path(pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [directory / "primitives.v", directory / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            sys.exit(f"occ: missing cell model {model}")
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
            sys.exit(f"occ: {patch.name} does not apply to rtl/occ.sv")
    return rtl


def write_file_list(build, rtl):
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=",
             str(ROOT / "tests/occ/occ_tb.sv"),
             f"-y {rtl}", "+libext+.sv"]
    lines += [f"-v {model}" for model in kit_models()]
    path = build / "occ_tb.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def simulate(simulator, build, file_list, clock, period):
    log_path = build / f"occ_{clock}.log"
    command = simulator + ["-f", str(file_list), f"+clock={clock}", f"+period_ns={period}"]
    print(f"occ: simulating {clock} at {period} ns, log {log_path}", flush=True)
    summary = None
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, cwd=build, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if line.startswith(clock + " "):
                print(line, flush=True)
                match = SUMMARY.match(line)
                if match:
                    summary = (int(match.group(2)), int(match.group(3)))
        returncode = process.wait()
    if summary is None:
        print(f"occ: {clock} ended without a summary (exit {returncode}), see {log_path}")
    return returncode, summary


def main():
    parser = argparse.ArgumentParser(description="Simulate the OCC alone over 16 trigger phases.")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/occ")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--patch", type=Path, help="fault to apply to a copy of the RTL")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the check reports a failure")
    arguments = parser.parse_args()
    if arguments.expect_fail and not arguments.patch:
        parser.error("--expect-fail needs --patch")

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        sys.exit("occ: SIM is not set, so the simulation cannot run")

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    patch = arguments.patch.resolve() if arguments.patch else None
    rtl = prepare_rtl(build, arguments.rtl.resolve(), patch)
    file_list = write_file_list(build, rtl)

    # Run both controllers
    total_passed = 0
    total_failed = 0
    complete = True
    for clock, period in CLOCKS:
        returncode, summary = simulate(simulator, build, file_list, clock, period)
        if summary is None:
            complete = False
            continue
        passed, failed = summary
        total_passed += passed
        total_failed += failed
        if failed == 0 and returncode != 0:
            print(f"occ: {clock} reported no failure but exited {returncode}")
            total_failed += 1

    print(f"occ: {total_passed} passed, {total_failed} failed")
    if not complete:
        print("occ: a simulation did not finish, so the check fails")
        return 1
    if arguments.expect_fail:
        if total_failed > 0:
            print(f"occ: the faulty OCC ({arguments.patch.name}) was caught")
            return 0
        print(f"occ: the faulty OCC ({arguments.patch.name}) was NOT caught")
        return 1
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
