#!/usr/bin/env python3
# Floorplan and scan targets of a placed level
import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

LEGAL_MACRO_ORIENTS = {"N", "FN", "S", "FS"}
SLICE_ORIENTS = {"u_slice0": "FN", "u_slice1": "N", "u_slice2": "FN", "u_slice3": "N"}
SLICE_CHAINS = 4
SLICE_MASTER = "fbc_slice"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Slice SRAMs by master, and the one orientation that puts their west-edge pins towards the spine edge
SLICE_SRAMS = {"fakeram_256x128": "line", "fakeram_256x64": "error"}
SLICE_SRAM_COUNT = 4
SLICE_SRAM_ORIENT = "N"

# Longer die side over the shorter at the top. A chip floorplan takes a nearly square block more easily.
TOP_ASPECT_LIMIT = 1.2

# Spine utilization in percent. Below the low bound the spine is mostly empty die that the area budget pays for.
SPINE_LOW = 35.0
# Above the high bound the cells exceed the flow's placement density (0.65), leaving no room for the SRAM pins' hold buffers.
SPINE_HIGH = 65.0

# Spare clusters spare_NNN: each cell's name suffix and master
SPARE_CELLS = {
    "tie_lo": "TIELOx1", "nand2_0": "NAND2x1", "nand2_1": "NAND2x1", "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "and2": "AND2x2", "or2": "OR2x2", "ao21": "AO21x1", "ao32": "AO32x1", "oai22": "OAI22x1", "xor2": "XOR2x1",
    "inv_0": "INVx1", "inv_1": "INVx1", "buf": "BUFx2", "dff": "SDFHx1", "tie_hi": "TIEHIx1",
}
SPARE_MASTER_END = "_ASAP7_75t_L"
SPARE_NAME = re.compile(r"spare_(\d{3})_(\w+)")

# The port registers work on the falling edge, so a port lane's spare flop does too
SPARE_FENCE_FLOPS = {"port_lane0": "SDFLx1", "port_lane1": "SDFLx1", "port_lane2": "SDFLx1", "port_lane3": "SDFLx1"}

# Spare area in percent of the standard-cell area, and the farthest a cell may be from a cluster's centre
SPARE_SHARE_LOW = 1.5
SPARE_SHARE_HIGH = 3.0
SPARE_REACH = 20.0

# A register-file change of about fifteen gates and two flops needs two clusters in its fence
SPARE_FENCE_MINIMUM = {"top": {"registers": 2}, "slice": {}}

# Columns of a metal-only change's map, and the function of a row that cuts a port buffer's pin
ECO_COLUMNS = ["gate", "function", "instance", "pin", "net", "leaves"]
ECO_CUT = "port buffer"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def passed(message):
    print("pass " + message)


# Read every LEF macro's size, class and pin directions
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INOUT"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# Split a net's routing into straight wires (layer, x1, y1, x2, y2). A star stands for
# the coordinate of the point before, and a RECT holds offsets, not points.
def route_segments(text):
    segments = []
    for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER) | NEW ", text)[1:]:
        layer = piece.split()[0]
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: -?\d+)? \)", re.sub(r"RECT \([^)]*\)", "", piece)):
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and point != last:
                segments.append((layer,) + last + point)
            last = point
    return segments


# Take a net's ( instance pin ) pairs, which end at its first + outside parentheses. A name
# may hold a + or an escaped parenthesis, so the words are read one by one.
def net_connections(words):
    connections = []
    group = None
    for word in words[2:]:
        if group is None:
            if word == "(":
                group = []
            elif word in ("+", ";"):
                break
        elif word == ")":
            if len(group) >= 2:
                connections.append((group[0], group[1]))
            group = None
        else:
            group.append(word)
    return connections


# Read the parts of a DEF that the checks need
def read_def(path, wired=()):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "routed_layers": set(), "clock_wires": {}, "wires": {}, "regions": {}, "groups": {},
              "declared_nets": None, "unparsed_nets": [], "repeated_nets": []}
    section = None
    statement = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line:
                continue
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("ROW "):
                    words = line.split()
                    design["rows"].append((words[2], int(words[3]), int(words[4]), words[5],
                                           int(words[7]), int(words[9]), int(words[11])))
                elif line.split()[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                    section = line.split()[0]
                    statement = ""
                    if section == "NETS" and re.fullmatch(r"NETS \d+ ;", line):
                        design["declared_nets"] = int(line.split()[1])
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement += " " + line
            if not line.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                design["components"][words[1]] = {
                    "master": words[2],
                    "status": placed.group(1) if placed else "UNPLACED",
                    "x": int(placed.group(2)) if placed else 0,
                    "y": int(placed.group(3)) if placed else 0,
                    "orient": placed.group(4) if placed else "N",
                }
            elif section == "PINS" and words[0] == "-":
                text = " ".join(words)
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                net = re.search(r"\+ NET (\S+)", text)
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                use = re.search(r"\+ USE (\S+)", text)
                design["pins"][words[1]] = {
                    "net": net.group(1) if net else words[1],
                    "layer": layer.group(1) if layer else None,
                    "x": int(placed.group(2)) if placed else None,
                    "y": int(placed.group(3)) if placed else None,
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                }
            elif section == "NETS" and words[0] != "-":
                design["unparsed_nets"].append(" ".join(words))
            elif section == "NETS":
                text = " ".join(words)
                if words[1] in design["nets"]:
                    design["repeated_nets"].append(words[1])
                design["nets"][words[1]] = net_connections(words)
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", text):
                    design["routed_layers"].add(layer)
                if "+ USE CLOCK" in text:
                    design["clock_wires"][words[1]] = route_segments(text)
                if words[1] in wired:
                    design["wires"][words[1]] = route_segments(text)
            elif section == "REGIONS" and words[0] == "-":
                corners = re.findall(r"\( (-?\d+) (-?\d+) \)", " ".join(words[2:]).split("+")[0])
                points = [(int(x), int(y)) for x, y in corners]
                design["regions"][words[1]] = [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                                               for (x1, y1), (x2, y2) in zip(points[0::2], points[1::2])]
            elif section == "GROUPS" and words[0] == "-":
                text = " ".join(words).rstrip(" ;")
                members = text.split("+")[0].split()[2:]
                region = re.search(r"\+ REGION (\S+)", text)
                design["groups"][words[1]] = {"members": members, "region": region.group(1) if region else None}
    return design


def unit(design, value):
    return value / design["units"]


# Find the core from the rows. Rows stop at the macros, so the core spans the rows and
# the macros together.
def core_box(design, macros):
    site_height = 0.27
    units = design["units"]
    xs = []
    ys = []
    for _, x, y, _, count_x, _, step_x in design["rows"]:
        xs += [x, x + count_x * step_x]
        ys += [y, y + site_height * units]
    if not xs:
        return None
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master and master["class"].startswith("BLOCK") and component["status"] != "UNPLACED":
            width, height = master["size"]
            xs += [component["x"], component["x"] + width * units]
            ys += [component["y"], component["y"] + height * units]
    return min(xs), min(ys), max(xs), max(ys)


# Outline of a placed instance in DEF units
def outline(design, component, master):
    units = design["units"]
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width * units, component["y"] + height * units)


