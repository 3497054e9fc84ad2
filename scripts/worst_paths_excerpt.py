#!/usr/bin/env python3
# Short excerpt of the worst path report

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--out", required=True)
parser.add_argument("--modes", default="func shift capture")
parser.add_argument("--setup-corner", default="ss_100C_1v60")
parser.add_argument("--hold-corner", default="ff_n40C_1v95")
parser.add_argument("--rows", type=int, default=3)
args = parser.parse_args()
modes = args.modes.split()

section_line = re.compile(r"^(\w+), (\w+)$")
block_line = re.compile(r"^  (\S.*), ((setup|hold)( \(.+\))?)$")
row_line = re.compile(r"^    +-?\d+\.\d+ +\d+ ")
closing_line = re.compile(r"^(\d+) paths, (\d+) failed: (\w+)$")

# Split the report into its header, sections, blocks and summary
header = []
sections = {}
summary = []
closing = None
problems = []
section = None
block = None
part = "header"
with open(args.report) as report:
    for number, line in enumerate(report, 1):
        line = line.rstrip("\n")
        if closing_line.match(line):
            closing = closing_line.match(line)
            part = "end"
        elif line.startswith("Worst path of each mode"):
            part = "summary"
        elif part == "summary":
            summary.append(line)
        elif section_line.match(line) and part in ("header", "sections"):
            part = "sections"
            section = section_line.match(line).groups()
            sections[section] = []
            block = None
        elif part == "header":
            if line:
                header.append(line)
        elif part == "sections" and block_line.match(line):
            block = {"title": line, "check": block_line.match(line).group(3), "rows": []}
            sections[section].append(block)
        elif part == "sections" and row_line.match(line):
            if block is None:
                problems.append(f"line {number} is a path outside any clock pair")
            else:
                block["rows"].append(line)
        elif part == "sections" and line and not line.lstrip().startswith("slack"):
            problems.append(f"line {number} is not understood: {line[:80]}")

# Check that every mode gives both checks at the setup corner and hold at the hold corner
if closing is None:
    problems.append("the report has no closing line")
elif closing.group(3) != "pass":
    problems.append(f"the report failed ({closing.group(2)} problems)")
wanted = ((args.setup_corner, ("setup", "hold")), (args.hold_corner, ("hold",)))
for mode in modes:
    for corner, checks in wanted:
        if (mode, corner) not in sections:
            problems.append(f"no {mode} section at {corner}")
            continue
        for check in checks:
            blocks = [block for block in sections[(mode, corner)] if block["check"] == check]
            if not any(block["rows"] for block in blocks):
                problems.append(f"no {check} path in {mode} at {corner}")

# Write the excerpt, or the reasons why not
with open(args.out, "w") as out:
    if problems:
        for problem in problems:
            print(f"excerpt: FAIL {problem}")
            out.write(f"FAIL {problem}\n")
        sys.exit(1)
    out.write("\n".join(header) + "\n")
    out.write(f"Excerpt: the {args.rows} worst paths of each clock pair and check at {args.setup_corner}, and of\n")
    out.write(f"each hold check at {args.hold_corner}. The table at the end gives the worst path at every corner.\n")
    for corner, checks in wanted:
        for mode in modes:
            out.write(f"\n{mode}, {corner}\n")
            for block in sections[(mode, corner)]:
                if block["check"] not in checks:
                    continue
                out.write(f"\n{block['title']}\n")
                out.write(f"    {'slack':>8} {'stages':>6}  {'limited by':<44} start point -> end point\n")
                out.write("\n".join(block["rows"][:args.rows]) + "\n")
    out.write("\nWorst path of each mode, corner and check\n")
    out.write("\n".join(summary).rstrip("\n") + "\n")
    out.write(f"\n{closing.group(0)}\n")
print(f"excerpt: {len(modes)} modes at {args.setup_corner} and {args.hold_corner} written to {args.out}")
