# Layout picture of a level: macros, cell density and pins, drawn by KLayout without a display
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

def_file = os.environ["PICTURE_DEF"]
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "400"))
long_side = int(os.environ.get("PICTURE_LONG_SIDE", "0"))
extra_lefs = os.environ.get("PICTURE_LEFS", "").split()
bin_um = float(os.environ.get("PICTURE_BIN", "2.0"))
shades = int(os.environ.get("PICTURE_SHADES", "4"))
draw_clock = os.environ.get("PICTURE_CLOCK", "0") == "1"
draw_legend = os.environ.get("PICTURE_LEGEND", "0") == "1"
eco_map = os.environ.get("PICTURE_ECO_MAP", "")
window_um = [float(value) for value in os.environ.get("PICTURE_WINDOW", "").split()]
if window_um and len(window_um) != 4:
    sys.exit("layout_picture: PICTURE_WINDOW takes x1 y1 x2 y2 in microns")

print("layout_picture: reading %s" % def_file)
lefs = sorted(floorplan.glob.glob(os.path.join(floorplan.PLATFORM_LEF, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(floorplan.PLATFORM_LEF, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")]
macros = floorplan.read_lefs(lefs + extra_lefs)
# Spares and nets of a metal-only change, from its mapping table
used_names = set()
eco_nets = set()
if eco_map:
    with open(eco_map) as handle:
        header = handle.readline().strip().split(",")
        for line in handle:
            fields = dict(zip(header, line.strip().split(",")))
            if fields.get("instance", "").startswith("spare_"):
                used_names.add(fields["instance"])
            eco_nets.update(name for name in (fields.get("net"), fields.get("leaves")) if name and name != "open")
    print("layout_picture: %d spares used by %s" % (len(used_names), eco_map))
design = floorplan.read_def(def_file, wired=eco_nets)
units = design["units"]

# Size the picture, with a margin on the east for the legend. A window draws part of the die.
die = design["die"]
if window_um:
    die = tuple(int(value * units) for value in window_um)
die_width = float(die[2] - die[0])
die_height = float(die[3] - die[1])
margin = 260 if draw_legend else 0
if long_side:
    width = int(min(long_side / die_height, (long_side - margin) / die_width) * die_width) + margin
height = max(1, int((width - margin) * die_height / die_width))
pixel = die_width / (width - margin)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
die_layer = layout.layer(1, 0, "die")
macro_layer = layout.layer(2, 0, "macro")
density_layers = [layout.layer(10 + level, 0, "density%d" % level) for level in range(shades)]
clock_layer = layout.layer(40, 0, "clock")
clock_cell_layer = layout.layer(41, 0, "clock_cell")
text_layer = layout.layer(50, 0, "text")

# A legend names the slices apart from the SRAMs, so they get a colour of their own. Its
# picture draws the pins last, over the cells of the die's edge.
slice_layer = layout.layer(4, 0, "slice") if draw_legend else macro_layer
pin_layer = layout.layer(42 if draw_legend else 3, 0, "pin")

# Draw the die and the macros
top.shapes(die_layer).insert(db.Box(*die))
bins = {}
step = int(bin_um * units)
drawn = set()
spare_clusters = {}
used_spares = []
for name, component in design["components"].items():
    master = macros.get(component["master"])
    if master is None or master["size"] is None:
        continue
    size_x = int(master["size"][0] * units)
    size_y = int(master["size"][1] * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    if master["class"].startswith("BLOCK"):
        layer = slice_layer if component["master"] == floorplan.SLICE_MASTER else macro_layer
        top.shapes(layer).insert(db.Box(component["x"], component["y"], component["x"] + size_x, component["y"] + size_y))
        drawn.add(layer)
        continue
    if "FILL" in component["master"] or "DECAP" in component["master"] or "TAPCELL" in component["master"]:
        continue
    if name.startswith("spare_"):
        cluster = name[:9]
        box = (component["x"], component["y"], component["x"] + size_x, component["y"] + size_y)
        known = spare_clusters.get(cluster, box)
        spare_clusters[cluster] = (min(known[0], box[0]), min(known[1], box[1]), max(known[2], box[2]), max(known[3], box[3]))
        if name in used_names:
            used_spares.append(box)
        continue
    key = (component["x"] // step, component["y"] // step)
    bins[key] = bins.get(key, 0) + size_x * size_y

# Shade each bin by the share of it that cells cover
for (column, row), area in bins.items():
    share = area / float(step * step)
    level = min(shades - 1, int(share * shades))
    box = db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step)
    top.shapes(density_layers[level]).insert(box)

# Mark the spare clusters, each at least 3 pixels across
spare_layer = layout.layer(43, 0, "spare")
least = int(3 * pixel)
for x1, y1, x2, y2 in spare_clusters.values():
    grow_x = max(0, (least - (x2 - x1)) // 2)
    grow_y = max(0, (least - (y2 - y1)) // 2)
    top.shapes(spare_layer).insert(db.Box(x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y))
print("layout_picture: %d spare clusters" % len(spare_clusters))

# Draw the wires of the change where a window shows them
eco_layer = layout.layer(45, 0, "eco wire")
eco_wires = 0
if window_um:
    for net in sorted(eco_nets):
        for _, x1, y1, x2, y2 in design["wires"].get(net, []):
            top.shapes(eco_layer).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], 0))
            eco_wires += 1
    print("layout_picture: %d wire segments of %d nets of the change" % (eco_wires, len(eco_nets)))

# Mark the used spares over their clusters
used_layer = layout.layer(44, 0, "used spare")
if len(used_spares) != len(used_names):
    raise SystemExit("layout_picture: %d used spares named, %d found" % (len(used_names), len(used_spares)))
for x1, y1, x2, y2 in used_spares:
    grow_x = max(0, (least - (x2 - x1)) // 2)
    grow_y = max(0, (least - (y2 - y1)) // 2)
    top.shapes(used_layer).insert(db.Box(x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y))

# Mark the pins. Half of each mark lies outside the die, so a picture with a legend
# makes them at least 3 pixels deep.
mark = int(0.6 * units)
if draw_legend:
    mark = max(mark, int(3 * pixel))
for pin in design["pins"].values():
    if pin["x"] is not None and pin["use"] not in ("POWER", "GROUND"):
        top.shapes(pin_layer).insert(db.Box(pin["x"] - mark, pin["y"] - mark, pin["x"] + mark, pin["y"] + mark))


def centre(inst, pin):
    if inst == "PIN":
        port = design["pins"].get(pin)
        return (port["x"], port["y"]) if port and port["x"] is not None else None
    component = design["components"].get(inst)
    master = macros.get(component["master"]) if component else None
    if master is None or master["size"] is None:
        return None
    box = floorplan.outline(design, component, master)
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


# Draw the clock tree from its routed wires. A net without routing gets a line from
# its driver to each load.
routed = 0
unrouted = 0
clock_cells = set()
dot = int(pixel)
clock_wires = design["clock_wires"] if draw_clock else {}
for net, segments in clock_wires.items():
    drivers = []
    loads = []
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            port = design["pins"].get(pin)
            is_driver = port is not None and port["direction"] == "INPUT"
        else:
            component = design["components"].get(inst)
            master = macros.get(component["master"]) if component else None
            is_driver = master is not None and master["pins"].get(pin) == "OUTPUT"
            if is_driver:
                clock_cells.add(inst)
        (drivers if is_driver else loads).append(centre(inst, pin))
    if segments:
        routed += 1
        for _, x1, y1, x2, y2 in segments:
            top.shapes(clock_layer).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], 0))
        continue
    unrouted += 1
    for start in drivers[:1]:
        for end in loads:
            if start and end:
                top.shapes(clock_layer).insert(db.Path([db.Point(*start), db.Point(*end)], 0))
for inst in clock_cells:
    x, y = centre(inst, None)
    top.shapes(clock_cell_layer).insert(db.Box(x - dot, y - dot, x + dot, y + dot))
if draw_clock:
    print("layout_picture: %d clock nets, %d drawn by their wires and %d from driver to loads, %d clock cells"
          % (routed + unrouted, routed, unrouted, len(clock_cells)))
    if not clock_wires:
        sys.exit("layout_picture: no net of USE CLOCK in %s" % def_file)

# Write the legend in the margin, one row for each kind of shape drawn
if draw_legend:
    rows = [(macro_layer, "SRAM macro"), (slice_layer, "slice (%s)" % floorplan.SLICE_MASTER)]
    rows = [(layer, text) for layer, text in rows if layer in drawn]
    rows.append((density_layers, "cell density"))
    if spare_clusters:
        rows.append((spare_layer, "spare cell cluster"))
    if used_spares:
        rows.append((used_layer, "spare cell in use"))
    if eco_wires:
        rows.append((eco_layer, "wire of the change"))
    if routed:
        rows.append((clock_layer, "clock wire"))
    if unrouted:
        rows.append((clock_layer, "unrouted clock net"))
    if clock_cells:
        rows.append((clock_cell_layer, "clock buffer or gate"))
    rows.append((pin_layer, "pin"))
    box_size = int(12 * pixel)
    left = die[2] + int(12 * pixel)
    text_x = left + 4 * box_size + int(8 * pixel)
    swatch = left + 3 * box_size
    for index, (layer, text) in enumerate(rows):
        y = die[3] - int((30 + 22 * index) * pixel)
        middle = y + box_size // 2
        if layer is density_layers:
            part = box_size * 4 // shades
            for level, density_layer in enumerate(density_layers):
                top.shapes(density_layer).insert(db.Box(left + level * part, y, left + (level + 1) * part, y + box_size))
        elif layer in (clock_layer, eco_layer):
            top.shapes(layer).insert(db.Path([db.Point(swatch, middle), db.Point(swatch + box_size, middle)], 0))
        elif layer == clock_cell_layer:
            centre_x = swatch + box_size // 2
            top.shapes(layer).insert(db.Box(centre_x - dot, middle - dot, centre_x + dot, middle + dot))
        else:
            top.shapes(layer).insert(db.Box(swatch, y, swatch + box_size, y + box_size))
        top.shapes(text_layer).insert(db.Text(text, db.Trans(db.Point(text_x, y))))
    print("layout_picture: legend of %d rows" % len(rows))

# Pass the drawing to the viewer through a scratch GDS beside the picture
scratch = png + ".gds"
layout.write(scratch)
view = lay.LayoutView()
view.load_layout(scratch, True)
os.remove(scratch)
view.max_hier()
view.add_missing_layers()

# Fill and frame colour, fill pattern and line width of each layer, by its GDS number.
# The text layer is black to hide the mark at each text's origin, and the view's text
# colour draws the letters.
styles = {1: (0xffffff, 0xffffff, 1, None), 2: (0x5080ff, 0x5080ff, 0, None), 3: (0xffd040, 0xffd040, 0, None),
          40: (0xff40ff, 0xff40ff, 0, 1), 41: (0xffffff, 0xffffff, 0, None), 42: (0xffd040, 0xffd040, 0, None),
          43: (0xff4020, 0xff4020, 0, None), 44: (0x30e0ff, 0x30e0ff, 0, None), 45: (0xffffff, 0xffffff, 0, 2),
          50: (0x000000, 0x000000, 0, None)}

# Outline the macros where a legend is drawn, since SRAMs often abut
if draw_legend:
    styles[2] = (0x5080ff, 0x1c2c60, 0, None)
    styles[4] = (0xa07850, 0x4c3826, 0, None)

# Grade the density shades through the four colours of the small pictures
anchors = [0x203020, 0x306030, 0x40a040, 0x60e060]
for level in range(shades):
    position = level * (len(anchors) - 1) / float(max(1, shades - 1))
    index = min(int(position), len(anchors) - 2)
    fraction = position - index
    colour = 0
    for shift in (16, 8, 0):
        low = (anchors[index] >> shift) & 0xff
        high = (anchors[index + 1] >> shift) & 0xff
        colour |= int(round(low + (high - low) * fraction)) << shift
    styles[10 + level] = (colour, colour, 0, None)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    number = int(node.source.split("/")[0])
    fill, frame, pattern, line = styles.get(number, (0x808080, 0x808080, 1, None))
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    if line:
        node.width = line
    view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("grid-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#000000")
view.set_config("default-font-size", "1")
view.set_config("text-color", "#e0e0e0")
view.zoom_box(db.DBox(die[0] / units, die[1] / units, (die[2] + margin * pixel) / units, die[3] / units))

view.save_image(png, width, height)
print("layout_picture: wrote %s (%d x %d)" % (png, width, height))