def is_filler(component, master):
    name = component["master"].upper()
    return master["class"].startswith("CORE SPACER") or "FILL" in name or "DECAP" in name


# Check utilization of the core by cells, taps and macros
def check_utilization(design, macros, target, tolerance):
    core = core_box(design, macros)
    if core is None:
        fail("utilization: no rows in the DEF")
        return
    left, bottom, right, top = core
    core_area = unit(design, right - left) * unit(design, top - bottom)
    used = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            fail("utilization: master %s of %s has no LEF size" % (component["master"], name))
            continue
        if is_filler(component, master):
            continue
        used += master["size"][0] * master["size"][1]
    if core_area <= 0:
        fail("utilization: no rows in the DEF")
        return
    percent = 100.0 * used / core_area
    if abs(percent - target) > tolerance:
        fail("utilization %.1f%% is not within %.1f points of %.1f%%" % (percent, tolerance, target))
    else:
        passed("utilization %.1f%% (target %.1f%%)" % (percent, target))


# Check how much of the spine, between the west and east slices over the core's height,
# its cells and SRAMs cover. A cell counts by the part of it inside the spine.
def check_spine(design, macros, low, high):
    core = core_box(design, macros)
    if core is None:
        fail("spine utilization: no rows in the DEF")
        return
    slices = []
    for name, component in design["components"].items():
        if component["master"] != SLICE_MASTER:
            continue
        master = macros.get(component["master"])
        if master is None or master["size"] is None or component["status"] == "UNPLACED":
            fail("spine utilization: slice %s has no LEF size or no place" % name)
            return
        slices.append(outline(design, component, master))
    centre = (core[0] + core[2]) / 2.0
    west = [box for box in slices if box[0] + box[2] < 2 * centre]
    east = [box for box in slices if box[0] + box[2] >= 2 * centre]
    if not west or not east:
        fail("spine utilization: found %d west and %d east slices of master %s" % (len(west), len(east), SLICE_MASTER))
        return
    spine = (max(box[2] for box in west), core[1], min(box[0] for box in east), core[3])
    spine_area = unit(design, spine[2] - spine[0]) * unit(design, spine[3] - spine[1])
    spine_text = "x %.3f to %.3f um, y %.3f to %.3f um" % tuple(unit(design, value) for value in
                                                                 (spine[0], spine[2], spine[1], spine[3]))
    if spine[2] <= spine[0] or spine[3] <= spine[1]:
        fail("spine utilization: the spine between the slices is empty (%s)" % spine_text)
        return
    print("check_floorplan: spine %s, %.1f um2" % (spine_text, spine_area))

    # Add up cells and macros by their part inside the spine
    cell_area = 0.0
    macro_area = 0.0
    macro_masters = defaultdict(int)
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            fail("spine utilization: master %s of %s has no LEF size" % (component["master"], name))
            return
        if component["status"] == "UNPLACED" or component["master"] == SLICE_MASTER or is_filler(component, master):
            continue
        box = outline(design, component, master)
        width = min(box[2], spine[2]) - max(box[0], spine[0])
        height = min(box[3], spine[3]) - max(box[1], spine[1])
        if width <= 0 or height <= 0:
            continue
        area = unit(design, width) * unit(design, height)
        if master["class"].startswith("BLOCK"):
            macro_area += area
            macro_masters[component["master"]] += 1
        else:
            cell_area += area
    percent = 100.0 * (cell_area + macro_area) / spine_area
    masters = ", ".join("%d %s" % (count, name) for name, count in sorted(macro_masters.items())) or "none"
    print("check_floorplan: spine cells %.1f um2, SRAMs %.1f um2 (%s)" % (cell_area, macro_area, masters))
    if low <= percent <= high:
        passed("spine utilization %.1f%% (%.0f to %.0f%%)" % (percent, low, high))
    else:
        fail("spine utilization %.1f%% is outside %.0f to %.0f%%" % (percent, low, high))


