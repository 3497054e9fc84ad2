#!/usr/bin/env python3
"""Sign-off configuration of a layout with clk_dsp at another period."""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration to start from")
    parser.add_argument("period_ns", type=float, help="clk_dsp period")
    parser.add_argument("folder", help="folder for the design file and the configuration")
    arguments = parser.parse_args()

    # Find the design file that the configuration names
    with open(arguments.config) as handle:
        text = handle.read()
    found = re.search(r'^design\s*=\s*"([^"]+)"\s*$', text, re.M)
    if not found:
        sys.exit(f"grade: {arguments.config} names no design file")
    with open(found[1]) as handle:
        design = json.load(handle)

    # Set the clk_dsp period, which sign-off applies to every bench run
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_dsp"]
    if len(clocks) != 1 or design["clocks"][0]["port"] != "clk_dsp":
        sys.exit(f"grade: clk_dsp is not the first clock of {found[1]}")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns

    os.makedirs(arguments.folder, exist_ok=True)
    design_path = os.path.join(arguments.folder, "design.json")
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
    name = os.path.splitext(os.path.basename(arguments.config))[0]
    config_path = os.path.join(arguments.folder, f"{name}_{arguments.period_ns:g}.toml")
    with open(config_path, "w") as handle:
        handle.write(text[:found.start()] + f'design = "{design_path}"' + text[found.end():])
    print(f"grade: {config_path} with clk_dsp at {arguments.period_ns} ns")


if __name__ == "__main__":
    main()
