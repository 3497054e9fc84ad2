#!/usr/bin/env python3
"""Build the milnthorpe_demod testbench with Verilator and run its cases."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from grade import GradeError, dsp_period_ns, grade_file, shown

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH_PERIOD = re.compile(r"clk_dsp period ([\d.]+) ns")

# Take the runs from design.json, which sign-off reads too
with open(os.path.join(ROOT, "design.json")) as design:
    RUNS = json.load(design)["bench"]["plusargs"]


def sources(rtl_folder):
    rtl = sorted(os.path.join(rtl_folder, name) for name in os.listdir(rtl_folder) if name.endswith(".sv"))
    models = sorted(os.path.join(ROOT, "tb", "models", name) for name in os.listdir(os.path.join(ROOT, "tb", "models"))
                    if name.endswith(".v"))
    return rtl + models + [os.path.join(ROOT, "tb", "milnthorpe_demod_tb.sv")]


def build(folder, threads, rtl_folder):
    cells = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "milnthorpe_demod_tb",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "-Mdir", os.path.join(folder, "obj"), "-j", str(threads)] + sources(rtl_folder)
    command += ["-v", os.path.join(cells, "primitives.v"), "-v", os.path.join(cells, "sky130_fd_sc_hd.v")]
    print(f"building the testbench in {folder}", flush=True)
    with open(os.path.join(folder, "build.log"), "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        print(open(os.path.join(folder, "build.log")).read()[-3000:])
        sys.exit("build failed")
    return os.path.join(folder, "obj", "Vmilnthorpe_demod_tb")


def prepare_rtl(folder, source, patch):
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(source, rtl)

    # Apply the fault to the copy only
    result = subprocess.run(["patch", "-p1", "--forward", "-d", folder, "-i", patch], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"{os.path.basename(patch)} does not apply to the RTL")
    return rtl


def verdict(output):
    """None for a pass, else the reason. Verilator's own closing lines are not the bench's."""
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.split("\n") if line.strip() and not line.startswith("FIGURE ")]
    if "BENCH FAIL" in output:
        errors = [line for line in lines if "ERROR" in line]
        return errors[0] if errors else "BENCH FAIL"
    if re.search(r"%(Error|Fatal)", output):
        return re.search(r"%(Error|Fatal).*", output)[0]
    if not lines or lines[-1] != "BENCH PASS":
        return f"last line {lines[-1] if lines else ''!r}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="plusargs of the runs (default: every run)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "bench"), help="build folder")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--patch", help="fault to apply to a copy of the RTL")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only when every run fails with an ERROR line that contains TEXT")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", help="clk_dsp period (default: the grade's)")
    parser.add_argument("--no-build", action="store_true", help="run the binary already built")
    arguments = parser.parse_args()
    if arguments.expect_fail and not arguments.patch:
        parser.error("--expect-fail needs --patch")
    if arguments.period_ns is None:
        try:
            arguments.period_ns = dsp_period_ns()
        except GradeError as error:
            sys.exit(f"bench: {error}")
        print(f"clk_dsp period {arguments.period_ns} ns from {shown(grade_file())}", flush=True)
    else:
        print(f"clk_dsp period {arguments.period_ns} ns from --period-ns", flush=True)

    os.makedirs(arguments.build, exist_ok=True)
    rtl = os.path.abspath(arguments.rtl)
    if arguments.patch:
        rtl = prepare_rtl(os.path.abspath(arguments.build), rtl, os.path.abspath(arguments.patch))
    program = os.path.join(arguments.build, "obj", "Vmilnthorpe_demod_tb")
    if not arguments.no_build:
        program = build(arguments.build, arguments.threads, rtl)

    failed = 0
    caught = 0
    start = time.time()
    for run in arguments.runs or RUNS:
        name = ",".join(part.lstrip("+") for part in run.split())
        log_path = os.path.join(arguments.build, f"{name}.log")
        run_start = time.time()
        done = subprocess.run([program] + run.split() + [f"+period_ns={arguments.period_ns}"], cwd=ROOT,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        seconds = time.time() - run_start
        with open(log_path, "w") as log:
            log.write(done.stdout)
        reason = verdict(done.stdout)
        ran = BENCH_PERIOD.search(done.stdout)
        if reason is None and (not ran or abs(float(ran[1]) - float(arguments.period_ns)) > 0.002):
            reason = f"the bench did not run clk_dsp at {arguments.period_ns} ns"
        if reason is None:
            print(f"{name:28s} pass  {seconds:6.2f} s", flush=True)
        else:
            failed += 1
            print(f"{name:28s} FAIL  {seconds:6.2f} s  {reason}  ({log_path})", flush=True)
        for line in re.findall(r"^FIGURE .*", done.stdout, re.M):
            print(f"  {line}")
        if arguments.expect_fail and reason is not None:
            matches = [line for line in done.stdout.split("\n") if "ERROR" in line and arguments.expect_fail in line]
            if matches:
                caught += 1
                print(f"  caught: {matches[0].strip()}")
    total = len(arguments.runs or RUNS)
    print(f"all runs: {time.time() - start:.1f} s")
    print(f"{total - failed} passed, {failed} failed")
    if arguments.expect_fail:
        name = os.path.basename(arguments.patch)
        if caught == total:
            print(f"the fault {name} was caught by every run")
            return 0
        print(f"the fault {name} was NOT caught with '{arguments.expect_fail}' by {total - caught} of {total} runs")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