# Check macro orientation and keep-outs
def check_macros(design, macros, halo_um, level):
    units = design["units"]
    boxes = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            fail("macros: master %s of %s has no LEF" % (component["master"], name))
            continue
        if not master["class"].startswith("BLOCK"):
            continue
        if component["status"] == "UNPLACED":
            fail("macro %s is not placed" % name)
            continue
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width * units, component["y"] + height * units)
        boxes.append((name, box))
        leaf = name.split("/")[-1]
        if level == "top" and leaf in SLICE_ORIENTS:
            if component["orient"] != SLICE_ORIENTS[leaf]:
                fail("slice %s is %s, not %s" % (name, component["orient"], SLICE_ORIENTS[leaf]))
            else:
                passed("slice %s orientation %s" % (name, component["orient"]))
        elif component["orient"] not in LEGAL_MACRO_ORIENTS:
            fail("macro %s has orientation %s" % (name, component["orient"]))
        else:
            passed("macro %s orientation %s" % (name, component["orient"]))
        die = design["die"]
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            fail("macro %s lies outside the die" % name)
    halo = halo_um * units
    intruders = defaultdict(int)
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or master["size"] is None:
            continue
        if master["class"].startswith("CORE WELLTAP") or master["class"].startswith("CORE SPACER"):
            continue
        if component["status"] == "UNPLACED":
            continue
        cell_box = (component["x"], component["y"], component["x"] + master["size"][0] * units,
                    component["y"] + master["size"][1] * units)
        for macro_name, box in boxes:
            grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            if cell_box[0] < grown[2] and cell_box[2] > grown[0] and cell_box[1] < grown[3] and cell_box[3] > grown[1]:
                intruders[macro_name] += 1
    for macro_name, _ in boxes:
        if intruders[macro_name]:
            fail("keep-out of %s holds %d cells" % (macro_name, intruders[macro_name]))
        else:
            passed("keep-out of %.2f um around %s is clear" % (halo_um, macro_name))
    return boxes


# Check that the slice's SRAMs stand in two columns, one a bank, each column one line and one error
# SRAM at one x position, stacked without overlap
def check_sram_columns(design, macros):
    srams = []
    for name, component in design["components"].items():
        kind = SLICE_SRAMS.get(component["master"])
        if kind is None:
            continue
        master = macros.get(component["master"])
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        if master is None or master["size"] is None or component["status"] == "UNPLACED":
            fail("SRAM columns: %s has no LEF size or no place" % name)
            return
        if bank is None:
            fail("SRAM columns: no bank index in the name %s" % name)
            return
        box = outline(design, component, master)
        srams.append({"name": name, "kind": kind, "bank": int(bank.group(1)), "box": box,
                      "orient": component["orient"]})
    if len(srams) != SLICE_SRAM_COUNT:
        fail("SRAM columns: found %d SRAMs of masters %s, not %d"
             % (len(srams), " and ".join(sorted(SLICE_SRAMS)), SLICE_SRAM_COUNT))
        return

    for sram in sorted(srams, key=lambda entry: entry["name"]):
        if sram["orient"] != SLICE_SRAM_ORIENT:
            fail("SRAM %s is %s, not %s" % (sram["name"], sram["orient"], SLICE_SRAM_ORIENT))
        else:
            passed("SRAM %s orientation %s" % (sram["name"], sram["orient"]))

    # Group by the lower-left x, south to north within a column
    columns = defaultdict(list)
    for sram in srams:
        columns[sram["box"][0]].append(sram)
    for x in sorted(columns):
        members = sorted(columns[x], key=lambda entry: entry["box"][1])
        columns[x] = members
        print("check_floorplan: SRAM column at x %.3f um: %s" % (unit(design, x), ", ".join(
            "%s (bank %d %s)" % (sram["name"], sram["bank"], sram["kind"]) for sram in members)))
    positions = ", ".join("%.3f" % unit(design, x) for x in sorted(columns))
    if len(columns) != 2:
        fail("SRAM columns: the %d SRAMs stand at %d x positions (%s um), not 2" % (len(srams), len(columns), positions))
        return
    west, east = sorted(columns)
    if east < max(sram["box"][2] for sram in columns[west]):
        fail("SRAM columns: the columns at x %s um overlap" % positions)

    banks = []
    for x in sorted(columns):
        members = columns[x]
        kinds = sorted(sram["kind"] for sram in members)
        column_banks = sorted(set(sram["bank"] for sram in members))
        label = "SRAM column at x %.3f um" % unit(design, x)
        if kinds != ["error", "line"] or len(column_banks) != 1:
            fail("%s holds %s, not one line and one error SRAM of one bank" % (label, ", ".join(
                "bank %d %s" % (sram["bank"], sram["kind"]) for sram in members)))
            continue
        banks.append(column_banks[0])
        lower, upper = members
        gap = unit(design, upper["box"][1] - lower["box"][3])
        if gap < 0:
            fail("%s: %s and %s overlap by %.3f um in y" % (label, lower["name"], upper["name"], -gap))
        else:
            passed("%s holds bank %d, %s below %s, %.3f um apart"
                   % (label, column_banks[0], lower["kind"], upper["kind"], gap))
    if len(banks) == 2:
        if banks[0] == banks[1]:
            fail("SRAM columns: both columns hold bank %d" % banks[0])
        else:
            passed("SRAM columns at x %s um hold banks %d and %d" % (positions, banks[0], banks[1]))


# Check the die's aspect at the top
def check_aspect(design):
    width = unit(design, design["die"][2] - design["die"][0])
    height = unit(design, design["die"][3] - design["die"][1])
    if width <= 0 or height <= 0:
        fail("aspect: the die is %.2f x %.2f um" % (width, height))
        return
    aspect = max(width, height) / min(width, height)
    print("check_floorplan: die aspect %.2f (%.2f x %.2f um)" % (aspect, width, height))
    if aspect > TOP_ASPECT_LIMIT:
        fail("die aspect %.2f is over %.2f" % (aspect, TOP_ASPECT_LIMIT))
    else:
        passed("die aspect %.2f (limit %.2f)" % (aspect, TOP_ASPECT_LIMIT))


