#!/usr/bin/env python3
"""Broken floorplan cases for the floorplan check"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from check_floorplan import read_settings  # noqa: E402


def run_check(path, settings_file):
    command = [sys.executable, "scripts/check_floorplan.py", "--def", path]
    if settings_file:
        command += ["--settings", settings_file]
    return subprocess.run(command, capture_output=True, text=True)


def stack_case(text, arguments):
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    # Move one register into the keep-out
    register = re.search(r"^    - (\S+) sky130_fd_sc_hd__sdf\S+ \+ (?:SOURCE \S+ \+ )?PLACED \( \d+ \d+ \)", text, re.M)
    inside = f"( {die[2] - 50000} {die[3] - 50000} )"
    text = text.replace(register.group(0), re.sub(r"\( \d+ \d+ \)", inside, register.group(0)))
    print(f"floorplan_broken: moved {register.group(1)} into the keep-out")

    # Turn one bank macro back to its unrotated orientation
    macro = re.search(r"^    - (u_burst_buffer\S*g_phase\\\[0\\\]\S*u_macro) (\S+) \+ FIXED \( (\d+) (\d+) \) W ;", text, re.M)
    text = text.replace(macro.group(0), macro.group(0)[:-4] + " N ;")
    print(f"floorplan_broken: turned {macro.group(1)} to N")

    # Move a stream pin to the west edge
    pin = re.search(r"(- m_axis_tvalid \+ NET m_axis_tvalid.*?\+ PLACED \( )(\d+) (\d+)( \) )(\S+)", text, re.S)
    text = text.replace(pin.group(0), f"{pin.group(1)}0 {pin.group(3)}{pin.group(4)}E")
    print("floorplan_broken: moved m_axis_tvalid to the west edge")

    # Cut chain 0 after its first register
    head = re.search(r"^    - scan_in\[0\] \( PIN scan_in\[0\] \) \( (\S+) SCD \)", text, re.M)
    first = head.group(1)
    text = text.replace(f"( {first} Q )", f"( {first} Q_open )", 1)
    print(f"floorplan_broken: cut chain 0 after {first}")

    broken = os.path.join(arguments.work, "broken.def")
    open(broken, "w").write(text)
    result = run_check(broken, arguments.settings)
    print(result.stdout, end="")
    expected = ["in the keep-out", "has port 0 on", "m_axis_tvalid is on the west edge", "chain 0 does not run"]
    missing = [message for message in expected if message not in result.stdout]
    if result.returncode == 0 or missing:
        print(f"floorplan_broken: FAIL, the check passed or missed {missing}")
        return 1
    print("floorplan_broken: PASS, the check failed on every fault")
    return 0


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"floorplan_broken: FAIL, found {text.count(old)} copies of {old!r} in the layout")
    return text.replace(old, new)


def macro_line(text, orient, pattern=r"u_burst_buffer\S*u_macro"):
    found = re.search(rf"^    - ({pattern}) \S+ \+ FIXED \( (\d+) (\d+) \) {orient} ;", text, re.M)
    if found is None:
        raise SystemExit(f"floorplan_broken: FAIL, no bank placed {orient} in the layout")
    return found.group(0), found.group(1).replace("\\", "")


def rows_case(text, arguments, settings):
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO \d+ BY 1 STEP (\d+)", text, re.M)
    site = int(rows[0][2])
    row = int(rows[1][1]) - int(rows[0][1])
    sites = int(settings["keepout_sites"])
    keepout_rows = int(settings["keepout_rows"])
    limit = float(settings["die_area_limit"])
    aspect = float(settings["aspect_ratio"])
    die_text = re.search(r"DIEAREA .*;", text).group(0)
    cases = []

    # Keep-out one row short, as if the layout had taken 292 rows
    keepout = re.findall(rf"^    - (?:LAYER \S+|PLACEMENT) RECT \( (\d+) (\d+) \) \( {die[2]} {die[3]} \) ;$", text, re.M)
    if len(keepout) != 5:
        raise SystemExit(f"floorplan_broken: FAIL, found {len(keepout)} keep-out blockages, not 5")
    x0, y0 = keepout[0]
    short = text.replace(f"RECT ( {x0} {y0} ) ( {die[2]} {die[3]} )", f"RECT ( {x0} {int(y0) + row} ) ( {die[2]} {die[3]} )")
    cases.append(("keepout_short", f"keep-out one row short, {keepout_rows - 1} rows", short,
                  f"({sites} sites by {keepout_rows - 1} rows), not {sites} sites by {keepout_rows} rows"))

    # Die one row and the matching sites larger, to the southwest
    grow = round(row * aspect / site)
    large = replace_once(text, die_text, f"DIEAREA ( {die[0] - grow * site} {die[1] - row} ) ( {die[2]} {die[3]} ) ;")
    area = (die[2] - die[0] + grow * site) * (die[3] - die[1] + row) / 1e6
    cases.append(("die_large", f"die {grow} sites and one row larger, {area:.0f} um2", large,
                  f"is over the limit of {limit:.0f} um2"))

    # Die 20 sites narrower on the west, its west pins moved with the edge
    trim = 20 * site
    narrow = replace_once(text, die_text, f"DIEAREA ( {die[0] + trim} {die[1]} ) ( {die[2]} {die[3]} ) ;")
    pins = re.search(r"^PINS \d+ ;.*?^END PINS", narrow, re.S | re.M)
    moved = re.sub(r"(\+ (?:PLACED|FIXED) \( )(\d+)( -?\d+ \))",
                   lambda match: f"{match.group(1)}{int(match.group(2)) + trim}{match.group(3)}"
                   if int(match.group(2)) - die[0] < site else match.group(0), pins.group(0))
    narrow = narrow.replace(pins.group(0), moved)
    ratio = (die[2] - die[0] - trim) / (die[3] - die[1])
    cases.append(("die_ratio", f"die 20 sites narrower, {ratio:.4f}:1", narrow, f"is not {aspect:g} within"))

    # Turn one bank of the upper rows a quarter turn
    line, name = macro_line(text, "N")
    turned = replace_once(text, line, line[:-4] + " W ;")
    cases.append(("bank_turned", f"{name} turned to W", turned, f"{name} is turned (W)"))

    # Move a sample pin from the west edge to the north edge, west of the keep-out
    pin = re.search(r"(- smp_valid \+ NET smp_valid.*?\+ LAYER )(\S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))"
                    r"(\s+\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)( \) )(\S+)", text, re.S)
    north = (f"{pin.group(1)}met2 ( -70 -245 ) ( 70 245 ){pin.group(3)}"
             f"{(die[0] + int(x0)) // 2 // site * site + site // 2} {die[3] - 245}{pin.group(5)}N")
    moved_pin = replace_once(text, pin.group(0), north)
    cases.append(("west_pin_north", "smp_valid on the north edge", moved_pin, "pin smp_valid is on the north edge, not the west"))

    # Mirror a bank of the lowest row back upright, so that its port 0 faces
    # the core edge instead of the read channel
    line, name = macro_line(text, "FS")
    upright = replace_once(text, line, line[:-5] + " N ;")
    cases.append(("bank_mirrored", f"{name} upright, port 0 to the south", upright, f"{name} faces a channel of"))

    failed = []
    for case, description, broken_text, expected in cases:
        if broken_text == text:
            raise SystemExit(f"floorplan_broken: FAIL, case {case} left the layout unchanged")
        broken = os.path.join(arguments.work, f"{case}.def")
        open(broken, "w").write(broken_text)
        print(f"floorplan_broken: {case}: {description}")
        result = run_check(broken, arguments.settings)
        for line in result.stdout.splitlines():
            if " FAIL " in line or line.endswith("failures") or line.endswith("PASS"):
                print(f"  {line}")
        if result.returncode == 0 or expected not in result.stdout:
            print(f"floorplan_broken: {case}: FAIL, the check passed or missed \"{expected}\"")
            failed.append(case)
        else:
            print(f"floorplan_broken: {case}: failed as it must, on \"{expected}\"")
    if failed:
        print(f"floorplan_broken: FAIL, the check missed {', '.join(failed)}")
        return 1
    print(f"floorplan_broken: PASS, the check failed on all {len(cases)} broken layouts")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--settings", default="")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    text = open(arguments.def_file).read()
    settings = read_settings("flow/config.tcl")
    if arguments.settings:
        settings.update(read_settings(arguments.settings))
    if settings.get("macro_script") == "macros_rows.tcl":
        return rows_case(text, arguments, settings)
    return stack_case(text, arguments)


if __name__ == "__main__":
    sys.exit(main())
