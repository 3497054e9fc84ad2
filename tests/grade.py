#!/usr/bin/env python3
"""clk_dsp period of the grade"""

import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SETTING = re.compile(r"^\s*set\s+dsp_period_ns\s+(\S+)\s*$")
NUMBER = re.compile(r"^\d+(\.\d+)?$")


class GradeError(Exception):
    pass


def grade_file():
    """The grade file that GRADE_FILE names, else the one in this checkout.

    A copy of the sources without constraints/, such as the ECO's, is given
    GRADE_FILE by make.
    """
    return Path(os.environ.get("GRADE_FILE") or ROOT / "constraints/grade.tcl")


def shown(path):
    path = Path(path).resolve()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def dsp_period_ns(path=None):
    """The period as written in the grade file, such as '12.5'."""
    path = Path(path) if path else grade_file()
    if not path.is_file():
        raise GradeError(f"no grade file at {path}")
    values = []
    for line in path.read_text().splitlines():
        if re.match(r"^\s*set\s+dsp_period_ns\b", line):
            match = SETTING.match(line)
            if not match:
                raise GradeError(f"cannot read the line '{line.strip()}' in {path}")
            values.append(match.group(1))
    if len(values) != 1:
        raise GradeError(f"{path} sets dsp_period_ns {len(values)} times, it must set it once")
    text = values[0]
    if not NUMBER.match(text) or not math.isfinite(float(text)) or float(text) <= 0:
        raise GradeError(f"dsp_period_ns in {path} is '{text}', not a period in ns")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", type=Path, help="grade file (default: GRADE_FILE, else constraints/grade.tcl)")
    arguments = parser.parse_args()
    try:
        print(dsp_period_ns(arguments.grade))
    except GradeError as error:
        sys.exit(f"grade: {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