# Check the plain channel between the north and south slice of each side. The spine
# abuts the slices and holds logic, so it is not a channel.
def check_channels(design, macros, limit_um):
    units = design["units"]
    boxes = {}
    for name, component in design["components"].items():
        leaf = name.split("/")[-1]
        if leaf not in SLICE_ORIENTS:
            continue
        master = macros.get(component["master"])
        if master is None or master["size"] is None or component["status"] == "UNPLACED":
            fail("channels: slice %s has no LEF size or no place" % name)
            continue
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (component["x"], component["y"], component["x"] + width * units, component["y"] + height * units)
    if len(boxes) != len(SLICE_ORIENTS):
        fail("channels: found %d of the %d slices" % (len(boxes), len(SLICE_ORIENTS)))
        return

    # Slices that share a column face each other across a channel
    channels = 0
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            lower, upper = sorted((boxes[first], boxes[second]), key=lambda box: box[1])
            if lower[0] >= upper[2] or upper[0] >= lower[2]:
                continue
            channels += 1
            gap = unit(design, upper[1] - lower[3])
            pair = "%s and %s" % (first, second)
            if gap < 0:
                fail("channel between %s: the slices overlap by %.2f um" % (pair, -gap))
            elif gap > limit_um:
                fail("channel between %s is %.2f um wide, over %.1f um" % (pair, gap, limit_um))
            else:
                passed("channel between %s is %.2f um wide (limit %.1f um)" % (pair, gap, limit_um))

            # Rows in the channel get no taps, so it must hold no cells
            channel = (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])
            cells = 0
            for component in design["components"].values():
                master = macros.get(component["master"])
                if master is None or master["size"] is None or component["status"] == "UNPLACED":
                    continue
                x, y = component["x"], component["y"]
                if x < channel[2] and x + master["size"][0] * units > channel[0] \
                        and y < channel[3] and y + master["size"][1] * units > channel[1]:
                    cells += 1
            if cells:
                fail("channel between %s holds %d cells" % (pair, cells))
            else:
                passed("channel between %s holds no cells" % pair)
    if channels != 2:
        fail("channels: %d pairs of slices share a column, not 2" % channels)


# Check which die edge each pin is on
def pin_side(design, pin):
    die = design["die"]
    x, y = pin["x"], pin["y"]
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def check_pins(design, rules, top_layer):
    sides = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            fail("pin %s is not placed" % name)
            continue
        side = pin_side(design, pin)
        wanted = None
        for pattern, edge in rules:
            if re.fullmatch(pattern, name.split("[")[0]):
                wanted = edge
                break
        if wanted is None:
            fail("pin %s matches no pin-side rule" % name)
            continue
        if side != wanted:
            fail("pin %s is on the %s edge, not %s" % (name, side, wanted))
        sides[side] += 1
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer):
            fail("pin %s is on %s, above %s" % (name, pin["layer"], top_layer))
    passed("pin sides %s" % dict(sides))


