#!/usr/bin/env python3
"""Back-end unit runs."""

import argparse
import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "units")
UNITS = ["timing_recovery", "freq_estimator", "phase_tracker", "stream_out"]
STALLS = [0, 90]
RESETS = [60, 900]


def sources(wrappers):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                       "sky130_fd_sc_hd", "verilog")
    files = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v")]
    if wrappers:
        files += [os.path.join(wrappers, "clock_gate.sv"), os.path.join(wrappers, "sram_256x32.sv")]
    else:
        files += [os.path.join(ROOT, "rtl", "clock_gate.sv"), os.path.join(ROOT, "rtl", "sram_256x32.sv")]
        files += sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    files += [os.path.join(ROOT, "rtl", unit + ".sv") for unit in UNITS]
    files.append(os.path.join(ROOT, "tests", "units", "back_end_tb.sv"))
    missing = [f for f in files if not os.path.isfile(f)]
    if missing:
        sys.exit("cannot run, missing: " + " ".join(missing))
    return files


def build(folder, files):
    print(f"building the bench in {folder}", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "back_end_tb", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "-Mdir", folder] + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("bench build failed")
    return os.path.join(folder, "Vback_end_tb")


def tally(result, label, passed, failed):
    if result.returncode == 0 and "PASS" in result.stdout:
        print(f"pass  {label}", flush=True)
        return passed + 1, failed
    print(f"FAIL  {label}", flush=True)
    print(result.stdout[-3000:] + result.stderr[-2000:])
    return passed, failed + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "back_end_units"))
    parser.add_argument("--wrappers", help="folder with clock_gate.sv and sram_256x32.sv")
    arguments = parser.parse_args()

    with open(os.path.join(CASES, "back_end_cases.txt")) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit("no unit cases")
    binary = build(arguments.build, sources(arguments.wrappers))

    # Each case runs first, followed by the next one in the other bank
    passed = 0
    failed = 0
    for index, name in enumerate(names):
        following = names[(index + 1) % len(names)]
        for stall in STALLS:
            command = [binary, f"+case={os.path.join(CASES, 'back_end_' + name + '.hex')}",
                       f"+next={os.path.join(CASES, 'back_end_' + following + '.hex')}",
                       f"+stall={stall}", f"+seed={index + 1}"]
            result = subprocess.run(command, capture_output=True, text=True)
            label = f"{name} then {following}, tready low {stall}%"
            passed, failed = tally(result, label, passed, failed)

        # Reset during the estimator and during the tracker, then run the next case
        for delay in RESETS:
            command = [binary, f"+case={os.path.join(CASES, 'back_end_' + name + '.hex')}",
                       f"+next={os.path.join(CASES, 'back_end_' + following + '.hex')}",
                       f"+reset_at={delay}", f"+seed={index + 1}"]
            result = subprocess.run(command, capture_output=True, text=True)
            label = f"{name} reset after {delay} cycles, then {following}"
            passed, failed = tally(result, label, passed, failed)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
