#!/usr/bin/env python3
# Block abstract from the router's full abstract

import argparse
import re
import sys


def parse_box(text):
    x0, y0, x1, y1 = (float(value) for value in text.split(","))
    return (x0, y0, x1, y1)


def read_raw(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Split into the header, the macro's own lines, its pins and the rest
    header = []
    macro = []
    pins = []
    index = 0
    while not lines[index].startswith("MACRO "):
        header.append(lines[index])
        index += 1
    name = lines[index].split()[1]
    macro.append(lines[index])
    index += 1
    size = None
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("PIN "):
            pin_name = stripped.split()[1]
            block = []
            while True:
                block.append(lines[index])
                if lines[index].strip() == f"END {pin_name}":
                    break
                index += 1
            pins.append((pin_name, block))
        elif stripped == "OBS":
            while lines[index].strip() != "END":
                index += 1
        elif stripped == f"END {name}":
            break
        else:
            if stripped.startswith("SIZE "):
                fields = stripped.split()
                size = (float(fields[1]), float(fields[3]))
            macro.append(line)
        index += 1
    if size is None:
        sys.exit("abstract: no SIZE in the raw abstract")
    return header, name, macro, size, pins


def pin_shapes(block):
    shapes = []
    layer = None
    for line in block:
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(value) for value in fields[1:5])))
    return shapes


def set_use(block, use):
    """Rewrite the pin's USE line and return the USE it had."""
    for position, line in enumerate(block):
        fields = line.split()
        if fields[:1] == ["USE"]:
            indent = line[:len(line) - len(line.lstrip())]
            block[position] = f"{indent}USE {use} ;"
            return fields[1]
    return None


def clip(box, width, height):
    x0, y0, x1, y1 = box
    return (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))


def subtract(width, height, free):
    """Rectangles that cover the outline except the free boxes."""
    free = [clip(box, width, height) for box in free]
    free = [box for box in free if box[2] > box[0] and box[3] > box[1]]
    edges = sorted({0.0, height} | {box[1] for box in free} | {box[3] for box in free})
    rectangles = []
    open_rects = {}
    for bottom, top in zip(edges, edges[1:]):
        if top <= bottom:
            continue

        # Find the covered intervals of this slab
        taken = sorted((box[0], box[2]) for box in free if box[1] <= bottom and box[3] >= top)
        intervals = []
        start = 0.0
        for left, right in taken:
            if left > start:
                intervals.append((start, left))
            start = max(start, right)
        if start < width:
            intervals.append((start, width))

        # Extend a rectangle from the slab below when its interval is the same
        current = {}
        for interval in intervals:
            if interval in open_rects:
                current[interval] = open_rects.pop(interval)
            else:
                current[interval] = bottom
        for (left, right), first in open_rects.items():
            rectangles.append((left, first, right, bottom))
        open_rects = current
    for (left, right), first in open_rects.items():
        rectangles.append((left, first, right, height))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def bloat(box, margin):
    x0, y0, x1, y1 = box
    return (x0 - margin, y0 - margin, x1 + margin, y1 + margin)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Replace a full abstract's obstructions with a block abstract")
    parser.add_argument("--raw", required=True, help="the router's full abstract")
    parser.add_argument("--settings", required=True, help="keep-out, layers and pull-backs from the layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stamp", default="generated-by: make views")
    args = parser.parse_args()

    settings = {}
    with open(args.settings) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            settings.setdefault(key, []).append(value)
    for key in ("keepout", "keepout_layers", "layers", "strap_layer", "clock_ports"):
        if key not in settings:
            sys.exit(f"abstract: no {key} in {args.settings}")
    keepout = parse_box(settings["keepout"][0])
    keepout_layers = settings["keepout_layers"][0].split()
    layers = settings["layers"][0].split()
    strap_layer = settings["strap_layer"][0]
    clock_ports = settings["clock_ports"][0].split()
    if not clock_ports:
        sys.exit(f"abstract: no clock port in {args.settings}")
    pullback = {}
    for item in settings.get("pullback", []):
        layer, value = item.split("=")
        pullback[layer] = float(value)

    header, name, macro, (width, height), pins = read_raw(args.raw)

    # Mark the clock ports USE CLOCK
    blocks = dict(pins)
    for port in clock_ports:
        if port not in blocks:
            sys.exit(f"abstract: clock port {port} is not a pin of the raw abstract")
        old_use = set_use(blocks[port], "CLOCK")
        if old_use is None:
            sys.exit(f"abstract: clock port {port} has no USE in the raw abstract")
        if old_use not in ("SIGNAL", "CLOCK"):
            sys.exit(f"abstract: clock port {port} has USE {old_use} in the raw abstract")
    print(f"abstract: {', '.join(clock_ports)} marked USE CLOCK")

    # Collect the free areas of each layer
    free = {layer: [] for layer in layers + [strap_layer]}
    for layer in keepout_layers:
        free[layer].append(keepout)
    signal_pins = 0
    for pin_name, block in pins:
        supply = any(re.search(r"USE (POWER|GROUND)", line) for line in block)
        for layer, box in pin_shapes(block):
            if supply and layer == strap_layer:
                free[layer].append(box)
            elif not supply:
                if layer not in free:
                    sys.exit(f"abstract: pin {pin_name} on {layer}, which the abstract does not obstruct")
                free[layer].append(bloat(box, pullback.get(layer, 0.0)))
        signal_pins += 0 if supply else 1

    # Write the header, pins and obstructions
    with open(args.out, "w") as out:
        out.write(f"# {args.stamp}\n")
        for line in header:
            if line.startswith("#"):
                continue
            out.write(line + "\n")
        for line in macro:
            out.write(line + "\n")
        for _, block in pins:
            for line in block:
                out.write(line + "\n")
        out.write("  OBS\n")
        for layer in layers + [strap_layer]:
            rectangles = subtract(width, height, free[layer])
            out.write(f"    LAYER {layer} ;\n")
            for x0, y0, x1, y1 in rectangles:
                out.write(f"      RECT {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;\n")
            area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rectangles)
            print(f"abstract: {layer} {len(rectangles)} obstructions, {area:.0f} um2 of {width * height:.0f}")
        out.write("  END\n")
        out.write(f"END {name}\n\nEND LIBRARY\n")
    print(f"abstract: {signal_pins} signal pins and {len(pins) - signal_pins} supply pins written to {args.out}")


if __name__ == "__main__":
    main()
