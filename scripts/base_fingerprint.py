#!/usr/bin/env python3
# Base-layer fingerprint of a layout
import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

SCRIPT = "scripts/base_fingerprint.py"
KINDS = ["standard", "spare", "fill", "decap", "tap", "macro"]
LABELS = {"standard": "standard cells", "spare": "spares", "fill": "fill cells", "decap": "decap cells",
          "tap": "tap cells", "macro": "macros", "components": "all components"}
STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
SPARE_NAME = re.compile(r"spare_\d{3}_\w+")
CELL_MASTER = re.compile(r".*_ASAP7_75t_(L|R|SL|SRAM)")


class InputError(Exception):
    pass


# Name a component's kind from its instance name and master
def kind_of(name, master):
    if SPARE_NAME.fullmatch(name):
        return "spare"
    if not CELL_MASTER.fullmatch(master):
        return "macro"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("FILLER"):
        return "fill"
    return "standard"


# Read the design name and every component's line: name, master, status, origin and orientation
def read_components(path):
    design = None
    declared = None
    lines = {}
    section = False
    closed = False
    ended = False
    statement = ""
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if closed:
                ended = ended or line == "END DESIGN"
                continue
            if not section:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("COMPONENTS "):
                    words = line.split()
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise InputError("line %d: unparsed COMPONENTS header: %s" % (number, line))
                    declared = int(words[1])
                    section = True
                continue
            if line.startswith("END COMPONENTS"):
                closed = True
                continue
            statement += " " + line
            if not line.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 4 or words[0] != "-" or words[-1] != ";":
                raise InputError("line %d: unparsed component: %s" % (number, " ".join(words)))
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ", " ".join(words))
            statuses = [word for word in words[3:] if word in STATUSES]
            if place:
                status, x, y, orient = place.groups()
            elif statuses in ([], ["UNPLACED"]):
                status, x, y, orient = "UNPLACED", "-", "-", "-"
            else:
                raise InputError("line %d: unparsed placement of %s: %s" % (number, name, " ".join(words)))
            if name in lines:
                raise InputError("line %d: component %s appears twice" % (number, name))
            lines[name] = (master, "%s %s %s %s %s %s" % (name, master, status, x, y, orient))
    if design is None:
        raise InputError("no DESIGN line")
    if declared is None:
        raise InputError("no COMPONENTS section")
    if not closed:
        raise InputError("the COMPONENTS section has no END")
    if statement.strip():
        raise InputError("unfinished component at the section's end: %s" % statement.strip())
    if not ended:
        raise InputError("no END DESIGN line, so the file may be cut short")
    if len(lines) != declared:
        raise InputError("COMPONENTS declares %d, the section holds %d" % (declared, len(lines)))
    if not lines:
        raise InputError("the COMPONENTS section is empty")
    return design, lines


# Count and hash all components and each kind, in name order
def fingerprint(lines):
    total = hashlib.sha256()
    kinds = {kind: [0, hashlib.sha256()] for kind in KINDS}
    for name in sorted(lines):
        master, text = lines[name]
        data = (text + "\n").encode()
        total.update(data)
        entry = kinds[kind_of(name, master)]
        entry[0] += 1
        entry[1].update(data)
    result = {"components": (len(lines), total.hexdigest())}
    for kind in KINDS:
        result[kind] = (kinds[kind][0], kinds[kind][1].hexdigest())
    return result


# Describe a shape by its geometry, leaving out its properties
def shape_text(shape):
    if shape.is_box():
        return "box %s" % shape.box
    if shape.is_path():
        return "path %s" % shape.path
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon %s" % shape.polygon
    if shape.is_text():
        text = shape.text
        return "text %r %s size %d font %d %s %s" % (text.string, text.trans, text.size, text.font,
                                                     text.halign, text.valign)
    raise InputError("a shape of an unexpected kind: %s" % shape)


# Describe an instance's placement: transformation and array steps
def placement_text(array):
    text = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        text += " array %d x %d step %s %s" % (array.na, array.nb, array.a, array.b)
    return text


def sha256_text(text):
    return hashlib.sha256(text.encode()).hexdigest()


def layer_key(key):
    return tuple(int(number) for number in key.split("/"))


