#!/usr/bin/env python3
"""Netlist copy without some top-level ports"""

import argparse
import re
import sys


def drop(text, top, names):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top}")
    ports = [port.strip() for port in header[1].split(",")]
    kept = [port for port in ports if port not in names]
    missing = set(names) - set(ports)
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(sorted(missing))}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Turn each dropped port's declaration into a wire, so that its drivers stay connected
    for name in names:
        declaration = re.compile(rf"\b(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;")
        text, count = declaration.subn(rf"wire\1{name};", text, count=1)
        if not count:
            sys.exit(f"drop_ports: no declaration of {name}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="*")
    options = parser.parse_intermixed_args()
    with open(options.source) as source:
        text = source.read()
    if options.ports:
        text = drop(text, options.top, options.ports)
    with open(options.target, "w") as target:
        target.write(text)
    print(f"drop_ports: {options.target} without {', '.join(options.ports) or 'no port'}")


if __name__ == "__main__":
    main()
