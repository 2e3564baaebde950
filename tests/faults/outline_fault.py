# Planted GDS outline fault
#
# Run as $PYTHON_EXE tests/faults/outline_fault.py GDS FAULTY. Writes a copy
# of a level's GDS with one M1 box in the top cell that reaches 10 nm past the
# die's north edge, so that scripts/check_outline.py can be seen to fail on it.

import sys

import klayout.db as db

source, faulty = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
die = top.bbox(layout.layer(235, 0))
if die.empty():
    sys.exit(f"outline_fault: {source} has no die outline on 235/0")

# Add the box at the middle of the north edge
reach = round(0.010 / layout.dbu)
width = round(0.018 / layout.dbu)
x = die.center().x
top.shapes(layout.layer(19, 0)).insert(db.Box(x, die.top - 4 * width, x + width, die.top + reach))
layout.write(faulty)
print(f"outline_fault: added an M1 box 0.010 um past the north edge of {top.name}, wrote {faulty}")
