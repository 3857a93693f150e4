# RXLL placement by unit

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay
import odb

parser = argparse.ArgumentParser(
    description="Draw a placed database coloured by unit. Run it with openroad -python, "
                "which has both the odb and the klayout modules.")
parser.add_argument("database", help="placed or routed .odb")
parser.add_argument("image", help="PNG to write")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# Units by instance name, most specific first, with their colours
units = [
    ("SRAM", r"u_window\.u_(pay|tag)\d", 0x505050),
    ("capture", r"u_capture_[ab]\.", 0xd62728),
    ("elastic buffer", r"u_eb_[ab]\.", 0xff7f0e),
    ("flit assembly", r"u_flit_assembly\.", 0xe6c619),
    ("CRC", r"u_fec\.u_crc\.", 0x17becf),
    ("FEC", r"u_fec\.", 0x2ca02c),
    ("sequence check", r"u_seq_check\.", 0x9467bd),
    ("window", r"u_window\.", 0x1f5fb4),
    ("message output", r"u_msg_out\.", 0x8fd0ff),
    ("credit", r"u_credit\.", 0xe377c2),
    ("registers", r"u_(regs|\w+_rst_sync)\.", 0x8c564b),
    ("clock tree", None, 0x000000),
    ("other", None, 0xc8c8c8),
]
colour = {name: value for name, _, value in units}
patterns = [(name, re.compile(pattern)) for name, pattern, _ in units if pattern]


def unit_of(name):
    for unit, pattern in patterns:
        if pattern.match(name):
            return unit
    return None


# Read the database
print(f"unit picture: reading {args.database}")
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Label the named instances and the clock tree
label = {}
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    cells.append(inst)
    unit = unit_of(inst.getName())
    if unit:
        label[inst.getName()] = unit
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and iterm.getInst().getName() not in label:
            label[iterm.getInst().getName()] = "clock tree"
print(f"unit picture: {len(cells)} cells, {len(label)} named by unit or on a clock net")

# Connect drivers to loads on the signal nets
loads = collections.defaultdict(set)
drivers = collections.defaultdict(set)
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    ends = [(iterm.getInst().getName(), iterm.isOutputSignal()) for iterm in net.getITerms()]
    sources = [name for name, output in ends if output]
    sinks = [name for name, output in ends if not output]
    for source in sources:
        loads[source].update(sinks)
        for sink in sinks:
            drivers[sink].add(source)

# Give the synthesized logic and the repair buffers the unit that their loads belong to.
# Logic feeds the register that it computes, so labels spread backward first, one level
# a round, and a cell takes the most common unit among its labelled loads. Cells left over
# (output buffers, mostly) then take their driver's unit.
for direction, neighbours in (("backward", drivers), ("forward", loads)):
    frontier = set(label)
    rounds = 0
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in sorted(frontier):
            if label[name] in ("clock tree", "SRAM"):
                continue
            for other in sorted(neighbours[name]):
                if other not in label:
                    votes[other][label[name]] += 1
        frontier = set()
        for name, counter in votes.items():
            label[name] = counter.most_common(1)[0][0]
            frontier.add(name)
        rounds += 1
    print(f"unit picture: labels spread {direction} in {rounds} rounds, {len(label)} cells labelled")

# Count the cells of each unit
count = collections.Counter(label.get(inst.getName(), "other") for inst in cells)
for name, _, _ in units:
    print(f"unit picture: {name:15s} {count[name]:6d} cells")

# Draw the cells
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("rxll")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(units)}
outline = layout.layer(100, 0)
legend_text = layout.layer(101, 0)
top.shapes(outline).insert(db.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
for inst in cells:
    box = inst.getBBox()
    top.shapes(layers[label.get(inst.getName(), "other")]).insert(
        db.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Draw the legend below the die, in four columns
swatch = 3 * dbu
column = (die.xMax() - die.xMin()) // 4
generator = db.TextGenerator.default_generator()
for index, (name, _, _) in enumerate(units):
    x = die.xMin() + (index % 4) * column
    y = die.yMin() - 8 * dbu - (index // 4) * 6 * dbu
    top.shapes(layers[name]).insert(db.Box(x, y, x + swatch, y + swatch))
    text = generator.text(f"{name} ({count[name]})", layout.dbu, 3.2)
    top.shapes(legend_text).insert(text.moved(x + swatch + dbu, y))
bottom = die.yMin() - 8 * dbu - ((len(units) - 1) // 4) * 6 * dbu - 2 * dbu

# Set the colours and write the image
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, _, value in units:
    properties = lay.LayerProperties()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.fill_color = value
    properties.frame_color = value
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
for source, fill, frame, pattern in (("100/0", 0xffffff, 0x000000, 1), ("101/0", 0x000000, 0x000000, 0)):
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 2 * dbu
area = db.DBox((die.xMin() - margin) / dbu, (bottom - margin) / dbu,
               (die.xMax() + margin) / dbu, (die.yMax() + margin) / dbu)
view.zoom_box(area)
height = int(args.width * area.height() / area.width())
view.save_image(args.image, args.width, height)
print(f"unit picture: wrote {args.image} ({args.width} x {height})")
