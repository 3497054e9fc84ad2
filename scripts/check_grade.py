#!/usr/bin/env python3
"""clk_dsp period of the design files against the grade"""

import argparse
import json
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests"))
from grade import GradeError, dsp_period_ns, grade_file, shown

TOLERANCE_NS = 1e-6


def design_periods(path):
    """clk_dsp period_ns of a design file, one entry per clock listing."""
    clocks = json.loads(path.read_text()).get("clocks")
    if not isinstance(clocks, list):
        raise ValueError("no list of clocks")
    return [clock.get("period_ns") for clock in clocks if isinstance(clock, dict) and clock.get("port") == "clk_dsp"]


def limits_periods(path):
    """clk_dsp period_ns of a sign-off limits file."""
    clocks = tomllib.loads(path.read_text()).get("timing", {}).get("clock", [])
    periods = []
    for clock in clocks:
        names = clock.get("name", [])
        if "clk_dsp" in ([names] if isinstance(names, str) else names):
            periods.append(clock.get("period_ns"))
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", type=Path, nargs="+", help="design.json files and sign-off limits (.toml)")
    parser.add_argument("--grade", type=Path, help="grade file (default: GRADE_FILE, else constraints/grade.tcl)")
    arguments = parser.parse_args()

    grade_path = arguments.grade or grade_file()
    try:
        grade = dsp_period_ns(grade_path)
    except GradeError as error:
        print(f"grade: FAIL {error}")
        return 1
    print(f"grade: clk_dsp period {grade} ns in {shown(grade_path)}", flush=True)

    # Compare each file's clk_dsp period
    passed = 0
    failed = 0
    for path in arguments.files:
        try:
            periods = limits_periods(path) if path.suffix == ".toml" else design_periods(path)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"grade: FAIL {path}: cannot be read ({error})")
            failed += 1
            continue
        if len(periods) != 1:
            print(f"grade: FAIL {path}: {len(periods)} clk_dsp entries, expected 1")
            failed += 1
            continue
        period = periods[0]
        if not isinstance(period, (int, float)) or isinstance(period, bool):
            print(f"grade: FAIL {path}: clk_dsp period_ns is {period!r}, not a number")
            failed += 1
        elif abs(period - float(grade)) > TOLERANCE_NS:
            print(f"grade: FAIL {path}: clk_dsp period_ns {period}, the grade is {grade}")
            failed += 1
        else:
            print(f"grade: pass {path}: clk_dsp period_ns {period}")
            passed += 1

    print(f"grade: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