def check_layers(design, top_layer):
    high = [layer for layer in design["routed_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
    if high:
        fail("signal wires on %s, above %s" % (",".join(sorted(high)), top_layer))
    else:
        passed("signal wires on %s, none above %s" % (",".join(sorted(design["routed_layers"])) or "no layer yet", top_layer))


# Find the next scan flop, the chain's output port or a hardened block, breadth first through
# buffers and inverters, since hold repair can put long strings of delay cells on a scan link
def next_link(design, loads, output_net, net, end, scan_prefix):
    queue = [net]
    visited = set()
    while queue:
        current = queue.pop(0)
        if current in visited:
            continue
        visited.add(current)
        for inst, pin in loads[current]:
            if inst == "PIN":
                if pin == end:
                    return ("end", None, None)
                continue
            master = design["components"][inst]["master"]
            if master.startswith("SDF") and pin == "SI":
                return ("flop", inst, "QN")
            if pin.startswith(scan_prefix + "_in"):
                return ("block", inst, pin.replace("_in", "_out"))
            if master.startswith(("BUF", "INV", "HB")):
                following = output_net.get((inst, "Y"))
                if following:
                    queue.append(following)
    return None


# Follow each scan chain from its input port to its output port. A chain that passes
# through a hardened block counts the block's chain of that port, from block_lengths.
def check_chains(design, macros, chain_count, scan_prefix, block_lengths=None, label="scan chain", members=None):
    drivers = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            component = design["components"].get(inst)
            master = macros.get(component["master"]) if component else None
            direction = master["pins"].get(pin, "INPUT") if master else "INPUT"
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    output_net = {}
    for net, (inst, pin) in drivers.items():
        output_net[(inst, pin)] = net
    net_of_port = {pin["net"]: name for name, pin in design["pins"].items()}
    lengths = []
    for index in range(chain_count):
        port = "%s_in[%d]" % (scan_prefix, index)
        end = "%s_out[%d]" % (scan_prefix, index)
        if port not in design["pins"]:
            fail("scan port %s is missing" % port)
            continue
        net = design["pins"][port]["net"]
        flops = 0
        block_flops = 0
        edges = set()
        seen = set()
        reached = False
        while net and net not in seen:
            seen.add(net)
            found = next_link(design, loads, output_net, net, end, scan_prefix)
            if found is None:
                break
            kind, inst, pin = found
            if kind == "end":
                reached = True
                break
            if kind == "flop":
                flops += 1
                if members is not None:
                    members.add(inst)
                edges.add("fall" if design["components"][inst]["master"].startswith("SDFL") else "rise")
            else:
                edges.add("block")
                block_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                if block_lengths is None or block_chain >= len(block_lengths):
                    fail("%s %d passes %s/%s, whose chain length is not known" % (label, index, inst, pin))
                else:
                    block_flops += block_lengths[block_chain]
            net = output_net.get((inst, pin))
        if not reached:
            fail("%s %d does not reach %s" % (label, index, end))
            continue
        if len(edges - {"block"}) > 1:
            fail("%s %d mixes clock edges" % (label, index))
        lengths.append(flops + block_flops)
        inside = " and %d in blocks" % block_flops if "block" in edges else ""
        passed("%s %d holds %d scan flops%s (%s)" % (label, index, flops, inside, ",".join(sorted(edges)) or "none"))
    return lengths


# Check the longest chain against its limit, which shift time depends on
def check_longest(lengths, chain_count, limit, reason):
    if len(lengths) != chain_count:
        fail("scan: %d of %d chains traced, so the longest is not known" % (len(lengths), chain_count))
        return
    longest = max(lengths)
    if longest > limit:
        fail("longest scan chain holds %d flops, over %d (%s)" % (longest, limit, reason))
    else:
        passed("longest scan chain holds %d flops, limit %d (%s)" % (longest, limit, reason))


# Check that every scan flop of the level is on a chain. A spare flop may stay off the chains
# while a tie-low cell holds its clock.
def check_scan_flops(design, macros, on_chain):
    off = [name for name, component in design["components"].items()
           if component["master"].startswith("SDF") and name not in on_chain]
    flops = sum(1 for component in design["components"].values() if component["master"].startswith("SDF"))
    if not flops:
        fail("scan flops: the DEF holds no SDF* flop")
        return
    spares_off = {name for name in off if SPARE_NAME.fullmatch(name)}
    clock_net = {}
    tied_nets = set()
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in spares_off and pin == "CLK":
                clock_net[inst] = net
            component = design["components"].get(inst)
            if component and component["master"].startswith("TIELO"):
                master = macros.get(component["master"])
                if master and master["pins"].get(pin) == "OUTPUT":
                    tied_nets.add(net)

    before = len(failures)
    exempt = 0
    stray = []
    for name in sorted(off):
        if name not in spares_off:
            stray.append(name)
        elif clock_net.get(name) in tied_nets:
            exempt += 1
        else:
            fail("scan flops: spare %s is off the chains with CLK on %s, not on a tie-low net"
                 % (name, clock_net.get(name, "no net")))
    if stray:
        fail("scan flops: %d of %d are on no chain, such as %s" % (len(stray), flops, ", ".join(stray[:5])))
    if len(failures) == before:
        passed("scan flops: %d of %d on a chain, %d spare flops off the chains with CLK tied low"
               % (flops - len(off), flops, exempt))


# Standard cells: neither macro, fill, decap nor tap
def is_standard(component, master):
    if master["class"].startswith("BLOCK") or master["class"].startswith("CORE WELLTAP"):
        return False
    return not is_filler(component, master) and not component["master"].upper().startswith("TAPCELL")


# Name the fence whose region holds a box: "" outside every fence, None across a fence's edge
def fence_of(design, box):
    for group, entry in design["groups"].items():
        for region in design["regions"].get(entry["region"], []):
            if box[0] >= region[0] and box[1] >= region[1] and box[2] <= region[2] and box[3] <= region[3]:
                return group
            if box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1]:
                return None
    return ""


# Find each cluster's cells by the name spare_NNN_<function>
def spare_clusters(design):
    clusters = defaultdict(dict)
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if match is None or match.group(2) not in SPARE_CELLS:
            fail("spares: %s is named as a spare but is no cell of a cluster" % name)
            continue
        clusters[match.group(1)][match.group(2)] = name
    return clusters


# Check each cluster's cells, masters, status and fence, the spares' share of the standard-cell
# area, the clusters in each fence, and how far the farthest cell is from a cluster's centre
def check_spares(design, macros, level, clusters):
    if not clusters:
        fail("spares: the DEF holds none, and every level must carry them")
        return
    before = len(failures)
    numbers = sorted(int(number) for number in clusters)
    missing = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    if missing:
        fail("spares: clusters numbered 000 to %03d lack %s"
             % (numbers[-1], ", ".join("%03d" % number for number in missing)))
    group_of = {}
    for group, entry in design["groups"].items():
        for member in entry["members"]:
            group_of[member] = group

    # Mix, status and fence of each cluster
    by_fence = defaultdict(int)
    centres = []
    spare_area = 0.0
    for number in sorted(clusters):
        members = clusters[number]
        label = "spare_" + number
        lacking = [suffix for suffix in SPARE_CELLS if suffix not in members]
        if lacking:
            fail("spares: %s lacks %s" % (label, ", ".join(lacking)))
        fences = set()
        boxes = []
        strays = []
        for suffix, name in sorted(members.items()):
            component = design["components"][name]
            master = macros.get(component["master"])
            if master is None or master["size"] is None:
                fail("spares: master %s of %s has no LEF size" % (component["master"], name))
                continue
            spare_area += master["size"][0] * master["size"][1]
            if component["status"] != "FIXED":
                fail("spares: %s is %s, not FIXED" % (name, component["status"]))
            if component["status"] == "UNPLACED":
                continue
            box = outline(design, component, master)
            boxes.append(box)
            fence = fence_of(design, box)
            if fence is None:
                fail("spares: %s lies across a fence's edge" % name)
                continue
            group = group_of.get(name, "")
            if group != fence:
                strays.append("%s (%s, %s)" % (name, "in fence " + fence if fence else "outside the fences",
                                               "in group " + group if group else "in no group"))
            fences.add(fence)
        if strays:
            fail("spares: %d cells of %s lie in a fence other than their group's, such as %s"
                 % (len(strays), label, strays[0]))
        if len(fences) > 1:
            fail("spares: %s lies in more than one fence (%s)"
                 % (label, ", ".join(fence or "outside" for fence in sorted(fences))))
        fence = min(fences) if fences else ""
        for suffix, name in sorted(members.items()):
            wanted = SPARE_CELLS[suffix]
            if suffix == "dff":
                wanted = SPARE_FENCE_FLOPS.get(fence, wanted)
            if design["components"][name]["master"] != wanted + SPARE_MASTER_END:
                fail("spares: %s is %s, not %s%s" % (name, design["components"][name]["master"], wanted,
                                                     SPARE_MASTER_END))
        if boxes:
            centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0, label))
        by_fence[fence] += 1
    spares = sum(len(members) for members in clusters.values())
    if len(failures) == before:
        passed("spare mix: %d clusters of %d cells, each complete and FIXED, flops by fence"
               % (len(clusters), len(SPARE_CELLS)))

    # Clusters by fence
    counts = ["outside the fences %d" % by_fence[""]]
    counts += ["%s %d" % (group, by_fence[group]) for group in sorted(design["groups"])]
    print("check_floorplan: spare clusters by fence: %s" % ", ".join(counts))
    for group, minimum in sorted(SPARE_FENCE_MINIMUM[level].items()):
        if group not in design["groups"]:
            fail("spares: fence %s is not in the DEF" % group)
        elif by_fence[group] < minimum:
            fail("spares: fence %s holds %d cluster(s), under %d" % (group, by_fence[group], minimum))
        else:
            passed("spares: fence %s holds %d clusters (at least %d)" % (group, by_fence[group], minimum))

    # Share of the standard-cell area, the spares included
    cell_area = 0.0
    cells = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["size"] is None or not is_standard(component, master):
            continue
        cell_area += master["size"][0] * master["size"][1]
        if not SPARE_NAME.fullmatch(name):
            cells.append((name, component, master))
    if cell_area <= 0:
        fail("spare share: no standard cell has a LEF size")
        return
    share = 100.0 * spare_area / cell_area
    print("check_floorplan: spares %.1f um2 in %d cells, standard cells %.1f um2" % (spare_area, spares, cell_area))
    if SPARE_SHARE_LOW <= share <= SPARE_SHARE_HIGH:
        passed("spare share %.2f%% of the standard-cell area (%.1f to %.1f%%)"
               % (share, SPARE_SHARE_LOW, SPARE_SHARE_HIGH))
    else:
        fail("spare share %.2f%% of the standard-cell area is outside %.1f to %.1f%%"
             % (share, SPARE_SHARE_LOW, SPARE_SHARE_HIGH))
    check_spare_reach(design, cells, centres)


