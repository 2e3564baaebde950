# Clock tree picture of the slice from a DEF

import re
import pya

print(f"clock_image: reading {layout}")

# Name the trunk and H-tree buffers that top_htree.tcl places
tree_buffer = re.compile(r"^clock_(trunk_\d+|root|branch_\w+|tap_\d+|spine_root)$")

# Read the DEF with the technology, cell and macro LEFs, as outlines and wires
# Each wire keeps its net's name and each instance its own name as a property.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.net_property_name = "net"
config.instance_property_name = "instance"
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_blockages = False
design = pya.Layout()
design.read(layout, options)
top = design.top_cell()
dbu = design.dbu

# Read the block sizes from the LEFs
sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if "CLASS BLOCK" in body and size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

# Read the pins of each clock net from the DEF text
# KLayout keeps no connections, so the NETS section is read again here. Only
# clock nets are kept, which leaves out the supplies that it also lists.
clock_nets = {}
with open(layout) as text:
    in_nets = False
    header = ""
    for line in text:
        line = line.strip()
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        if line.startswith("- "):
            header = line
        elif header and "+ ROUTED" not in header:
            header += " " + line
        if header and ("+ ROUTED" in header or line.endswith(";")):
            if "+ USE CLOCK" in header:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split(" + ")[0])
                clock_nets[header.split()[1]] = [instance for instance, pin in pins]
            header = ""

# Take the nets on the tree buffers' pins, and the buffers between them
# A balance buffer between the root and the branches has no tree name, but
# both its pins are on tree nets.
tree_nets = {net for net, instances in clock_nets.items() if any(tree_buffer.match(name) for name in instances)}
tree_net_count = {}
for net in tree_nets:
    for name in clock_nets[net]:
        tree_net_count[name] = tree_net_count.get(name, 0) + 1
tree_buffers = {name for name, count in tree_net_count.items() if tree_buffer.match(name) or count > 1}
print(f"clock_image: {len(tree_nets)} trunk and H-tree nets, {' '.join(sorted(tree_nets))}")
print(f"clock_image: {len(tree_buffers)} buffers, {' '.join(sorted(tree_buffers))}")

# Sort the placed instances into blocks, tree buffers and standard cells
# Fill, tap and decap cells are left out of the cell density.
blocks = []
buffers = []
cells = []
for instance in top.each_inst():
    name = instance.property("instance")
    if name is None:
        continue
    master = instance.cell.name
    if master in sizes:
        width, height = sizes[master]
        box = pya.Box(0, 0, int(width / dbu), int(height / dbu))
        turned = box.transformed(pya.Trans(instance.trans.rot, instance.trans.is_mirror(), 0, 0))
        placed = instance.bbox()
        # Take the placed outline where the macro cell has one, because a
        # mirrored macro's origin does not stay at its lower left corner.
        if placed.empty():
            place = instance.trans.disp
            placed = turned.moved(place.x - turned.left, place.y - turned.bottom)
        blocks.append(placed)
        continue
    if re.match(r"^(FILLER|TAPCELL|DECAP)", master):
        continue
    if name in tree_buffers:
        buffers.append(instance.bbox())
    cells.append(instance.bbox())
cell_area = sum(box.area() for box in cells) * dbu * dbu
print(f"clock_image: {len(blocks)} blocks, {len(cells)} standard cells in {cell_area:.0f} um2, {len(buffers)} tree buffers placed")
if not tree_nets:
    raise RuntimeError(f"clock_image: no net of {layout} is on a trunk or H-tree buffer")
if len(buffers) != len(tree_buffers):
    raise RuntimeError(f"clock_image: {len(tree_buffers)} tree buffers are on the nets, but {len(buffers)} are placed")

# Start the picture's own layout
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("edp_slice_clock")
die = pya.Box()
for index in design.layer_indexes():
    if design.get_info(index).name == "OUTLINE":
        die = top.bbox(index)
if die.empty():
    die = top.bbox()
layers = {}
def layer(name):
    if name not in layers:
        layers[name] = (len(layers) + 1, picture.layer(pya.LayerInfo(len(layers) + 1, 0, name)))
    return layers[name][1]

# Draw the die area and the blocks
canvas.shapes(layer("die")).insert(die)
for box in blocks:
    canvas.shapes(layer("block")).insert(box)

# Shade the standard cell density in square bins
# Each cell counts whole in the bin of its centre, which is close enough at
# this scale. The bins take four shades by the share of their area in cells.
bin_size = int(2.7 / dbu)
filled = {}
for box in cells:
    key = (box.center().x // bin_size, box.center().y // bin_size)
    filled[key] = filled.get(key, 0) + box.area()
shades = [0.15, 0.35, 0.55, 0.75]
for (column, row), area in filled.items():
    share = area / float(bin_size * bin_size)
    level = sum(1 for limit in shades if share >= limit)
    if level:
        box = pya.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
        canvas.shapes(layer(f"density{level}")).insert(box)

# Copy the tree nets' wires, widened to show at the picture's scale
wires = pya.Region()
for index in design.layer_indexes():
    info = design.get_info(index)
    if not re.match(r"^M\d+$", info.name):
        continue
    for shape in top.shapes(index).each():
        if shape.prop_id and shape.property("net") in tree_nets:
            wires.insert(shape.polygon)
print(f"clock_image: {wires.count()} wire shapes on the tree nets")
canvas.shapes(layer("clock")).insert(wires.merged().sized(int(0.6 / dbu)))

# Mark the buffers with squares larger than the cells
mark = int(1.6 / dbu)
for box in buffers:
    center = box.center()
    canvas.shapes(layer("buffer")).insert(pya.Box(center.x - mark, center.y - mark, center.x + mark, center.y + mark))

# Colour the layers, each drawn over those before it
view = pya.LayoutView()
view.show_layout(picture, False)
colours = [
    ("die", 0xffffff, 0x808080),
    ("block", 0xc8d4ea, 0x203050),
    ("density1", 0xe3e6e9, 0xe3e6e9),
    ("density2", 0xc6cbd1, 0xc6cbd1),
    ("density3", 0xa7aeb7, 0xa7aeb7),
    ("density4", 0x87909c, 0x87909c),
    ("clock", 0xff2a00, 0xff2a00),
    ("buffer", 0xffd400, 0x000000),
]
for name, fill, frame in colours:
    if name not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[name][0]}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

# Save a small picture at the die's aspect ratio
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
# Draw at twice the size and scale down, so that thin wires stay smooth.
target = die.to_dtype(dbu).enlarged(2.0, 2.0)
height = 800
width = int(height * target.width() / target.height())
if width > height:
    width, height = height, int(height * target.height() / target.width())
view.save_image_with_options(png, width, height, 0, 2, 0, target, False)
print(f"clock_image: wrote {png} ({width} x {height})")
