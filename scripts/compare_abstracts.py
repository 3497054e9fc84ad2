#!/usr/bin/env python3
# Pin compatibility of two block abstracts

import argparse
import sys
from bisect import bisect_left
from collections import Counter
from decimal import Decimal, InvalidOperation

MACRO_KEYWORDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []
        self.antenna = {}

    def shapes(self):
        return Counter(shape for port in self.ports for shape in port)


class Abstract:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.macro = {}
        self.pins = {}
        self.obstructions = {}


class Reader:
    def __init__(self, path):
        try:
            with open(path, encoding="ascii") as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {error}")
        self.path = path
        self.tokens = []
        for number, line in enumerate(text.splitlines(), 1):
            for token in line.split("#", 1)[0].split():
                self.tokens.append((token, number))
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def take(self):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        self.position += 1
        return token

    def statement(self):
        """Tokens up to the next semicolon, without it."""
        fields = []
        while True:
            token = self.take()
            if token == ";":
                return fields
            fields.append(token)

    def expect_end(self, name):
        if self.take() != "END" or self.take() != name:
            self.fail(f"expected END {name}")


def number(text, reader):
    try:
        return Decimal(text)
    except InvalidOperation:
        reader.fail(f"{text} is not a number")


def rect(fields, reader):
    if len(fields) != 5:
        reader.fail(f"unparsed statement {' '.join(fields)}")
    x0, y0, x1, y1 = (number(value, reader) for value in fields[1:])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_layer_shapes(reader, shapes, context):
    """LAYER and RECT statements up to the END of a PORT or OBS."""
    layer = None
    while reader.peek() != "END":
        fields = reader.statement()
        if fields[:1] == ["LAYER"] and len(fields) == 2:
            layer = fields[1]
        elif fields[:1] == ["RECT"] and layer is not None:
            shapes.append((layer, rect(fields, reader)))
        else:
            reader.fail(f"unparsed statement in {context}: {' '.join(fields)}")
    reader.take()


def read_pin(reader, pin):
    model = ""
    while True:
        token = reader.peek()
        if token == "END":
            reader.expect_end(pin.name)
            return
        if token == "PORT":
            reader.take()
            port = []
            read_layer_shapes(reader, port, f"PORT of pin {pin.name}")
            pin.ports.append(port)
            continue
        fields = reader.statement()
        keyword = fields[0] if fields else ""
        if keyword == "DIRECTION" and len(fields) == 2:
            pin.direction = fields[1]
        elif keyword == "USE" and len(fields) == 2:
            pin.use = fields[1]
        elif keyword == "ANTENNAMODEL" and len(fields) == 2:
            model = fields[1]
        elif keyword.startswith("ANTENNA") and len(fields) in (2, 4):
            layer = fields[3] if len(fields) == 4 else ""
            pin.antenna[(model, keyword, layer)] = number(fields[1], reader)
        else:
            reader.fail(f"unparsed statement in pin {pin.name}: {' '.join(fields)}")


def read_macro(reader, abstract):
    abstract.name = reader.take()
    while True:
        token = reader.peek()
        if token == "END":
            reader.expect_end(abstract.name)
            return
        if token == "PIN":
            reader.take()
            pin = Pin(reader.take())
            if pin.name in abstract.pins:
                reader.fail(f"pin {pin.name} is defined twice")
            read_pin(reader, pin)
            abstract.pins[pin.name] = pin
            continue
        if token == "OBS":
            reader.take()
            shapes = []
            read_layer_shapes(reader, shapes, "OBS")
            for layer, box in shapes:
                abstract.obstructions.setdefault(layer, []).append(box)
            continue
        fields = reader.statement()
        if fields[:1] and fields[0] in MACRO_KEYWORDS:
            abstract.macro[fields[0]] = fields[1:]
        else:
            reader.fail(f"unparsed statement in MACRO {abstract.name}: {' '.join(fields)}")


