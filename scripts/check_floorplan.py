#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import os
import re
import sys
import tomllib

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
OCC = re.compile(r"^u_occ_(dsp|smp)[./]")
SYNCHRONIZER_FIRST = re.compile(r"[./]stage1_q")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?)df")
BANK = re.compile(r"^u_burst_buffer[./].*u_ram[./]")
STORE = re.compile(r"^u_freq_estimator[./]u_store[./]")
UPRIGHT = ("N", "FS", "FN", "S")
ASPECT_TOLERANCE = 0.002

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def note(message):
    print(f"check_floorplan: {message}")


def read_settings(path):
    settings = {}
    for line in open(path):
        # Take a sourced settings file's values, which later lines may override
        included = re.match(r"^source\s+([\w./-]+)\s*$", line.strip())
        if included:
            settings.update(read_settings(included.group(1)))
            continue
        match = re.match(r"^set\s+(\w+)\s+(\[expr \{[\d. +*/()-]+\}\]|\{[^}]*\}|\S+)\s*$", line.strip())
        if not match:
            continue
        value = match.group(2)
        if value.startswith("[expr"):
            value = str(eval(value[7:-2], {"__builtins__": {}}))
        settings[match.group(1)] = value.strip("{}") if value.startswith("{") else value.strip('"')
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "rects": []}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin:
                x0, y0, x1, y1 = map(float, words[1:5])
                masters[name]["pins"][pin]["rects"].append((x0, y0, x1, y1))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_site(path, name):
    found = None
    for line in open(path):
        words = line.split()
        if words[:2] == ["SITE", name]:
            found = name
        elif found and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise SystemExit(f"check_floorplan: FAIL no size for site {name} in {path}")


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def read_def(path):
    text = open(path).read().replace("\\", "")
    design = {"components": {}, "pins": {}, "blockages": [], "special": [], "routes": [],
              "nets": {}, "vias": {}}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    design["die"] = tuple(int(value) for value in numbers)
    sections = dict(re.findall(r"^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1",
                               text, re.S | re.M))

    for statement in statements(sections.get("VIAS", "")):
        words = statement.split()
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        found = layers.groups() if layers else tuple(sorted(set(re.findall(r"RECT (\S+)", statement))))
        design["vias"][words[1]] = found

    for statement in statements(sections.get("COMPONENTS", "")):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    for statement in statements(sections.get("PINS", "")):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][words[1]] = {
            "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
            "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "special": "+ SPECIAL" in statement,
        }

    for statement in statements(sections.get("BLOCKAGES", "")):
        rect = tuple(int(value) for value in re.findall(r"-?\d+", statement.split("RECT")[1])[:4])
        layer = re.search(r"- LAYER (\S+)", statement)
        design["blockages"].append({
            "layer": layer.group(1) if layer else "PLACEMENT",
            "soft": "+ SOFT" in statement,
            "rect": rect,
        })

    for section, kind in (("SPECIALNETS", "special"), ("NETS", "routes")):
        for statement in statements(sections.get(section, "")):
            name = statement.split()[1]
            if section == "NETS":
                head = statement.split("+")[0]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
            for segment in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
                words = segment.split()
                if not words:
                    continue
                layer = words[0]
                width = int(words[1]) if section == "SPECIALNETS" and words[1].isdigit() else 0
                points = []
                previous = (0, 0)
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    points.append(point)
                    previous = point
                vias = re.findall(r"\)\s+(via\S*|\S+_\d+_\d+\S*)", segment)
                design[kind].append({"net": name, "layer": layer, "width": width,
                                     "points": points, "vias": vias})
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def separation(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def lane_across(box, side, core, others):
    lane = {"west": box[0] - core[0], "east": core[2] - box[2],
            "south": box[1] - core[1], "north": core[3] - box[3]}[side]
    for other in others:
        across = (other[1] < box[3] and box[1] < other[3]) if side in ("west", "east") \
            else (other[0] < box[2] and box[0] < other[2])
        distance = {"west": box[0] - other[2], "east": other[0] - box[2],
                    "south": box[1] - other[3], "north": other[1] - box[3]}[side]
        if across and distance >= 0:
            lane = min(lane, distance)
    return lane


def transform(orient, width, height, x, y):
    table = {
        "N": (x, y), "S": (width - x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y),
        "FW": (y, x), "FE": (height - y, width - x),
    }
    return table[orient]


def placed_box(component, master, units):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * units), y + round(height * units))


