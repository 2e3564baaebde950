# Layout of each level from its hand-off views
#
# Runs in openroad -python, which reads the database and holds the KLayout
# module. Reads each level's LEF and GDS into KLayout and compares the pin
# count, the pin names and the outline with the level's final database.
# Exits nonzero on any mismatch beyond the stated tolerance.

import os
import sys

import klayout.db as klayout
import odb

views = os.environ.get("VIEWS", "build/views")
designs = os.environ.get("LOAD_DESIGNS", "edp_tile edp_slice").split()
database_file = os.environ.get("LOAD_DATABASE", "build/{design}/6_final.odb")
# The LEF gives coordinates to 1 nm, so outlines must agree to that.
tolerance_um = 0.001
failed = False


# Report one comparison
def judge(design, name, passed, text):
    global failed
    failed = failed or not passed
    print(f"load_views: {'PASS' if passed else 'FAIL'} {design} {name}: {text}", flush=True)


# Name the pins missing on either side
def differences(names, reference):
    missing = sorted(reference - names)
    extra = sorted(names - reference)
    words = []
    if missing:
        words.append(f"{len(missing)} missing such as {', '.join(missing[:3])}")
    if extra:
        words.append(f"{len(extra)} not in the database such as {', '.join(extra[:3])}")
    return "; ".join(words)


# Compare one view's pins and outline with the database
def compare(design, view, names, outline, pins, die):
    count = len(names)
    judge(design, f"{view} pin count", count == len(pins), f"{count} pins, database {len(pins)}")
    mismatch = differences(names, pins)
    judge(design, f"{view} pin names", not mismatch, mismatch or "every name matches")
    if outline is None:
        judge(design, f"{view} outline", False, "no outline")
        return
    offset = max(abs(a - b) for a, b in zip(outline, die))
    judge(design, f"{view} outline", offset <= tolerance_um,
          "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um, database ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*outline, *die))


# Collect the label texts of a cell's own shapes on the given layers
def labels(layout, cell, layers):
    names = []
    for layer in layers:
        for shape in cell.shapes(layer).each(klayout.Shapes.STexts):
            names.append(shape.text_string)
    return set(names)


# Bound a cell's own shapes on one layer, in um
def box(layout, cell, layer):
    shapes = cell.shapes(layer)
    if shapes.is_empty():
        return None
    bounds = klayout.Region(shapes).bbox().to_dtype(layout.dbu)
    return (bounds.left, bounds.bottom, bounds.right, bounds.top)


for design in designs:
    # Read the database's pins and die area
    path = database_file.format(design=design)
    if not os.path.exists(path):
        judge(design, "database", False, f"{path} is missing")
        continue
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    pins = {term.getName() for term in block.getBTerms()}
    supplies = sorted(term.getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND"))
    area = block.getDieArea()
    die = (area.xMin() / unit, area.yMin() / unit, area.xMax() / unit, area.yMax() / unit)
    print(f"load_views: {design} database {path}: {len(pins)} pins, supplies {' '.join(supplies)}, "
          f"die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um", flush=True)

    # Read the LEF
    # KLayout makes a cell of the macro, with its SIZE on the OUTLINE layer and
    # a label on each pin's shapes.
    lef = f"{views}/{design}/{design}.lef"
    if not os.path.exists(lef):
        judge(design, "LEF", False, f"{lef} is missing")
    else:
        layout = klayout.Layout()
        layout.read(lef)
        cell = layout.cell(design)
        if cell is None:
            judge(design, "LEF", False, f"{lef} has no macro {design}")
        else:
            layers = layout.layer_indexes()
            named = {layout.get_info(layer).name: layer for layer in layers}
            label_layers = [layer for name, layer in named.items() if name.endswith(".LABEL")]
            outline = box(layout, cell, named["OUTLINE"]) if "OUTLINE" in named else None
            compare(design, "LEF", labels(layout, cell, label_layers), outline, pins, die)
            # Note shapes that stand outside the outline, which the database holds too
            reach = cell.dbbox()
            if outline and (reach.left < outline[0] or reach.bottom < outline[1]
                            or reach.right > outline[2] or reach.top > outline[3]):
                print(f"load_views: note {design} LEF shapes reach ({reach.left:.3f}, {reach.bottom:.3f}) "
                      f"to ({reach.right:.3f}, {reach.top:.3f}) um, beyond the outline", flush=True)

    # Read the GDS
    # The kit's stream map puts the die area on 235/0 and pin labels on
    # datatype 2 of each metal layer.
    gds = f"{views}/{design}/{design}.gds"
    if not os.path.exists(gds):
        judge(design, "GDS", False, f"{gds} is missing")
        continue
    layout = klayout.Layout()
    layout.read(gds)
    cell = layout.cell(design)
    if cell is None:
        judge(design, "GDS", False, f"{gds} has no cell {design}")
        continue
    judge(design, "GDS top cell", [top.name for top in layout.top_cells()] == [design],
          f"top cells {' '.join(top.name for top in layout.top_cells())}")
    label_layers = [layer for layer in layout.layer_indexes() if layout.get_info(layer).datatype == 2]
    outline_layer = layout.find_layer(235, 0)
    outline = box(layout, cell, outline_layer) if outline_layer is not None else None
    compare(design, "GDS", labels(layout, cell, label_layers), outline, pins, die)

print(f"load_views: layout {'FAIL' if failed else 'PASS'}", flush=True)
sys.exit(1 if failed else 0)