def read_abstract(path):
    reader = Reader(path)
    abstract = Abstract(path)
    while reader.peek() is not None:
        token = reader.take()
        if token == "MACRO":
            if abstract.name is not None:
                reader.fail("more than one MACRO")
            read_macro(reader, abstract)
        elif token == "UNITS":
            while reader.peek() != "END":
                reader.statement()
            reader.expect_end("UNITS")
        elif token == "END" and reader.peek() == "LIBRARY":
            reader.take()
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        else:
            reader.fail(f"unparsed statement {token} outside MACRO")

    # Require the macro, its outline and its pins
    if abstract.name is None:
        raise LefError(f"{path}: no MACRO")
    size = abstract.macro.get("SIZE", [])
    if len(size) != 3 or size[1] != "BY":
        raise LefError(f"{path}: MACRO {abstract.name} has no SIZE")
    abstract.size = (number(size[0], reader), number(size[2], reader))
    abstract.macro.setdefault("ORIGIN", ["0", "0"])
    if not abstract.pins:
        raise LefError(f"{path}: MACRO {abstract.name} has no pins")
    return abstract


def values(fields):
    """Fields with the numbers as numbers, so that 0 and 0.0 are the same."""
    if fields is None:
        return None
    result = []
    for field in fields:
        try:
            result.append(Decimal(field))
        except InvalidOperation:
            result.append(field)
    return result


def text(box):
    return " ".join(str(value) for value in box)


def free_grid(abstract, layer, outline, xs, ys):
    """Free cells of the layer inside the outline, one bytearray per row."""
    width, height = outline
    inside_x = bisect_left(xs, width)
    rows = []
    for row in range(len(ys) - 1):
        rows.append(bytearray([1]) * inside_x + bytearray(len(xs) - 1 - inside_x) if ys[row] < height
                    else bytearray(len(xs) - 1))
    for x0, y0, x1, y1 in abstract.obstructions.get(layer, []):
        left, right = bisect_left(xs, x0), bisect_left(xs, x1)
        for row in range(bisect_left(ys, y0), bisect_left(ys, y1)):
            rows[row][left:right] = bytearray(right - left)
    return rows


def merge_cells(cells, xs, ys):
    """Rectangles over the marked cells, runs of a row joined with the same run above."""
    rectangles = []
    open_runs = {}
    for row in range(len(ys) - 1):
        runs = []
        column = 0
        while column < len(xs) - 1:
            if cells[row][column]:
                start = column
                while column < len(xs) - 1 and cells[row][column]:
                    column += 1
                runs.append((start, column))
            column += 1
        current = {run: open_runs.pop(run, row) for run in runs}
        for (left, right), first in open_runs.items():
            rectangles.append((xs[left], ys[first], xs[right], ys[row]))
        open_runs = current
    for (left, right), first in open_runs.items():
        rectangles.append((xs[left], ys[first], xs[right], ys[len(ys) - 1]))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def compare_keepout(reference, abstract, report):
    # Compare within the outline that both share, because SIZE is checked on its own
    outline = (min(reference.size[0], abstract.size[0]), min(reference.size[1], abstract.size[1]))
    layers = sorted(set(reference.obstructions) | set(abstract.obstructions))
    for layer in layers:
        boxes = reference.obstructions.get(layer, []) + abstract.obstructions.get(layer, [])
        xs = sorted({Decimal(0), reference.size[0], abstract.size[0]} | {box[0] for box in boxes} | {box[2] for box in boxes})
        ys = sorted({Decimal(0), reference.size[1], abstract.size[1]} | {box[1] for box in boxes} | {box[3] for box in boxes})
        old = free_grid(reference, layer, outline, xs, ys)
        new = free_grid(abstract, layer, outline, xs, ys)
        lost = [bytearray(a & (1 - b) for a, b in zip(old_row, new_row)) for old_row, new_row in zip(old, new)]
        gained = [bytearray(b & (1 - a) for a, b in zip(old_row, new_row)) for old_row, new_row in zip(old, new)]
        differences = [(box, "free in the reference, obstructed in the abstract") for box in merge_cells(lost, xs, ys)]
        differences += [(box, "obstructed in the reference, free in the abstract") for box in merge_cells(gained, xs, ys)]
        if not differences:
            area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in merge_cells(old, xs, ys))
            report.ok("keep-out", f"{layer} free region the same, {area:.2f} um2")
        for box, change in differences:
            report.fail("keep-out", f"{layer} area {text(box)} is {change}")