def pin_edges(component, master, units):
    width, height = master["size"]
    x0, y0 = component["at"]
    edges = {}
    for name, pin in master["pins"].items():
        for rect in pin["rects"]:
            px, py = transform(component["orient"], width, height,
                               (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            rotated = component["orient"] in ("W", "E", "FW", "FE")
            span_x, span_y = (height, width) if rotated else (width, height)
            distance = {"west": px, "east": span_x - px, "south": py, "north": span_y - py}
            side = min(distance, key=distance.get)
            if distance[side] < 2.0:
                edges.setdefault(side, []).append((name, x0 + px * units, y0 + py * units))
    return edges


def check_turned_stack(design, components, masters, boxes, banks, macros, core, keepout, settings, units):
    lane_min = float(settings["lane_min"]) * units
    channel = float(settings["channel_width"]) * units
    for name in macros:
        component = components[name]
        master = masters[component["master"]]
        box = boxes[name]
        edges = pin_edges(component, master, units)
        port0 = {side for side, pins in edges.items() if any(pin.startswith("dout0") for pin, _, _ in pins)}
        control = [y for pins in edges.values() for pin, _, y in pins if pin in ("csb0", "clk0")]
        if name in banks and port0 not in ({"east"}, {"west"}):
            fail(f"{name} has port 0 on {sorted(port0)}, not on a side edge")
            continue
        if name in banks and (not control or max(control) > (box[1] + box[3]) / 2):
            fail(f"{name} has its control pins away from its south end")
        for side in edges:
            lane = None
            for other in [core] + [boxes[m] for m in macros if m != name] + [keepout]:
                if other is core:
                    distance = {"west": box[0] - core[0], "east": core[2] - box[2],
                                "south": box[1] - core[1], "north": core[3] - box[3]}[side]
                else:
                    across = (other[1] < box[3] and box[1] < other[3]) if side in ("west", "east") \
                        else (other[0] < box[2] and box[0] < other[2])
                    if not across:
                        continue
                    distance = {"west": box[0] - other[2], "east": other[0] - box[2],
                                "south": box[1] - other[3], "north": other[1] - box[3]}[side]
                    if distance < 0:
                        continue
                lane = distance if lane is None else min(lane, distance)
            if lane is not None and lane < lane_min:
                fail(f"{name} keeps {lane / units:.1f} um on its {side} edge, under {lane_min / units:.0f} um")
            if name in banks and side in port0 and lane is not None and lane < channel - 1:
                fail(f"{name} faces a channel of {lane / units:.1f} um, not {channel / units:.0f} um")
    if banks:
        for name in banks:
            box = boxes[name]
            facing = [other for other in banks if other != name and boxes[other][0] >= box[2] and
                      boxes[other][0] - box[2] < channel + lane_min and
                      boxes[other][1] < box[3] and box[1] < boxes[other][3]]
            for other in facing:
                mouth = (box[2], core[1], boxes[other][0], box[3])
                closing = [m for m in macros if overlaps(boxes[m], mouth)]
                if closing:
                    fail(f"{closing[0]} closes the channel between {name} and {other}")
        top = max(boxes[name][3] for name in banks)
        if top + lane_min > keepout[1]:
            fail(f"bank stack top at {top / units:.1f} um leaves no lane under the keep-out")
        clk_dsp = design["pins"].get("clk_dsp", {}).get("at")
        west_bank = [boxes[name] for name in banks if "g_bank[0]" in name]
        east_bank = [boxes[name] for name in banks if "g_bank[1]" in name]
        if clk_dsp and west_bank and east_bank and not (
                max(b[2] for b in west_bank) <= clk_dsp[0] <= min(b[0] for b in east_bank)):
            fail("clk_dsp is not between the banks")


def check_macro_rows(components, masters, boxes, banks, macros, core, keepout, settings, units):
    lane_min = round(float(settings["lane_min"]) * units)
    bank_channel = round(min(float(settings["channel_width"]), float(settings["upper_channel_width"])) * units)
    store_channel = round(float(settings["store_channel_width"]) * units)

    # Upright or mirrored, port 0 on one end across a read channel
    channels = {}
    for name in macros:
        component = components[name]
        if component["orient"] not in UPRIGHT:
            fail(f"{name} is turned ({component['orient']}), not {', '.join(UPRIGHT[:-1])} or {UPRIGHT[-1]}")
            continue
        edges = pin_edges(component, masters[component["master"]], units)
        port0 = sorted(side for side, pins in edges.items() if any(pin.startswith("dout0") for pin, _, _ in pins))
        if port0 not in (["north"], ["south"]):
            fail(f"{name} has port 0 on {port0}, not on one end")
            continue
        others = [boxes[other] for other in macros if other != name] + [keepout]
        channel = lane_across(boxes[name], port0[0], core, others)
        wanted = bank_channel if name in banks else store_channel
        channels[name] = channel
        if channel < wanted:
            fail(f"{name} faces a channel of {channel / units:.1f} um on its {port0[0]} edge with port 0, "
                 f"under {wanted / units:.0f} um")

    bank_channels = [channels[name] for name in banks if name in channels]
    store_channels = [channels[name] for name in macros if name in channels and name not in banks]
    if bank_channels and store_channels:
        note(f"port 0 faces channels of {min(bank_channels) / units:.1f} um and wider on the banks "
             f"and {min(store_channels) / units:.1f} um on the store")

    # Lanes to the core edge, the keep-out and every other macro
    for index, name in enumerate(macros):
        box = boxes[name]
        edge = min(box[0] - core[0], core[2] - box[2], box[1] - core[1], core[3] - box[3])
        if edge < lane_min:
            fail(f"{name} keeps {edge / units:.1f} um to the core edge, under {lane_min / units:.0f} um")
        for other, other_box in [(other, boxes[other]) for other in macros[index + 1:]] + [("the keep-out", keepout)]:
            gap = separation(box, other_box)
            if gap < 0:
                fail(f"{name} overlaps {other}")
            elif gap < lane_min:
                fail(f"{name} keeps {gap / units:.1f} um to {other}, under {lane_min / units:.0f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--settings", default="", help="the build's own settings, read after the config")
    parser.add_argument("--limits", default="signoff/milnthorpe_demod.limits.toml")
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="allowed distance from the target utilization, in points")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    if arguments.settings:
        settings.update(read_settings(arguments.settings))
        note(f"settings of {arguments.config} overlaid by {arguments.settings}")

    # A keep-out in sites and rows goes with the macro rows of the compact
    # derivative. Settings that give only one of the two match neither
    # floorplan, so the check stops there.
    marks = [settings.get("keepout_sites", ""), settings.get("keepout_rows", ""),
             "yes" if settings.get("macro_script") == "macros_rows.tcl" else ""]
    if any(marks) and not all(marks):
        print("check_floorplan: FAIL the settings give a keep-out in sites and rows or the macro rows, not both")
        return 1
    compact = all(marks)
    if compact:
        needed = ["die_area_limit", "aspect_ratio", "upper_channel_width", "store_channel_width", "site"]
        missing = [name for name in needed if not settings.get(name)]
        if missing:
            print(f"check_floorplan: FAIL the settings give no {', '.join(missing)}")
            return 1

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef")
    srams = glob.glob(os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef/*.lef"))
    masters = read_lef([os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + srams)
    design = read_def(arguments.def_file)
    units = design["units"]
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    note(f"read {arguments.def_file}: {len(components)} instances, die "
         f"{die_width / units:.2f} x {die_height / units:.2f} um")
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)",
                      open(arguments.def_file).read(), re.M)
    if not rows:
        fail(f"no rows in {arguments.def_file}")
        print(f"check_floorplan: {len(failures)} failures")
        return 1

    # Outline on the site and row grid
    if compact:
        site_width, row_height = read_site(os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef",
                                                        "sky130_fd_sc_hd.tlef"), settings["site"])
        site = round(site_width * units)
        row = round(row_height * units)
        area = die_width * die_height / units ** 2
        limit = float(settings["die_area_limit"])
        aspect = die_width / die_height
        wanted = float(settings["aspect_ratio"])
        note(f"die {die_width / site:g} sites by {die_height / row:g} rows, {area:.0f} um2 "
             f"(limit {limit:.0f}), aspect ratio {aspect:.4f}")
        if area > limit:
            fail(f"die area {area:.0f} um2 is over the limit of {limit:.0f} um2")
        if abs(aspect / wanted - 1) > ASPECT_TOLERANCE:
            fail(f"die aspect ratio {aspect:.4f} is not {wanted:g} within {100 * ASPECT_TOLERANCE:g}%")
        if die_width % site or die_height % row:
            fail(f"die {die_width / units:.2f} x {die_height / units:.2f} um is not whole sites and rows")
        off_grid = [r for r in rows if (int(r[0]) - die[0]) % site or (int(r[1]) - die[1]) % row or int(r[3]) != site]
        if off_grid:
            fail(f"{len(off_grid)} rows off the site and row grid, such as one at "
                 f"({int(off_grid[0][0]) / units:.2f}, {int(off_grid[0][1]) / units:.2f})")
        core = (min(int(r[0]) for r in rows), min(int(r[1]) for r in rows),
                max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows), max(int(r[1]) for r in rows) + row)
        note(f"core from ({core[0] / units:.2f}, {core[1] / units:.2f}) to ({core[2] / units:.2f}, {core[3] / units:.2f})")

    # Keep-out in the northeast corner
    if compact:
        keepout_sites = int(settings["keepout_sites"])
        keepout_rows = int(settings["keepout_rows"])
        keepout = (die[2] - keepout_sites * site, die[3] - keepout_rows * row, die[2], die[3])
    else:
        keepout = (round(die[2] - float(settings["keepout_width_share"]) * die_width),
                   round(die[3] - float(settings["keepout_height_share"]) * die_height), die[2], die[3])
    placement = [b for b in design["blockages"] if b["layer"] == "PLACEMENT" and not b["soft"]]
    if not any(covers(b["rect"], keepout) for b in placement):
        fail("no placement blockage covers the keep-out")
    if compact:
        corner = [b["rect"] for b in placement if b["rect"][2:] == keepout[2:]]
        for rect in corner:
            if rect != keepout:
                width, height = rect[2] - rect[0], rect[3] - rect[1]
                fail(f"keep-out is {width / units:.2f} x {height / units:.2f} um ({width / site:g} sites by "
                     f"{height / row:g} rows), not {keepout_sites} sites by {keepout_rows} rows")
        if not corner:
            fail("no placement blockage at the northeast corner")
    # The final stage pulls the met1 blockage back from the west and south
    # edges, so a routed layout is held to the keep-out less that strip
    pullback = round(float(settings.get("keepout_met1_pullback", "0")) * units)
    for layer in SIGNAL_LAYERS:
        inner = (keepout[0] + pullback, keepout[1] + pullback, keepout[2], keepout[3]) if layer == "met1" else keepout
        if not any(b["layer"] == layer and covers(b["rect"], inner) for b in design["blockages"]):
            fail(f"no {layer} routing blockage covers the keep-out")
    inside = []
    boxes = {}
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or component["at"] is None:
            fail(f"{name} is unplaced or has no LEF view")
            continue
        boxes[name] = placed_box(component, master, units)
        if overlaps(boxes[name], keepout):
            inside.append(name)
    if inside:
        fail(f"{len(inside)} instances in the keep-out, such as {inside[0]}")
    wires = 0
    for shape in design["special"] + design["routes"]:
        if shape["layer"] not in SIGNAL_LAYERS:
            continue
        half = shape["width"] // 2
        for start, end in zip(shape["points"], shape["points"][1:] or shape["points"]):
            rect = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                    max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            if overlaps(rect, keepout):
                wires += 1
        for via in shape["vias"]:
            layers = design["vias"].get(via, ())
            point = shape["points"][-1] if shape["points"] else None
            if point and set(layers) & set(SIGNAL_LAYERS) and \
                    keepout[0] < point[0] < keepout[2] and keepout[1] < point[1] < keepout[3]:
                wires += 1
    if wires:
        fail(f"{wires} met1 to met4 wires or vias in the keep-out")
    note(f"keep-out from ({keepout[0] / units:.2f}, {keepout[1] / units:.2f}) to the northeast corner checked")

    # Utilization by the floorplan's definition
    if not compact:
        core_x0 = min(int(row[0]) for row in rows)
        core_y0 = min(int(row[1]) for row in rows)
        core = (core_x0, core_y0, die[2] - (core_x0 - die[0]), die[3] - (core_y0 - die[1]))
    keepout_core = (max(keepout[0], core[0]), max(keepout[1], core[1]), min(keepout[2], core[2]),
                    min(keepout[3], core[3]))
    free = ((core[2] - core[0]) * (core[3] - core[1]) -
            (keepout_core[2] - keepout_core[0]) * (keepout_core[3] - keepout_core[1])) / units ** 2
    cell_area = 0.0
    macro_area = 0.0
    fill = set(settings.get("decap_masters", "").split()) | set(settings.get("fill_masters", "").split())
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or component["master"] in fill:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in master["class"] and "SPACER" not in master["class"]:
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / free
    target = 100 * float(settings["target_utilization"])
    note(f"utilization {utilization:.1f}% ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros, "
         f"{free:.0f} um2 of core outside the keep-out), target {target:.0f}%")
    if abs(utilization - target) > arguments.tolerance:
        fail(f"utilization {utilization:.1f}% is more than {arguments.tolerance:.0f} points from {target:.0f}%")

    # Pin sides
    expected = [
        (re.compile(r"^(smp_|clk_smp$)"), "west"),
        (re.compile(r"^(m_axis_|sched_)"), "east"),
        (re.compile(r"^(ring_|clk_ring$|scan_|test_mode$|clk_dsp$|dsp_rst_n$)"), "south"),
    ]
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            fail(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        wanted = next((edge for pattern, edge in expected if pattern.match(name)), None)
        if wanted is None:
            fail(f"pin {name} belongs to no interface")
        elif side != wanted:
            fail(f"pin {name} is on the {side} edge, not the {wanted}")
        elif side in (("east",) if compact else ("west", "east")) and y > die[1] + die_height / 3:
            fail(f"pin {name} is not low on the {side} edge")
        if side == "east" and y >= keepout[1]:
            fail(f"pin {name} is beside the keep-out")
        if not pin["layers"] <= set(SIGNAL_LAYERS):
            fail(f"pin {name} is on {sorted(pin['layers'])}")
    if compact and "clk_dsp" not in design["pins"]:
        fail("no clk_dsp pin")
    note(f"{len(design['pins'])} pins checked")

    # Macro orientation, channels and lanes
    blocks = {name for name, component in components.items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    banks = sorted(name for name in blocks if BANK.match(name))
    stores = [name for name in blocks if STORE.match(name)]
    if len(banks) != 8 or len(stores) != 1:
        fail(f"found {len(banks)} bank macros and {len(stores)} store macros")
    macros = banks + stores
    if compact:
        check_macro_rows(components, masters, boxes, banks, macros, core, keepout, settings, units)
    else:
        check_turned_stack(design, components, masters, boxes, banks, macros, core, keepout, settings, units)
    note(f"{len(macros)} macros checked")

    # Scan chains
    driver_of = {}
    loads_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = masters.get(components.get(instance, {}).get("master", ""))
            direction = master["pins"].get(pin, {}).get("direction") if master else None
            if direction == "OUTPUT":
                driver_of[net] = (instance, pin)
            loads_of.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def clock_domain(instance):
        pin = "CLK" if (instance, "CLK") in net_of else "CLK_N"
        for _ in range(60):
            net = net_of.get((instance, pin))
            if net is None or net not in driver_of:
                return None
            instance = driver_of[net][0]
            match = OCC.match(instance)
            if match:
                return match.group(1)
            master = masters[components[instance]["master"]]["pins"]
            pin = next((candidate for candidate in ("A1", "CLK", "A") if candidate in master), None)
            if pin is None:
                return None
        return None

    def repeater(name):
        pins = masters[name]["pins"]
        inputs = [pin for pin, data in pins.items() if data["direction"] == "INPUT"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "OUTPUT"]
        return inputs == ["A"] and outputs in (["X"], ["Y"])

    # Spare flops stand apart from the chains, inputs tied
    spare_prefix = settings["spare_prefix"]
    scan_flops = {name for name, component in components.items()
                  if SCAN_FLOP.match(component["master"]) and not name.startswith(spare_prefix)}
    chained = set()
    chains = 0
    for index in range(int(settings["scan_chain_count"])):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        members = []
        ended = False
        while net is not None:
            if ("PIN", f"scan_out[{index}]") in design["nets"].get(net, []):
                ended = True
                break
            data = []
            reached = [net]
            for current in reached:
                for instance, pin in loads_of.get(current, []):
                    output = net_of.get((instance, "X"), net_of.get((instance, "Y")))
                    if pin == "SCD":
                        data.append(instance)
                    elif repeater(components[instance]["master"]) and output and output not in reached:
                        reached.append(output)
            if not data and any(("PIN", f"scan_out[{index}]") in design["nets"].get(n, []) for n in reached):
                ended = True
                break
            if len(data) != 1 or data[0] in chained or data[0] in members:
                note(f"chain {index} breaks at net {net} after {len(members)} registers")
                members = None
                break
            members.append(data[0])
            net = net_of.get((data[0], "Q"))
        if not members or not ended:
            fail(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        chains += 1
        chained.update(members)
        domains = {clock_domain(member) for member in members}
        if len(domains) != 1 or None in domains:
            fail(f"chain {index} spans clock domains {sorted(str(d) for d in domains)}")
        occ = [member for member in members if OCC.match(member)]
        if occ:
            fail(f"chain {index} holds clock controller registers, such as {occ[0]}")
        if SYNCHRONIZER_FIRST.search(members[-1]):
            fail(f"chain {index} ends on a synchronizer's first stage, {members[-1]}")
        note(f"chain {index}: {len(members)} registers in {domains.pop()}, ends on {members[-1]}")
    if chains != int(settings["scan_chain_count"]):
        fail(f"{chains} complete chains, not {settings['scan_chain_count']}")
    missing = scan_flops - chained
    if missing:
        fail(f"{len(missing)} scan registers on no chain, such as {sorted(missing)[0]}")

    # Routing layers
    limits = tomllib.load(open(arguments.limits, "rb")).get("routing", {})
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    if signal_top != limits.get("top_layer") or clock_top != limits.get("top_layer"):
        fail(f"signal layers end on {signal_top} and clock layers on {clock_top}, "
             f"not the specification's {limits.get('top_layer')}")
    if settings["supply_top_layer"] != limits.get("top_supply_layer"):
        fail(f"the grid ends on {settings['supply_top_layer']}, not {limits.get('top_supply_layer')}")
    high = [shape["net"] for shape in design["routes"] if shape["layer"] not in SIGNAL_LAYERS + ["li1"]]
    if high:
        fail(f"{len(high)} signal wires above met4, such as on {high[0]}")
    for supply in ("VDD", "VSS"):
        pin = design["pins"].get(supply)
        if pin is None or pin["layers"] != {limits.get("top_supply_layer")}:
            fail(f"{supply} has no block pins on {limits.get('top_supply_layer')} alone")
        if not any(shape["net"] == supply and shape["layer"] == "met5" for shape in design["special"]):
            fail(f"{supply} has no met5 straps")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
