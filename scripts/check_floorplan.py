# RXLL floorplan and scan check

import os
import re
import sys

import odb

results = os.environ["RESULTS_DIR"]
placed_path = os.environ.get("CHECK_ODB", os.path.join(results, "3_place.odb"))
failures = []


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


print(f"Reading {placed_path}")
block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_w = core.dx() / dbu
core_h = core.dy() / dbu
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


# Utilization
# Starting utilization counts the synthesized cells, before scan and repair, and the macros.
print("Utilization")
synth = load(os.path.join(results, "1_synth.odb"))
synth_cells = [inst for inst in synth.getInsts() if not inst.getMaster().isBlock()]
synth_area = sum(area(inst) for inst in synth_cells)
macro_area = sum(area(inst) for inst in macros)
core_area = core_w * core_h
start = 100 * (synth_area + macro_area) / core_area
placed_area = sum(area(inst) for inst in insts if not inst.getMaster().isFiller())
print(f"  core {core_w:.2f} x {core_h:.2f} um = {core_area:.0f} um2, "
      f"{len(synth_cells)} synthesized cells of {synth_area:.0f} um2, macros {macro_area:.0f} um2")
print(f"  placed: {len(insts)} instances, {100 * placed_area / core_area:.1f}% of the core")
check(50 <= start <= 55, f"starting utilization {start:.1f}% is within 50 to 55%")
check(1.8 <= core_w / core_h <= 2.2, f"core aspect ratio {core_w / core_h:.2f} is about 2:1")

# Threshold mix
standard = [inst for inst in insts if not inst.getMaster().isBlock()]
slvt = sum(1 for inst in standard if inst.getMaster().getName().endswith("_SL"))
check(slvt <= 0.32 * len(standard), f"SLVT cells are {100 * slvt / len(standard):.1f}% of {len(standard)}, at most 32%")

# Macros
print("Macros")
grid = block.getTech().getManufacturingGrid()
halo_x = round(float(os.environ["MACRO_ROWS_HALO_X"]) * dbu)
halo_y = round(float(os.environ["MACRO_ROWS_HALO_Y"]) * dbu)
track = block.getTech().findLayer("M4").getPitch()


def find_macro(master, path):
    found = [inst for inst in macros if inst.getMaster().getName() == master
             and re.search(rf"(^|[./]){path}([./]|$)", inst.getName())]
    check(len(found) == 1, f"one {master} under {path}")
    return found[0] if found else None


