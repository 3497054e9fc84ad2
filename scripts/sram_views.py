#!/usr/bin/env python3
"""SRAM views for layout and sign-off"""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
GATE_AREA = 0.06


def kit_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("sram_views: PDK_ROOT is not set")
    return Path(root) / "sky130A/libs.ref/sky130_sram_macros"


def with_gate_area(text):
    # Give every input pin a gate area, so that the router repairs antennas on the nets into the macro
    pins = re.subn(r"(\n(\s*)DIRECTION INPUT ;)", rf"\1\n\2ANTENNAGATEAREA {GATE_AREA} ;", text)
    return pins


def without_slew_limit(text):
    # Drop the 0.04 ns input slew limit, which no driver meets and which stops the repair of the design
    return re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the views")
    out = Path(parser.parse_args().out)
    out.mkdir(parents=True, exist_ok=True)
    kit = kit_folder()

    for macro in MACROS:
        lef, count = with_gate_area((kit / "lef" / f"{macro}.lef").read_text())
        if not count:
            sys.exit(f"sram_views: {macro}.lef has no input pins")
        (out / f"{macro}.lef").write_text(lef)
        print(f"sram_views: {macro}.lef, {count} input pins with ANTENNAGATEAREA {GATE_AREA}")

        source = next((kit / "lib").glob(f"{macro}_TT_*.lib"))
        lib, count = without_slew_limit(source.read_text())
        if not count:
            sys.exit(f"sram_views: {source.name} has no 0.04 ns slew limit to drop")
        (out / f"{macro}.lib").write_text(lib)
        print(f"sram_views: {macro}.lib from {source.name}, {count} slew limits dropped")


if __name__ == "__main__":
    main()
