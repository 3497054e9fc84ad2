#!/usr/bin/env python3
"""Unit testbench runs in the four-state simulator."""

import argparse
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Bench, extra arguments
UNITS = [
    ("nco_mixer_tb", []),
    ("resampler_tb", ["-G", "TAPS=4"]),
    ("resampler_tb", ["-G", "TAPS=6"]),
    ("resampler_tb", ["-G", "TAPS=8"]),
    ("burst_timer_tb", []),
    ("sample_fifo_tb", []),
    ("burst_buffer_tb", []),
    ("burst_writer_tb", []),
    ("ring_node_tb", []),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units"))
    parser.add_argument("benches", nargs="*", help="benches to run (default: all)")
    arguments = parser.parse_args()

    simulator = os.environ.get("SIM")
    if not simulator:
        sys.exit("SIM is not set: no simulator to run the unit benches")
    os.makedirs(arguments.build, exist_ok=True)

    # Run each bench from the repository root and keep its log
    passed = 0
    failed = 0
    for bench, extra in UNITS:
        if arguments.benches and bench not in arguments.benches:
            continue
        label = " ".join([bench] + extra)
        log = os.path.join(arguments.build, label.replace(" ", "_").replace("=", "") + ".log")
        command = shlex.split(simulator) + ["-f", f"tests/units/{bench}.f", "--top", bench] + extra
        command += [f"+cases={os.path.join('tests', 'cases', 'units')}"]
        start = time.time()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        output = result.stdout + result.stderr
        good = result.returncode == 0 and "PASS" in output and "FAIL" not in output
        if good:
            passed += 1
        else:
            failed += 1
        print(f"{label:28s} {'pass' if good else 'FAIL'}  {time.time() - start:6.1f} s  {log}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