# Check the distance from each standard cell's centre to the nearest cluster's centre.
# The centres sit in bins of the limit's size, searched ring by ring from the cell's bin.
def check_spare_reach(design, cells, centres):
    if not centres:
        fail("spare reach: no cluster is placed")
        return
    size = SPARE_REACH * design["units"]
    bins = defaultdict(list)
    for x, y, label in centres:
        bins[(int(x // size), int(y // size))].append((x, y, label))
    farthest = (-1.0, None, None, None)
    beyond = 0
    unplaced = 0
    for name, component, master in cells:
        if component["status"] == "UNPLACED":
            unplaced += 1
            continue
        box = outline(design, component, master)
        x = (box[0] + box[2]) / 2.0
        y = (box[1] + box[3]) / 2.0
        column, row = int(x // size), int(y // size)
        best = (float("inf"), None)
        ring = 0
        while True:
            for key_x in range(column - ring, column + ring + 1):
                for key_y in range(row - ring, row + ring + 1):
                    if max(abs(key_x - column), abs(key_y - row)) != ring:
                        continue
                    for centre_x, centre_y, label in bins.get((key_x, key_y), ()):
                        distance = ((centre_x - x) ** 2 + (centre_y - y) ** 2) ** 0.5
                        if distance < best[0]:
                            best = (distance, label)
            if best[0] <= ring * size:
                break
            ring += 1
        distance = unit(design, best[0])
        if distance > SPARE_REACH:
            beyond += 1
        if distance > farthest[0]:
            farthest = (distance, name, best[1], (unit(design, x), unit(design, y)))
    if unplaced:
        fail("spare reach: %d standard cells are not placed" % unplaced)
    distance, name, label, (x, y) = farthest
    place = "%s at (%.2f, %.2f) um, nearest %s" % (name, x, y, label)
    if beyond:
        fail("spare reach: %d cells lie over %.1f um from a cluster's centre, the farthest %.2f um (%s)"
             % (beyond, SPARE_REACH, distance, place))
    else:
        passed("spare reach: farthest cell %.2f um from a cluster's centre, limit %.1f um (%s)"
               % (distance, SPARE_REACH, place))


# Check that each cluster's tie-low net reaches every input of the cluster and nothing else,
# and that every other output is open. Pins of a metal-only change's map are left to check_eco.
def check_spare_ties(design, macros, clusters, mapped=None):
    mapped = mapped or {}
    names = {name for cells in clusters.values() for name in cells.values()}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in names:
                net_of[(inst, pin)] = net
    before = len(failures)
    inputs = 0
    outputs = 0
    skipped = 0
    for number, cells in sorted(clusters.items()):
        low = "spare_%s_low" % number
        wanted = set()
        for suffix, name in sorted(cells.items()):
            master = macros.get(design["components"][name]["master"])
            if master is None:
                continue
            for pin, direction in sorted(master["pins"].items()):
                if (name, pin) in mapped:
                    skipped += 1
                    continue
                net = net_of.get((name, pin))
                if direction == "INPUT" or (suffix == "tie_lo" and direction == "OUTPUT"):
                    wanted.add((name, pin))
                    inputs += direction == "INPUT"
                    if net != low:
                        fail("spare tie: %s/%s is on %s, not %s" % (name, pin, net or "no net", low))
                elif direction == "OUTPUT":
                    outputs += 1
                    if net is not None and len(design["nets"][net]) > 1:
                        fail("spare tie: output %s/%s is on %s with %d more pin(s)"
                             % (name, pin, net, len(design["nets"][net]) - 1))
        if low not in design["nets"]:
            fail("spare tie: net %s is missing" % low)
            continue
        others = ["%s/%s" % connection for connection in design["nets"][low] if connection not in wanted]
        if others:
            fail("spare tie: %s also reaches %d other pin(s), such as %s" % (low, len(others), ", ".join(others[:3])))
    for net in design["nets"]:
        match = re.fullmatch(r"spare_(\d{3})_low", net)
        if match and match.group(1) not in clusters:
            fail("spare tie: net %s has no cluster" % net)
    if len(failures) == before and mapped:
        passed("spare tie: %d inputs on their cluster's tie-low net, which holds nothing else, %d outputs open, "
               "%d pins in the ECO map" % (inputs, outputs, skipped))
    elif len(failures) == before:
        passed("spare tie: %d inputs on their cluster's tie-low net, which holds nothing else, %d outputs open"
               % (inputs, outputs))
    return inputs + outputs


# Drop the DEF's escapes, so that a map may give a name either way
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def plain_names(names):
    found = {}
    for name in names:
        found.setdefault(plain(name), []).append(name)
    return found


# Read a metal-only change's map into {(instance, pin): row}. A spare input must leave its
# cluster's tie-low net and a spare output must have been open. Any other row is a port buffer's
# pin cut from its net. A row that does not fit fails and is left out.
def read_eco_map(path, design, macros):
    print("check_floorplan: reading ECO map %s" % path)
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines or [field.strip() for field in lines[0]] != ECO_COLUMNS:
        fail("ECO map %s: the header is not %s" % (path, ",".join(ECO_COLUMNS)))
        return {}
    if len(lines) == 1:
        fail("ECO map %s holds no rows" % path)
        return {}
    components = plain_names(design["components"])
    nets = plain_names(design["nets"])
    mapped = {}
    for number, fields in enumerate(lines[1:], start=2):
        where = "ECO map line %d" % number
        fields = [field.strip() for field in fields]
        if len(fields) != len(ECO_COLUMNS) or not all(fields):
            fail("%s does not parse: %s" % (where, ",".join(fields) or "an empty line"))
            continue
        gate, function, instance, pin, net, leaves = fields

        # Instance, pin and net as the DEF names them
        names = components.get(plain(instance), [])
        if len(names) != 1:
            fail("%s: instance %s %s" % (where, instance, "is not in the DEF" if not names else "is ambiguous"))
            continue
        instance = names[0]
        master_name = design["components"][instance]["master"]
        master = macros.get(master_name)
        if master is None:
            fail("%s: master %s of %s has no LEF" % (where, master_name, instance))
            continue
        if pin not in master["pins"]:
            fail("%s: %s (%s) has no pin %s" % (where, instance, master_name, pin))
            continue
        names = nets.get(plain(net), [])
        if len(names) != 1:
            fail("%s: net %s %s" % (where, net, "is not in the DEF" if not names else "is ambiguous"))
            continue
        net = names[0]
        if (instance, pin) in mapped:
            fail("%s: %s/%s is mapped again" % (where, instance, pin))
            continue
        direction = master["pins"][pin]

        # What the pin leaves, by the kind of row
        spare = SPARE_NAME.fullmatch(instance)
        if spare and spare.group(2) in SPARE_CELLS and spare.group(2) != "tie_lo":
            stem = re.match(r"(.+?)x\d", master_name)
            functions = {re.sub(r"_\d$", "", spare.group(2)).replace("_", "").upper()}
            functions |= {stem.group(1).upper()} if stem else set()
            if function.replace("_", "").upper() not in functions:
                fail("%s: function %s, but %s is %s" % (where, function, instance, master_name))
                continue
            kind = "spare"
            expected = "spare_%s_low" % spare.group(1) if direction == "INPUT" else "open"
        elif not spare and function == ECO_CUT and master_name.startswith("BUF"):
            kind = "cut"
            expected = None
        else:
            fail("%s: %s %s/%s is neither a spare cell's pin nor a port buffer's" % (where, function, instance, pin))
            continue
        if expected is not None and plain(leaves) != expected:
            fail("%s: %s/%s leaves %s, but the release holds it on %s" % (where, instance, pin, leaves, expected))
            continue
        if plain(leaves) == plain(net) or (kind == "cut" and leaves == "open"):
            fail("%s: %s/%s leaves %s for %s" % (where, instance, pin, leaves, net))
            continue
        leaves = (nets.get(plain(leaves)) or [leaves])[0]
        mapped[(instance, pin)] = {"line": number, "gate": gate, "kind": kind, "net": net, "leaves": leaves,
                                   "direction": direction}
    return mapped


# Check that every mapped pin is on its mapped net alone, and that every mapped net has one driver,
# the mapped output where the map gives one
def check_eco(design, macros, mapped):
    before = len(failures)
    if design["declared_nets"] != len(design["nets"]) + len(design["repeated_nets"]):
        fail("ECO: the DEF declares %s nets and holds %d" % (design["declared_nets"], len(design["nets"])))
    for statement in design["unparsed_nets"][:3]:
        fail("ECO: a statement of the DEF's NETS does not parse: %s" % statement[:120])
    for net in design["repeated_nets"][:3]:
        fail("ECO: net %s is given more than once in the DEF" % net)

    # Nets of each mapped pin, and drivers of each mapped net
    nets_of = defaultdict(list)
    drivers = defaultdict(list)
    wanted = {entry["net"] for entry in mapped.values()}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if (inst, pin) in mapped:
                nets_of[(inst, pin)].append(net)
            if net not in wanted:
                continue
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    drivers[net].append("PIN/" + pin)
                continue
            component = design["components"].get(inst)
            master = macros.get(component["master"]) if component else None
            if master and master["pins"].get(pin) == "OUTPUT":
                drivers[net].append(inst + "/" + pin)

    for (inst, pin), entry in sorted(mapped.items(), key=lambda item: item[1]["line"]):
        label = "%s/%s (%s, line %d)" % (inst, pin, entry["gate"], entry["line"])
        found = nets_of.get((inst, pin), [])
        if found == [entry["net"]]:
            continue
        if entry["kind"] == "cut" and entry["leaves"] in found:
            fail("ECO: %s is still on %s, which it leaves" % (label, entry["leaves"]))
        else:
            fail("ECO: %s is on %s, not %s" % (label, " and ".join(found) or "no net", entry["net"]))
    for net in sorted(wanted):
        outputs = sorted("%s/%s" % key for key, entry in mapped.items()
                         if entry["net"] == net and entry["direction"] == "OUTPUT")
        if len(drivers[net]) != 1:
            fail("ECO: net %s has %d drivers (%s)" % (net, len(drivers[net]), ", ".join(drivers[net]) or "none"))
        elif outputs and drivers[net] != outputs:
            fail("ECO: net %s is driven by %s, not %s" % (net, drivers[net][0], " and ".join(outputs)))

    spares = sorted({inst for (inst, _), entry in mapped.items() if entry["kind"] == "spare"})
    clusters = sorted({SPARE_NAME.fullmatch(inst).group(1) for inst in spares})
    spare_pins = sum(1 for entry in mapped.values() if entry["kind"] == "spare")
    print("check_floorplan: ECO map uses %d spare cells of clusters %s, %d spare pins and %d cut pins, %d nets"
          % (len(spares), ", ".join(clusters) or "none", spare_pins, len(mapped) - spare_pins, len(wanted)))
    if len(failures) == before:
        passed("ECO: %d mapped pins on their nets alone, %d nets with one driver each" % (len(mapped), len(wanted)))
    return spares


# Find the slice's final DEF beside the LEF that describes it
def slice_def_beside(lef_paths, macro="fbc_slice"):
    for path in lef_paths:
        with open(path) as handle:
            if any(line.split()[:2] == ["MACRO", macro] for line in handle):
                return os.path.join(os.path.dirname(path), "final.def")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--utilization", type=float, default=None)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel between slices, um")
    parser.add_argument("--chains", type=int, default=None)
    parser.add_argument("--no-chains", action="store_true")
    parser.add_argument("--slice-def", default=None,
                        help="the slice's DEF for its chain lengths, by default final.def beside its LEF")
    parser.add_argument("--eco-map", default=None,
                        help="map of a metal-only change, whose spare and port-buffer pins are checked on their nets")
    arguments = parser.parse_args()

    print("check_floorplan: reading %s" % arguments.def_file)
    lefs = sorted(glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM_LEF, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")]
    lefs += arguments.lef
    for path in lefs:
        if not os.path.exists(path):
            fail("LEF %s is missing" % path)
    if arguments.eco_map and not os.path.exists(arguments.eco_map):
        fail("ECO map %s is missing" % arguments.eco_map)
    if failures:
        return 1
    macros = read_lefs(lefs)
    design = read_def(arguments.def_file)
    if design["die"] is None:
        fail("the DEF has no DIEAREA")
        return 1

    if arguments.level == "slice":
        top_layer = "M6"
        pin_rules = [(r".*", "west")]
        chains = SLICE_CHAINS if arguments.chains is None else arguments.chains
        utilization = 66.0 if arguments.utilization is None else arguments.utilization
    else:
        top_layer = "M7"
        pin_rules = [(r"pix\d_t\w+", "north"), (r".*", "south")]
        chains = 30 if arguments.chains is None else arguments.chains
        utilization = arguments.utilization

    width = unit(design, design["die"][2] - design["die"][0])
    height = unit(design, design["die"][3] - design["die"][1])
    print("check_floorplan: die %.2f x %.2f um" % (width, height))
    if utilization is not None:
        check_utilization(design, macros, utilization, arguments.tolerance)
    check_macros(design, macros, arguments.halo, arguments.level)
    if arguments.level == "slice":
        check_sram_columns(design, macros)
    if arguments.level == "top":
        check_aspect(design)
        check_channels(design, macros, arguments.channel)
        check_spine(design, macros, SPINE_LOW, SPINE_HIGH)
    check_pins(design, pin_rules, top_layer)
    check_layers(design, top_layer)

    # Spare cells
    clusters = spare_clusters(design)
    check_spares(design, macros, arguments.level, clusters)
    mapped = {}
    used = []
    if arguments.eco_map:
        mapped = read_eco_map(arguments.eco_map, design, macros)
        used = check_eco(design, macros, mapped)
    others = check_spare_ties(design, macros, clusters, mapped) if clusters else 0
    if arguments.eco_map:
        print("check_floorplan: ECO summary: %d spare cells used, %d mapped pins and %d other spare pins checked"
              % (len(used), len(mapped), others))

    # Scan chains and the flops on them
    on_chain = set()
    if arguments.no_chains:
        print("check_floorplan: scan chains not traced (--no-chains), "
              "so neither their lengths nor the flops on them are checked")
    elif arguments.level == "slice":
        lengths = check_chains(design, macros, chains, "scan", members=on_chain)
        if lengths:
            balanced = -(-sum(lengths) // chains)
            check_longest(lengths, chains, balanced, "%d flops in %d balanced chains" % (sum(lengths), chains))
        check_scan_flops(design, macros, on_chain)
    else:
        # The top's chains shift no longer than the slices' own
        slice_def = arguments.slice_def or slice_def_beside(arguments.lef)
        if slice_def is None or not os.path.exists(slice_def):
            fail("scan: the slice's DEF %s is missing, so the top's chain limit is not known" % slice_def)
        else:
            print("check_floorplan: reading %s for the slice's chains" % slice_def)
            slice_lengths = check_chains(read_def(slice_def), macros, SLICE_CHAINS, "scan", label="slice scan chain")
            if len(slice_lengths) == SLICE_CHAINS:
                lengths = check_chains(design, macros, chains, "scan", block_lengths=slice_lengths, members=on_chain)
                check_longest(lengths, chains, max(slice_lengths), "the slice's longest chain")
                check_scan_flops(design, macros, on_chain)
            else:
                fail("scan: the slice's chains could not all be traced, so the top's chain limit is not known")
        if not on_chain:
            print("check_floorplan: the top's chains were not traced, so the flops on them are not checked")

    if failures:
        print("check_floorplan: FAIL (%d)" % len(failures))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