def compare_pin(section, old, new, report):
    problems = []
    if old.direction != new.direction:
        problems.append(f"DIRECTION {old.direction} changed to {new.direction}")
    if old.use != new.use:
        problems.append(f"USE {old.use} changed to {new.use}")
    if len(old.ports) != len(new.ports):
        problems.append(f"{len(old.ports)} PORT changed to {len(new.ports)}")
    old_shapes, new_shapes = old.shapes(), new.shapes()
    lost, extra = old_shapes - new_shapes, new_shapes - old_shapes
    for layer in sorted({layer for layer, _ in lost + extra}):
        missing = sorted(box for shape_layer, box in lost.elements() if shape_layer == layer)
        added = sorted(box for shape_layer, box in extra.elements() if shape_layer == layer)
        if len(missing) == len(added):
            problems += [f"{layer} rect {text(a)} moved to {text(b)}" for a, b in zip(missing, added)]
        else:
            problems += [f"{layer} rect {text(box)} missing" for box in missing]
            problems += [f"{layer} rect {text(box)} added" for box in added]
    for problem in problems:
        report.fail(section, f"pin {old.name}: {problem}")
    if not problems:
        layers = Counter(layer for layer, _ in old_shapes.elements())
        shapes = ", ".join(f"{count} {layer}" for layer, count in sorted(layers.items()))
        report.ok(section, f"pin {old.name} {old.direction} {old.use}, {shapes}")


def compare_antenna(reference, abstract, report):
    changes = []
    for name, old in reference.pins.items():
        new = abstract.pins.get(name)
        if new is None:
            continue
        for key in sorted(set(old.antenna) | set(new.antenna)):
            before, after = old.antenna.get(key), new.antenna.get(key)
            if before == after:
                continue
            if before is None or after is None:
                weight = Decimal("Infinity")
            else:
                weight = abs(after - before) / max(abs(before), Decimal("1e-6"))
            changes.append((weight, name, key, before, after))
    report.info("antenna", f"{len(changes)} antenna figures changed, not part of pin compatibility")
    for weight, name, (model, keyword, layer), before, after in sorted(changes, reverse=True)[:10]:
        where = " ".join(part for part in (keyword, layer, model) if part)
        report.info("antenna", f"pin {name} {where}: {before} to {after}")


class Report:
    def __init__(self):
        self.lines = []
        self.checked = 0
        self.failed = 0

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def ok(self, section, message):
        self.checked += 1
        self.say(f"{section}: ok {message}")

    def fail(self, section, message):
        self.failed += 1
        self.say(f"{section}: FAIL {message}")

    def info(self, section, message):
        self.say(f"{section}: info {message}")


def compare(reference, abstract, report):
    # Compare the outline
    if reference.name != abstract.name:
        report.fail("die", f"MACRO {reference.name} is named {abstract.name} in the abstract")
        return
    report.ok("die", f"MACRO {reference.name}")
    for keyword in MACRO_KEYWORDS:
        old, new = reference.macro.get(keyword), abstract.macro.get(keyword)
        if values(old) == values(new):
            if old is not None:
                report.ok("die", f"{keyword} {' '.join(old)}")
        else:
            before = " ".join(old) if old is not None else "none"
            after = " ".join(new) if new is not None else "none"
            report.fail("die", f"{keyword} {before} changed to {after}")

    # Compare the region that the obstructions leave free
    compare_keepout(reference, abstract, report)

    # Compare signal and supply pins
    for name, old in reference.pins.items():
        section = "supply" if old.use in SUPPLY_USES else "pins"
        new = abstract.pins.get(name)
        if new is None:
            report.fail(section, f"pin {name} missing from the abstract")
        else:
            compare_pin(section, old, new, report)
    for name, new in abstract.pins.items():
        if name not in reference.pins:
            section = "supply" if new.use in SUPPLY_USES else "pins"
            report.fail(section, f"pin {name} not in the reference")

    compare_antenna(reference, abstract, report)


def main():
    parser = argparse.ArgumentParser(description="Check that a block abstract is pin-compatible with a reference")
    parser.add_argument("reference")
    parser.add_argument("abstract")
    parser.add_argument("--report", help="also write the lines to this file")
    args = parser.parse_args()

    report = Report()
    report.say(f"compare: {args.abstract} against {args.reference}")
    try:
        reference = read_abstract(args.reference)
        abstract = read_abstract(args.abstract)
        compare(reference, abstract, report)
    except LefError as error:
        report.fail("compare", str(error))
    verdict = "FAIL" if report.failed else "PASS"
    report.say(f"compare: {report.checked} items the same, {report.failed} differences, {verdict}")

    if args.report:
        try:
            with open(args.report, "w") as handle:
                handle.write("\n".join(report.lines) + "\n")
        except OSError as error:
            print(f"compare: FAIL cannot write {args.report}: {error}")
            return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