# Count and hash each GDS layer over the top cell's tree
def gds_fingerprint(path, design):
    try:
        import klayout.db as db
    except ImportError:
        raise InputError("the klayout module is missing, so %s cannot be read (run with $PYTHON_EXE)" % path)
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError("%s is unreadable: %s" % (path, str(error).strip()))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError("%s has %d top cells: %s" % (path, len(tops), " ".join(sorted(c.name for c in tops))))
    top = tops[0]
    if top.name != design:
        raise InputError("the top cell of %s is %s, the DEF is of %s" % (path, top.name, design))
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = "%d/%d" % (info.layer, info.datatype)
        if info.layer < 0 or info.datatype < 0 or key in layers.values():
            raise InputError("%s: layer %s has no layer and datatype of its own" % (path, info))
        layers[index] = key
    tree = set(top.called_cells()) | {top.cell_index()}
    order = [index for index in layout.each_cell_bottom_up() if index in tree]
    print("base_fingerprint: read %s in %.1f s: top cell %s, %d cells in its tree (%d outside it left out), %d layers"
          % (path, time.time() - start, top.name, len(tree), layout.cells() - len(tree), len(layers)))

    # Hash each cell's own shapes, layer by layer
    start = time.time()
    own = {}
    shapes = 0
    for cell_index in order:
        cell = layout.cell(cell_index)
        for index in layers:
            if cell.shapes(index).is_empty():
                continue
            lines = sorted(shape_text(shape) for shape in cell.shapes(index).each())
            own[(cell_index, index)] = (len(lines), sha256_text("\n".join(lines) + "\n"))
            shapes += len(lines)

    # Hash each cell's placements of each child
    placements = {}
    instances = 0
    for cell_index in order:
        by_child = {}
        for instance in layout.cell(cell_index).each_inst():
            array = instance.cell_inst
            size = array.na * array.nb if array.is_regular_array() else 1
            if array.size() != size:
                raise InputError("%s: an instance of %s in %s is an array of an unexpected kind"
                                 % (path, instance.cell.name, layout.cell(cell_index).name))
            entry = by_child.setdefault(instance.cell_index, [0, []])
            entry[0] += size
            entry[1].append(placement_text(array))
            instances += 1
        placements[cell_index] = sorted((layout.cell(child).name, child, count,
                                         sha256_text("\n".join(sorted(texts)) + "\n"))
                                        for child, (count, texts) in by_child.items())
    print("base_fingerprint: hashed %d shapes and %d instances in %.1f s" % (shapes, instances, time.time() - start))

    # Fold the digests up the tree, one layer at a time
    dbu = "%.9g" % layout.dbu
    result = {}
    for index, key in layers.items():
        flat = {}
        digests = {}
        for cell_index in order:
            count, digest = own.get((cell_index, index), (0, "-"))
            hasher = hashlib.sha256(("cell %s shapes %d %s\n" % (layout.cell(cell_index).name, count, digest)).encode())
            for child_name, child, placed, placement_digest in placements[cell_index]:
                if not flat[child]:
                    continue
                count += placed * flat[child]
                hasher.update(("child %s %s placed %d %s\n" % (child_name, digests[child], placed,
                                                              placement_digest)).encode())
            flat[cell_index] = count
            digests[cell_index] = hasher.hexdigest()
        if flat[top.cell_index()]:
            result[key] = (flat[top.cell_index()], sha256_text("dbu %s\n%s\n" % (dbu, digests[top.cell_index()])))
    return result


# Name each layer from the kit's layer properties, or else from the flow's layer map
def layer_names(tech):
    if not tech:
        return {}
    try:
        root = ElementTree.parse(tech).getroot()
        properties = root.findtext("layer-properties_file")
        if not properties:
            raise InputError("%s names no layer properties file" % tech)
        display = ElementTree.parse(os.path.join(os.path.dirname(tech), properties)).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError("layer names unreadable: %s" % error)
    names = {}
    for entry in display.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", (entry.findtext("source") or "").strip())
        name = re.fullmatch(r"(\d+)\s*/\s*(\d+)\s+(.*\S)", (entry.findtext("name") or "").strip())
        if source and name and source.groups() == name.groups()[:2]:
            names["%s/%s" % source.groups()] = name.group(3)
    for mapping in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?) : (\d+)/(\d+)'", mapping.text or ""):
            names.setdefault("%s/%s" % (layer, datatype), name)
    return names


def shapes_text(count):
    return "%d shape%s" % (count, "" if count == 1 else "s")


def layer_label(key, names):
    return "%s %s" % (key, names[key]) if key in names else key


