#!/usr/bin/env python3
"""Break a sign-off run's power estimate down by part and cell class.

Reads report.json and power/instances.tsv of one sign-off output folder and
writes a table: sign-off's own figures, the part that the drop analysis adds
to each SRAM outside the instance list, each SRAM instance, and the instance
list by cell class. Fails where a file, a figure or a column is missing, or
where a row cannot be read.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
           "workload_ns", "workload_energy_nj"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Cell classes, first match wins
CLASSES = [
    ("SRAM macros", re.compile(r"^sky130_sram_")),
    ("clock gates", re.compile(r"^sky130_fd_sc_hd__s?dlclkp_")),
    ("clock buffers", re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+)_")),
    ("registers", re.compile(r"^sky130_fd_sc_hd__(s?e?dfx|s?dfr|s?dfs|s?dfbb|dfxbp|dlx|dlrt|dlxtn)")),
    ("fill, decap and taps", re.compile(r"^sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd|diode)_")),
]
OTHER = "other logic"

# Instance groups of interest, by name
GROUPS = [
    ("bank read registers", re.compile(r"^u_burst_buffer\.g_bank\[\d\]\.g_phase\[\d\]\.read_q")),
    ("store read register", re.compile(r"^u_freq_estimator\.store_word")),
    ("clock controllers and muxes", re.compile(r"^(u_occ_(dsp|smp)\.|u_ring_clock_mux)")),
]


def fail(message):
    print(f"power: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("signoff", type=Path, help="a sign-off output folder")
    parser.add_argument("--macro-mw", type=float, default=4.0, help="mW that the analysis adds to each SRAM")
    parser.add_argument("--out", type=Path, help="table file (default: stdout only)")
    arguments = parser.parse_args()

    report_path = arguments.signoff / "report.json"
    instances_path = arguments.signoff / "power/instances.tsv"
    for path in (report_path, instances_path):
        if not path.is_file():
            fail(f"{path} is missing")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{report_path} has no figure {', '.join(missing)}")

    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    groups = defaultdict(lambda: [0, 0.0])
    macros = []
    total = 0.0
    with instances_path.open() as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{instances_path} has columns {header}, not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{instances_path} line {number} cannot be read: {row}")
            name, cell = row[0], row[1]
            try:
                internal, switching, leakage, watts = (float(value) * 1000.0 for value in row[2:])
            except ValueError:
                fail(f"{instances_path} line {number} cannot be read: {row}")
            kind = next((label for label, pattern in CLASSES if pattern.search(cell)), OTHER)
            entry = classes[kind]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += watts
            total += watts
            if kind == "SRAM macros":
                macros.append((name, cell, internal, switching, leakage, watts))
            for label, pattern in GROUPS:
                if pattern.search(name):
                    groups[label][0] += 1
                    groups[label][1] += watts
    if not macros:
        fail(f"{instances_path} lists no SRAM instance")

    added = figures["power_mw"] - total
    expected = arguments.macro_mw * len(macros)
    lines = [f"Power of sign-off run {arguments.signoff} (design {report.get('name', '?')})", ""]
    lines.append("Sign-off's figures, mW")
    for name in FIGURES:
        unit = "" if name.endswith("_mw") else (" ns" if name.endswith("_ns") else " nJ")
        lines.append(f"  {name:<24} {figures[name]:12.3f}{unit}")
    lines.append("")
    lines.append(f"Instance list total {total:10.3f} mW ({sum(entry[0] for entry in classes.values())} instances)")
    lines.append(f"Added outside the list {added:7.3f} mW: the drop analysis's {arguments.macro_mw:g} mW for each of "
                 f"{len(macros)} SRAMs is {expected:.3f} mW")
    lines.append(f"Set by the design: {figures['power_mw'] - expected:.3f} mW of {figures['power_mw']:.3f} mW")
    lines.append("")
    lines.append("SRAM instances, mW (from the instance list, without the added part)")
    lines.append(f"  {'instance':<52} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    for name, cell, internal, switching, leakage, watts in sorted(macros):
        lines.append(f"  {name:<52} {internal:9.3f} {switching:9.3f} {leakage:9.4f} {watts:9.3f}")
    lines.append(f"  {'all SRAMs':<52} {sum(m[2] for m in macros):9.3f} {sum(m[3] for m in macros):9.3f} "
                 f"{sum(m[4] for m in macros):9.4f} {sum(m[5] for m in macros):9.3f}")
    lines.append("")
    lines.append("Instance list by cell class, mW")
    lines.append(f"  {'class':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    for label in [label for label, _ in CLASSES] + [OTHER]:
        count, internal, switching, leakage, watts = classes[label]
        lines.append(f"  {label:<28} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.4f} {watts:9.3f}")
    lines.append("")
    lines.append("Instance groups by name, mW")
    for label, _ in GROUPS:
        count, watts = groups[label]
        lines.append(f"  {label:<28} {count:7d} {watts:9.3f}")

    problems = []
    if abs(added - expected) > 0.01:
        problems.append(f"the part outside the instance list is {added:.3f} mW, not {expected:.3f} mW")
    lines.append("")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append(f"power: {'FAIL' if problems else 'pass'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
