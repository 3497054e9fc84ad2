#!/usr/bin/env python3
"""Broken floorplan case for the floorplan check"""

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    text = open(arguments.def_file).read()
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
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", broken],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    expected = ["in the keep-out", "has port 0 on", "m_axis_tvalid is on the west edge", "chain 0 does not run"]
    missing = [message for message in expected if message not in result.stdout]
    if result.returncode == 0 or missing:
        print(f"floorplan_broken: FAIL, the check passed or missed {missing}")
        return 1
    print("floorplan_broken: PASS, the check failed on every fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