def write(path, design, prints, layers):
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    sources = "DEF and GDS" if layers is not None else "DEF"
    with open(path, "w") as handle:
        handle.write("# Base-layer fingerprint, generated by %s from the final %s of design %s.\n"
                     % (SCRIPT, sources, design))
        handle.write("# Do not edit. Write it again with make base-fingerprint, and compare with make check-base-*.\n")
        handle.write("# Each component line gives the count and the SHA-256 of the components' name, master, status,\n")
        handle.write("# origin and orientation, in name order. A metal-only ECO must leave these lines unchanged.\n")
        if layers is not None:
            handle.write("# Each layer line gives a GDS layer/datatype, its shape count over the whole cell tree and the\n")
            handle.write("# SHA-256 of every cell's own shapes on it and every placement of a cell that holds it. An ECO\n")
            handle.write("# changes the layer lines of the masks that it touches, which make base-compare lists.\n")
        handle.write("design %s\n" % design)
        for key in ["components"] + KINDS:
            count, digest = prints[key]
            handle.write("%s %d %s\n" % (key, count, digest))
        for key in sorted(layers or {}, key=layer_key):
            count, digest = layers[key]
            handle.write("layer %s %d %s\n" % (key, count, digest))


# Read a fingerprint file back, every line accounted for
def read_file(path):
    if not os.path.isfile(path):
        raise InputError("fingerprint file %s is missing" % path)
    design = None
    prints = {}
    layers = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "design" and len(words) == 2 and design is None:
                design = words[1]
            elif words[0] in ["components"] + KINDS and len(words) == 3 and words[1].isdigit() \
                    and re.fullmatch(r"[0-9a-f]{64}", words[2]) and words[0] not in prints:
                prints[words[0]] = (int(words[1]), words[2])
            elif words[0] == "layer" and len(words) == 4 and re.fullmatch(r"\d+/\d+", words[1]) \
                    and words[2].isdigit() and re.fullmatch(r"[0-9a-f]{64}", words[3]) and words[1] not in layers:
                layers[words[1]] = (int(words[2]), words[3])
            else:
                raise InputError("%s line %d: unparsed: %s" % (path, number, line))
    missing = [key for key in ["components"] + KINDS if key not in prints]
    if design is None:
        missing.insert(0, "design")
    if missing:
        raise InputError("%s lacks the line(s) %s" % (path, ", ".join(missing)))
    return design, prints, layers