def pin_side(inst):
    """Which side of the macro its signal pins are on, from the placed pin shapes."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        ok, x, y = iterm.getAvgXY()
        if ok:
            xs.append(x)
    middle = sum(xs) / len(xs)
    return "east" if middle > (box.xMin() + box.xMax()) / 2 else "west"


payload = [find_macro("fakeram7_64x256", f"u_pay{index}") for index in range(4)]
tags = [find_macro("fakeram7_64x28", f"u_tag{index}") for index in range(2)]
if None not in payload + tags:
    for index, inst in enumerate(payload):
        box = inst.getBBox()
        want = "MY" if index < 2 else "R0"
        side = "east" if index < 2 else "west"
        check(inst.getOrient() == want, f"u_pay{index} is {inst.getOrient()}, wanted {want}")
        check(pin_side(inst) == side, f"u_pay{index} pins face {side}")
        check(core.yMax() - box.yMax() < track, f"u_pay{index} is flush with the north core edge")
    boxes = [inst.getBBox() for inst in payload]
    check(all(boxes[i].xMax() <= boxes[i + 1].xMin() for i in range(3)), "payload macros run west to east")
    channel0 = (boxes[1].xMin() - boxes[0].xMax()) / dbu
    channel3 = (boxes[3].xMin() - boxes[2].xMax()) / dbu
    gap = (boxes[2].xMin() - boxes[1].xMax()) / dbu
    check(16 <= channel0 <= 20, f"u_pay0 pin channel {channel0:.2f} um is about 18 um")
    check(16 <= channel3 <= 20, f"u_pay3 pin channel {channel3:.2f} um is about 18 um")
    check(45 <= gap <= 60, f"central gap {gap:.2f} um is about 50 um")
    check(boxes[0].xMin() - core.xMin() < track and core.xMax() - boxes[3].xMax() < track,
          "the payload row spans the core width")
    for index, inst in enumerate(tags):
        box = inst.getBBox()
        want = "R0" if index == 0 else "MY"
        side = "west" if index == 0 else "east"
        check(inst.getOrient() == want, f"u_tag{index} is {inst.getOrient()}, wanted {want}")
        check(pin_side(inst) == side, f"u_tag{index} pins face {side}")
        check(boxes[1].xMax() < box.xMin() and box.xMax() < boxes[2].xMin(), f"u_tag{index} is in the central gap")

for inst in macros:
    x, y = inst.getLocation()
    check(x % grid == 0 and y % grid == 0 and y % track == 0,
          f"{inst.getName()} is on the manufacturing grid and on the M4 track pitch")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is fixed")

# Keep-outs: no row and no cell within the halo of a macro
keepouts = []
for inst in macros:
    box = inst.getBBox()
    keepouts.append((inst.getName(), box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))


def overlaps(box, keepout):
    _, x0, y0, x1, y1 = keepout
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


rows = [row.getName() for row in block.getRows() if any(overlaps(row.getBBox(), keepout) for keepout in keepouts)]
check(not rows, f"no row inside a macro halo of {halo_x / dbu} x {halo_y / dbu} um ({len(rows)} found)")
if "place_gp" in placed_path:
    print("  note  cells are held to the halos after detailed placement, which puts them on the rows")
else:
    intruders = [inst.getName() for inst in insts if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(overlaps(inst.getBBox(), keepout) for keepout in keepouts)]
    check(not intruders, f"no cell inside a macro halo ({len(intruders)} found)")

# Pins by interface and edge
print("Pins")


def edge(bterm):
    pins = list(bterm.getBPins())
    if not pins:
        return None, None
    box = pins[0].getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    if box.yMax() >= die.yMax():
        return "north", x
    if box.yMin() <= die.yMin():
        return "south", x
    if box.xMin() <= die.xMin():
        return "west", y
    return "east", y


middle = (die.xMin() + die.xMax()) / 2
sides = {}
places = {}
for bterm in block.getBTerms():
    sides[bterm.getName()], places[bterm.getName()] = edge(bterm)
check(all(side is not None for side in sides.values()), "every port is placed")
rules = [
    (r"pl_|tl_|core_clk$|core_rst_n$", "north"),
    (r"s_axi_|cfg_clk$|cfg_rst_n$", "west"),
    (r"phy_a_|rx_fclk_a$|rx_rst_a_n$|phy_b_|rx_fclk_b$|rx_rst_b_n$", "south"),
    (r"scan_|test_mode$", "east"),
]
for pattern, want in rules:
    names = [name for name in sides if re.match(pattern, name)]
    wrong = [name for name in names if sides[name] != want]
    check(names and not wrong, f"{len(names)} ports /{pattern}/ on the {want} edge ({len(wrong)} elsewhere)")
check(all(abs(places[name] - middle) < 5 * dbu for name in ("core_clk", "core_rst_n")),
      "core_clk and core_rst_n are mid north")
for side, west, east in (("a", die.xMin(), middle), ("b", middle, die.xMax())):
    lanes = [places[f"phy_{side}_data[{bit}]"] for bit in range(160)]
    check(all(west <= x <= east for x in lanes), f"phy_{side}_ lies in its half of the south edge")
    check(all(lanes[bit] < lanes[bit + 1] for bit in range(159)), f"phy_{side}_data runs west to east in lane order")
    for name in (f"rx_fclk_{side}", f"rx_rst_{side}_n", f"phy_{side}_valid"):
        check(lanes[79] < places[name] < lanes[80], f"{name} is between lanes 4 and 5")

# Scan
print("Scan")
chain_clocks = ["core_clk"] * 16 + ["rx_fclk_a"] * 2 + ["rx_fclk_b"] * 2 + ["cfg_clk"]


def is_flop(inst):
    return inst.findITerm("CLK") is not None and not inst.getMaster().getName().startswith("ICG")


def is_passthrough(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm.getInst()
    return None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        name = source.getMaster().getName()
        if is_passthrough(source):
            net = next(i.getNet() for i in source.getITerms() if i.getIoType() == "INPUT" and not i.isSpecial())
        elif name.startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        else:
            return None
    return None


def loads(net, depth=8):
    """Input pins that a net reaches through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        if is_passthrough(inst) and depth:
            out = next(i for i in inst.getITerms() if i.getIoType() == "OUTPUT")
            if out.getNet() is not None:
                found += loads(out.getNet(), depth - 1)
        else:
            found.append(iterm)
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


