# Outline check of a level's GDS
#
# Run as $PYTHON_EXE scripts/check_outline.py GDS. Fails if a shape on any
# layer, in any cell that the GDS places, reaches past the die outline that
# the DEF's die area leaves on layer 235/0 of the top cell, and prints the
# count and the worst overreach of each such layer. A file that cannot be
# read fails too.

import os
import re
import sys
import time

import klayout.db as db

DIE_LAYER = (235, 0)


# Name the kit's GDS layers from its KLayout technology, where it can be read
def layer_names():
    names = {}
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    technology = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt")
    try:
        with open(technology) as handle:
            text = handle.read()
    except OSError:
        return names
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


# Report a failure and stop
def fail(message):
    print(f"FAIL {message}")
    print("check_outline: FAILED")
    sys.exit(1)


def main():
    # Read the GDS and its one top cell
    if len(sys.argv) != 2:
        fail("usage: check_outline.py GDS")
    path = sys.argv[1]
    print(f"check_outline: {path}")
    started = time.time()
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells, expected one")
    top = tops[0]
    micron = layout.dbu

    # Read the die from the top cell's outline layer
    die_index = layout.find_layer(*DIE_LAYER)
    if die_index is None:
        fail(f"no die outline on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    outlines = [shape for shape in top.shapes(die_index).each() if shape.is_box() or shape.is_polygon()]
    if len(outlines) != 1 or not outlines[0].polygon.is_box():
        fail(f"{len(outlines)} die outline shapes in {top.name}, expected one rectangle")
    die = outlines[0].bbox()
    print(f"note top cell {top.name}, die {die.width() * micron:.3f} x {die.height() * micron:.3f} um, "
          f"{layout.cells()} cells, {len(layout.layer_indexes())} layers")
    if top.bbox().empty():
        fail("the top cell holds no shapes")

    # Check each layer, counting shapes only where its extent passes the die
    # The frame around the die selects the shapes that overlap it, through
    # every level of the hierarchy.
    names = layer_names()
    reach_box = die.enlarged(die.width() + die.height(), die.width() + die.height())
    frame = db.Region(reach_box) - db.Region(die)
    past_total = 0
    past_layers = 0
    indexes = sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype))
    for index in indexes:
        info = layout.get_info(index)
        extent = top.bbox(index)
        if extent.empty() or die.contains(extent.p1) and die.contains(extent.p2):
            continue
        label = f"{info.layer}/{info.datatype}"
        if (info.layer, info.datatype) in names:
            label = f"{names[(info.layer, info.datatype)]} {label}"
        count = 0
        worst = 0
        example = ""
        shapes = db.RecursiveShapeIterator(layout, top, index, frame, True)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            reach = max(die.left - box.left, die.bottom - box.bottom, box.right - die.right, box.top - die.top)
            if reach > 0:
                count += 1
                if reach > worst:
                    worst = reach
                    example = (f"in cell {shapes.cell().name} at ({box.left * micron:.3f}, {box.bottom * micron:.3f}) "
                               f"to ({box.right * micron:.3f}, {box.top * micron:.3f})")
            shapes.next()
        if count == 0:
            continue
        past_total += count
        past_layers += 1
        print(f"  {label}: {count} shapes past the die, worst {worst * micron:.3f} um, {example}")
    print(f"note outline checked in {time.time() - started:.0f} s")

    # Report the verdict
    if past_total > 0:
        fail(f"{past_total} shapes past the die outline on {past_layers} layers")
    print("pass no shape past the die outline")
    print("check_outline: passed")


main()