# List the GDS layers that differ between two fingerprint files
def compare(old_path, new_path, names):
    old_design, old_prints, old_layers = read_file(old_path)
    new_design, new_prints, new_layers = read_file(new_path)
    if old_design != new_design:
        raise InputError("%s is of %s, %s of %s" % (old_path, old_design, new_path, new_design))
    for path, layers in ((old_path, old_layers), (new_path, new_layers)):
        if not layers:
            raise InputError("%s holds no layer lines, so write it again with --gds" % path)
    print("base_fingerprint: design %s, %d GDS layers in %s, %d in %s"
          % (new_design, len(old_layers), old_path, len(new_layers), new_path))
    changed = []
    for key in sorted(set(old_layers) | set(new_layers), key=layer_key):
        old = old_layers.get(key)
        new = new_layers.get(key)
        if old == new:
            continue
        changed.append(key)
        label = layer_label(key, names)
        if old is None:
            print("added   %s: %s" % (label, shapes_text(new[0])))
        elif new is None:
            print("removed %s: had %s" % (label, shapes_text(old[0])))
        else:
            print("changed %s: %s (%d before), SHA-256 %s (%s before)"
                  % (label, shapes_text(new[0]), old[0], new[1][:16], old[1][:16]))
    kinds = [LABELS[key] for key in KINDS + ["components"] if old_prints[key] != new_prints[key]]
    if kinds:
        print("base_fingerprint: the components differ too: %s" % ", ".join(kinds))
    print("base_fingerprint: %d of %d GDS layers differ%s" % (len(changed), len(set(old_layers) | set(new_layers)),
                                                           (": " + ", ".join(layer_label(key, names) for key in changed))
                                                           if changed else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--tech", default=os.environ.get("LAYER_TECH"),
                        help="KLayout technology file whose layer properties name the layers (default $LAYER_TECH)")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="FILE")
    mode.add_argument("--check", metavar="FILE")
    mode.add_argument("--compare", nargs=2, metavar=("OLD", "NEW"))
    parser.add_argument("--cells-only", action="store_true",
                        help="with --check, compare the component lines alone, as for a metal-only change")
    arguments = parser.parse_args()
    if arguments.cells_only and (not arguments.check or arguments.gds):
        parser.error("--cells-only goes with --check and without --gds")
    if not arguments.compare and not arguments.def_file:
        parser.error("--write and --check need --def")

    try:
        names = layer_names(arguments.tech)
    except InputError as error:
        print("FAIL %s" % error)
        print("base_fingerprint: FAIL")
        return 1
    if not names and (arguments.gds or arguments.compare):
        print("base_fingerprint: no layer names, since neither --tech nor LAYER_TECH is given")

    if arguments.compare:
        print("base_fingerprint: comparing %s with %s" % tuple(arguments.compare))
        try:
            compare(arguments.compare[0], arguments.compare[1], names)
        except (InputError, OSError, UnicodeDecodeError) as error:
            print("FAIL %s" % error)
            print("base_fingerprint: FAIL")
            return 1
        return 0

    print("base_fingerprint: reading %s" % arguments.def_file)
    try:
        if not os.path.isfile(arguments.def_file):
            raise InputError("%s is missing" % arguments.def_file)
        design, lines = read_components(arguments.def_file)
        prints = fingerprint(lines)
        expected = read_file(arguments.check) if arguments.check else None
        if expected and expected[2] and not arguments.gds and not arguments.cells_only:
            raise InputError("%s holds %d layer lines, and no --gds was given to check them"
                             % (arguments.check, len(expected[2])))
        counts = ", ".join("%s %d" % (kind, prints[kind][0]) for kind in KINDS)
        print("base_fingerprint: design %s, %d components (%s)" % (design, prints["components"][0], counts))
        print("base_fingerprint: SHA-256 %s" % prints["components"][1])
        layers = None
        if arguments.gds:
            print("base_fingerprint: reading %s" % arguments.gds)
            start = time.time()
            layers = gds_fingerprint(arguments.gds, design)
            print("base_fingerprint: %d GDS layers with shapes, %d shapes in all, in %.1f s"
                  % (len(layers), sum(count for count, _ in layers.values()), time.time() - start))
    except (InputError, OSError, UnicodeDecodeError) as error:
        print("FAIL %s" % error)
        print("base_fingerprint: FAIL")
        return 1

    if arguments.write:
        write(arguments.write, design, prints, layers)
        print("base_fingerprint: wrote %s" % arguments.write)
        return 0

    # Compare with the file, kind by kind and layer by layer
    expected_design, expected_prints, expected_layers = expected
    print("base_fingerprint: comparing with %s" % arguments.check)
    differences = []
    if design != expected_design:
        print("FAIL design is %s, the fingerprint is of %s" % (design, expected_design))
        differences.append("design")
    for key in KINDS + ["components"]:
        count, digest = prints[key]
        old_count, old_digest = expected_prints[key]
        label = LABELS[key]
        if (count, digest) == (old_count, old_digest):
            print("pass %s: %d, SHA-256 %s" % (label, count, digest[:16]))
            continue
        differences.append(label)
        if count != old_count:
            print("FAIL %s: %d, the base has %d" % (label, count, old_count))
        else:
            print("FAIL %s: the count of %d is kept, but a name, master, status, origin or orientation"
                  " differs (SHA-256 %s, the base has %s)" % (label, count, digest[:16], old_digest[:16]))
    if layers is not None and not expected_layers:
        print("FAIL layers: %s holds no layer lines, so it cannot show the GDS layers" % arguments.check)
        differences.append("layers")
    elif layers is not None:
        for key in sorted(set(layers) | set(expected_layers), key=layer_key):
            label = "layer " + layer_label(key, names)
            if key not in expected_layers:
                print("FAIL %s: %s, the base has no such layer" % (label, shapes_text(layers[key][0])))
            elif key not in layers:
                print("FAIL %s: no shapes, the base has %d" % (label, expected_layers[key][0]))
            elif layers[key] == expected_layers[key]:
                print("pass %s: %s, SHA-256 %s" % (label, shapes_text(layers[key][0]), layers[key][1][:16]))
                continue
            elif layers[key][0] != expected_layers[key][0]:
                print("FAIL %s: %s, the base has %d" % (label, shapes_text(layers[key][0]), expected_layers[key][0]))
            else:
                print("FAIL %s: the count of %d shapes is kept, but a shape or a placement differs"
                      " (SHA-256 %s, the base has %s)" % (label, layers[key][0], layers[key][1][:16],
                                                          expected_layers[key][1][:16]))
            differences.append("layer " + key)
    if arguments.cells_only:
        print("base_fingerprint: GDS layers not compared, the check covers the cells alone")
    compared = "components" if layers is None else "components and %d GDS layers" % len(set(layers) | set(expected_layers))
    if differences:
        print("base_fingerprint: FAIL, %d line(s) of %s differ from %s: %s"
              % (len(differences), design, arguments.check, ", ".join(differences)))
        return 1
    print("base_fingerprint: PASS, the %s of %s match %s" % (compared, design, arguments.check))
    return 0


if __name__ == "__main__":
    sys.exit(main())