# cfg_clk is core_clk divided and in phase, so only the forwarded clocks are asynchronous.
related = {"core_clk": "core", "cfg_clk": "core", "rx_fclk_a": "rx_fclk_a", "rx_fclk_b": "rx_fclk_b"}


def foreign_inputs(inst, port, depth=3):
    """Flops of an asynchronous domain within a few gates of a flop's data input."""
    found = []
    nets = [(inst.findITerm("D").getNet(), depth)]
    while nets:
        net, left = nets.pop()
        source = driver(net) if net is not None else None
        if source is None or isinstance(source, odb.dbBTerm):
            continue
        if is_flop(source):
            if related.get(clock_port(source)) != related[port]:
                found.append(source.getName())
        elif left:
            nets += [(i.getNet(), left - 1) for i in source.getITerms()
                     if i.getIoType() == "INPUT" and not i.isSpecial() and i.getNet() is not None]
    return found


flops = [inst for inst in insts if is_flop(inst)]
scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
plain = [inst for inst in flops if inst not in scan_flops]
async_reset = [inst for inst in plain if inst.findITerm("RESETN") is not None]
print(f"  {len(flops)} flops: {len(scan_flops)} scan, {len(async_reset)} reset synchronizer flops without scan")
check(len(plain) == len(async_reset), f"every flop but the reset synchronizers is a scan flop ({len(plain) - len(async_reset)} others)")

stitched = set()
lengths = []
for chain, clock in enumerate(chain_clocks):
    port = block.findBTerm(f"scan_in[{chain}]")
    members = []
    targets = [t for t in loads(port.getNet()) if isinstance(t, odb.dbITerm)]
    ended = False
    while len(targets) == 1 and targets[0].getMTerm().getName() == "SI":
        inst = targets[0].getInst()
        if inst.getName() in stitched:
            break
        members.append(inst)
        stitched.add(inst.getName())
        reached = loads(inst.findITerm("QN").getNet())
        outputs = [t.getName() for t in reached if isinstance(t, odb.dbBTerm) and t.getName().startswith("scan_out")]
        if outputs:
            ended = outputs == [f"scan_out[{chain}]"]
            break
        targets = [t for t in reached if isinstance(t, odb.dbITerm) and t.getMTerm().getName() == "SI"]
    domains = {clock_port(inst) for inst in members}
    lengths.append(len(members))
    check(members and ended, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {len(members)} flops")
    check(domains == {clock}, f"chain {chain} stays on {clock} ({', '.join(sorted(str(d) for d in domains))})")
    if members:
        last = foreign_inputs(members[-1], clock)
        check(not last, f"chain {chain} does not end on a flop fed from an asynchronous domain")
check(len(stitched) == len(scan_flops), f"every scan flop is in a chain ({len(scan_flops) - len(stitched)} left out)")
core_lengths = lengths[:16]
check(max(core_lengths) - min(core_lengths) <= 2,
      f"core chains are balanced ({min(core_lengths)} to {max(core_lengths)} flops)")

# Routing layers
print("Routing layers")
tech = block.getTech()
top = tech.findLayer("M7").getRoutingLevel()
check(os.environ.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {os.environ.get('MAX_ROUTING_LAYER')}")
check(block.getMaxRoutingLayer() == top, f"the database routes signals up to level {block.getMaxRoutingLayer()} (M7 is {top})")
high_pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
             for box in bpin.getBoxes() if box.getTechLayer().getRoutingLevel() > top]
check(not high_pins, f"no port shape above M7 ({len(high_pins)} found)")
high_wires = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None and layer.getRoutingLevel() > top:
                high_wires.append(net.getName())
check(not high_wires, f"no wire above M7 ({len(set(high_wires))} nets)")
supply_layers = {box.getTechLayer().getName() for name in ("VDD", "VSS")
                 for bpin in block.findBTerm(name).getBPins() for box in bpin.getBoxes()}
check(supply_layers == {"M7"}, f"supply pins are on M7 ({', '.join(sorted(supply_layers))})")

if failures:
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1)
print("check_floorplan: all passed")
