"""Write a level's GDS from its routed DEF and the layouts of the cells that it places.

The DEF is read with the kit's layer map and the LEF views, which give the wiring, the
vias, the pins and the die area. Every cell that the DEF places is then emptied of the
abstract shapes that its LEF gave it and filled from the given GDS files: the standard
cells (--gds) and, at the top, each hardened block's own GDS (--block). A block brings
cells that the top has too (standard cells and vias of the same name); each of those must
hold the same shapes as the top's, or the run fails. Cells that match --allow-empty (the
SRAMs, whose kit views have no drawn layout) stay empty. Any other placed cell without a
layout fails the run, and only the design's own cell tree is written.

Usage:
  merge_gds.py --def D --tech LYT --lef F [--lef F ...] --gds F [--gds F ...]
               [--block F ...] [--allow-empty REGEX] --out OUT
"""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description="Merge cell layouts into a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="standard cell layouts")
    parser.add_argument("--block", action="append", default=[], help="a hardened block's GDS")
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def fail(message):
    sys.exit("merge_gds: " + message)


def is_via(name):
    return name.startswith("VIA_") or name.startswith("via")


def flat_shapes(layout, cell):
    """The cell's shapes flattened, as one region and one text set per layer."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        texts = set()
        found = cell.begin_shapes_rec(index)
        found.shape_flags = db.Shapes.STexts
        while not found.at_end():
            text = found.shape().text.transformed(found.trans())
            texts.add((text.string, text.x, text.y))
            found.next()
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def same_shapes(layout_a, cell_a, layout_b, cell_b):
    shapes_a = flat_shapes(layout_a, cell_a)
    shapes_b = flat_shapes(layout_b, cell_b)
    if set(shapes_a) != set(shapes_b):
        return False
    for key, (region, texts) in shapes_a.items():
        other_region, other_texts = shapes_b[key]
        if not (region ^ other_region).is_empty() or texts != other_texts:
            return False
    return True


def copy_cell(target, source, source_cell):
    """Copy a cell's own shapes and instances into the target layout, whose cells of the
    same names must exist for every child."""
    cell = target.cell(source_cell.name)
    if cell is None:
        cell = target.create_cell(source_cell.name)
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if shapes.size() > 0:
            cell.shapes(target.layer(source.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        child = target.cell(instance.cell.name)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        if instance.prop_id:
            cell.insert(array, target.properties_id(source.properties(instance.prop_id)))
        else:
            cell.insert(array)


def merge_block(layout, path):
    """Bring a hardened block's cell tree into the layout under the same names."""
    block = db.Layout()
    block.read(path)
    tops = block.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    if layout.cell(tops[0].name) is None:
        fail("the design does not place the block %s" % tops[0].name)
    copied = 0
    checked = 0
    for index in block.each_cell_bottom_up():
        source_cell = block.cell(index)
        target_cell = layout.cell(source_cell.name)
        if target_cell is not None and not (target_cell.is_empty() and target_cell.child_cells() == 0):
            if not same_shapes(layout, target_cell, block, source_cell):
                fail("%s differs from the cell of the same name in %s" % (source_cell.name, path))
            checked += 1
            continue
        copy_cell(layout, block, source_cell)
        copied += 1
    print("merge_gds: %s: %d cells copied, %d shared cells found equal" % (path, copied, checked))


def main():
    args = parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The LEF paths are given in full, so none is taken relative to the DEF's folder
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    # Placement blockages and regions steer the placer and have no mask layer
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("the DEF gave %d top cells" % len(tops))
    design = tops[0].name

    # Empty the cells that the LEF views drew; the via cells keep their shapes
    placed = set()
    for index in tops[0].called_cells():
        cell = layout.cell(index)
        if is_via(cell.name):
            continue
        cell.clear()
        placed.add(cell.name)

    # Standard cells: a placed cell of the same name takes the GDS shapes
    for gds in args.gds:
        layout.read(gds)
    for gds in args.block:
        merge_block(layout, gds)

    # Every placed cell must now have a layout, unless it is allowed to be empty
    allow_empty = re.compile(args.allow_empty)
    missing = []
    empty_allowed = []
    for index in layout.cell(design).called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if allow_empty.search(cell.name):
                empty_allowed.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        fail("no layout for %d placed cells: %s" % (len(missing), " ".join(sorted(missing)[:20])))

    # Write the design's own cell tree only
    keep = set(layout.cell(design).called_cells())
    keep.add(layout.cell(design).cell_index())
    dropped = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]
    layout.delete_cells(dropped)
    if len(layout.top_cells()) != 1:
        fail("the merged layout has %d top cells" % len(layout.top_cells()))
    layout.write(args.out)
    print("merge_gds: wrote %s: %d cells, %d without layout as allowed: %s"
          % (args.out, len(keep), len(empty_allowed), " ".join(sorted(empty_allowed))))


if __name__ == "__main__":
    main()
