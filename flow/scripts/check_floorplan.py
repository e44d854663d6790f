"""Holds a moorhen_det database and the flow settings to the floorplan and scan targets.

Run in openroad -python with the flow's environment (make check-floorplan ODB=...).
"""

import math
import os
import re
import sys

from openroad import Design, Tech

ALPHA = "fakeram7_64x256"
WINDOW = "fakeram7_64x28"
PREDICTOR = "fakeram7_256x32"
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
PLACED_UTILIZATION_MAX = 0.70
ASPECT = 1.5
FLUSH_TOLERANCE = 0.05
MID_TOLERANCE = 3.0

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise RuntimeError(f"{name} is not set")
    return value


def clean(name):
    return name.replace("\\", "")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def expand(words):
    names = []
    for word in words:
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", word)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
        else:
            names.append(word)
    return names


def read_pin_order(path):
    rows = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[2] == "mirror":
            rows.append((words[0], words[1], "mirror", words[3], words[4]))
        else:
            rows.append((words[0], words[1], float(words[2]), float(words[3]), expand(words[4:])))
    return rows


tech = Tech()
design = Design(tech)
design.readDb(environment("MOORHEN_ODB"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = um(die.dx()), um(die.dy())
core_left, core_bottom, core_right, core_top = (um(core.xMin()), um(core.yMin()),
                                                um(core.xMax()), um(core.yMax()))

# Outline
aspect = die_height / die_width
check(abs(aspect - ASPECT) < 0.005, f"die aspect {aspect:.3f}, planned {ASPECT}")
die_setting = [float(v) for v in environment("DIE_AREA").split()]
check(math.isclose(die_setting[2], die_width, abs_tol=0.001)
      and math.isclose(die_setting[3], die_height, abs_tol=0.001),
      f"die {die_width} x {die_height} differs from DIE_AREA {die_setting}")

# Utilization as floorplanned: synthesized cells, taps and SRAMs over the core
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
taps = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP"]
macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight()) for m in macros)
tap_area = sum(um(t.getMaster().getWidth()) * um(t.getMaster().getHeight()) for t in taps)
core_area = (core_right - core_left) * (core_top - core_bottom)
synthesized = 0.0
# Synthesis ran in the flow variant that the ECO stage started from, and the
# ECO variant has no report of its own: the Makefile names the file.
stat = environment("MOORHEN_SYNTH_STAT")
for line in open(stat):
    match = re.match(r"\s+\d+\s+([\d.Ee+-]+)\s+(\S+_ASAP7_75t_(?:L|R|SL))\s*$", line)
    if match:
        synthesized += float(match.group(1))
check(synthesized > 0, f"no standard cell area in {stat}")
planned = (synthesized + tap_area + macro_area) / core_area
check(abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"utilization from synthesis {100 * planned:.1f}%, planned {100 * UTILIZATION:.0f}%")
# Fill and decap cells of a routed database are not logic
def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


placed_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight())
                  for i in block.getInsts() if not i.getMaster().isBlock() and not is_fill(i.getMaster()))
placed = (placed_area + macro_area) / core_area
check(placed <= PLACED_UTILIZATION_MAX, f"utilization in the database {100 * placed:.1f}%")

# Macros: count, orientation, corner and stacking
by_master = {}
for inst in macros:
    by_master.setdefault(inst.getMaster().getName(), []).append(inst)
for insts in by_master.values():
    insts.sort(key=lambda inst: natural_key(clean(inst.getName())))
grid = block.getDb().getTech().getManufacturingGrid()


def box(inst):
    bbox = inst.getBBox()
    return um(bbox.xMin()), um(bbox.yMin()), um(bbox.xMax()), um(bbox.yMax())


def near(a, b):
    return abs(a - b) <= FLUSH_TOLERANCE


for master, count in ((ALPHA, 2), (WINDOW, 4), (PREDICTOR, 1)):
    check(len(by_master.get(master, [])) == count,
          f"{len(by_master.get(master, []))} instances of {master}, planned {count}")

for inst in macros:
    name = clean(inst.getName())
    left, bottom, right, top = box(inst)
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
    check(left >= core_left - 1e-6 and bottom >= core_bottom - 1e-6
          and right <= core_right + 1e-6 and top <= core_top + 1e-6, f"{name} is outside the core")
    x, y = inst.getLocation()
    check(x % grid == 0 and y % grid == 0, f"{name} is off the manufacturing grid")
    for other in macros:
        if other is inst:
            continue
        other_box = box(other)
        overlap = (min(right, other_box[2]) - max(left, other_box[0]) > 0
                   and min(top, other_box[3]) - max(bottom, other_box[1]) > 0)
        check(not overlap, f"{name} overlaps {clean(other.getName())}")

alpha = by_master.get(ALPHA, [])
window = by_master.get(WINDOW, [])
predictor = by_master.get(PREDICTOR, [])
if len(alpha) == 2:
    # R180 and MX put the pins, which the master has on its west edge, on the
    # east and west edges, with the clock pin at the bottom.
    left, bottom, right, top = box(alpha[0])
    check(alpha[0].getOrient() == "R180", f"alpha RAM 0 is {alpha[0].getOrient()}, planned R180")
    check(near(left, core_left) and near(top, core_top), "alpha RAM 0 is not in the north-west corner")
    left1, bottom1, right1, top1 = box(alpha[1])
    check(alpha[1].getOrient() == "MX", f"alpha RAM 1 is {alpha[1].getOrient()}, planned MX")
    check(near(right1, core_right) and near(top1, core_top), "alpha RAM 1 is not in the north-east corner")
    channel = left1 - right
    check(channel >= 35.0, f"alpha channel {channel:.2f} um")
if len(window) == 4 and alpha:
    previous_bottom = box(alpha[0])[1]
    for index, inst in enumerate(window):
        left, bottom, right, top = box(inst)
        check(inst.getOrient() in ("MY", "R180"), f"window RAM {index} is {inst.getOrient()}, pins not facing east")
        check(near(left, core_left), f"window RAM {index} is not against the west edge")
        check(top <= previous_bottom, f"window RAM {index} is not below the RAM above it")
        previous_bottom = bottom
if len(predictor) == 1:
    left, bottom, right, top = box(predictor[0])
    check(predictor[0].getOrient() in ("R0", "MX"), f"predictor RAM is {predictor[0].getOrient()}, pins not facing west")
    check(near(right, core_right) and near(bottom, core_bottom), "predictor RAM is not in the south-east corner")

# Pin-side bands: one soft placement blockage along the pin edge of each SRAM column
blockages = [tuple(um(v) for v in (b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax()))
             for b in block.getBlockages() if b.isSoft()]


def band_at(x, low, high):
    return any((near(b[0], x) or near(b[2], x)) and b[1] <= low + 1 and b[3] >= high - 1 for b in blockages)


if len(alpha) == 2:
    check(band_at(box(alpha[0])[2], box(alpha[0])[1], box(alpha[0])[3]), "no pin band beside alpha RAM 0")
    check(band_at(box(alpha[1])[0], box(alpha[1])[1], box(alpha[1])[3]), "no pin band beside alpha RAM 1")
if len(window) == 4:
    check(band_at(box(window[0])[2], box(window[3])[1], box(window[0])[3]), "no pin band beside the window RAMs")
if len(predictor) == 1:
    check(band_at(box(predictor[0])[0], box(predictor[0])[1], box(predictor[0])[3]), "no pin band beside the predictor RAM")

# Rows cut around every SRAM
rows = list(block.getRows())
for inst in macros:
    left, bottom, right, top = box(inst)
    for row in rows:
        rbox = row.getBBox()
        overlap = (min(right, um(rbox.xMax())) - max(left, um(rbox.xMin())) > 0
                   and min(top, um(rbox.yMax())) - max(bottom, um(rbox.yMin())) > 0)
        if not check(not overlap, f"row {row.getName()} runs under {clean(inst.getName())}"):
            break

# Pins: edges, order and the east-west pairs
pins = {}
pin_boxes = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    placed_pins = bterm.getBPins()
    if not check(len(placed_pins) == 1, f"port {bterm.getName()} has {len(placed_pins)} pins"):
        continue
    shape = placed_pins[0].getBoxes()[0]
    layer = shape.getTechLayer().getName()
    x = um((shape.xMin() + shape.xMax()) / 2)
    y = um((shape.yMin() + shape.yMax()) / 2)
    if um(shape.xMin()) <= 0:
        edge = "west"
    elif um(shape.xMax()) >= die_width:
        edge = "east"
    elif um(shape.yMin()) <= 0:
        edge = "south"
    elif um(shape.yMax()) >= die_height:
        edge = "north"
    else:
        edge = "inside"
    pins[bterm.getName()] = (edge, layer, x, y)
    pin_boxes[bterm.getName()] = (edge, layer, um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax()))

order = read_pin_order(environment("MOORHEN_PIN_ORDER"))
listed = set()
for edge, layer, start, end, names in order:
    if start == "mirror":
        source, target = end, names
        for name, (pin_edge, pin_layer, x, y) in pins.items():
            if not name.startswith(target):
                continue
            listed.add(name)
            partner_name = source + name[len(target):]
            partner = pins.get(partner_name)
            check(pin_edge == edge, f"{name} is on the {pin_edge} edge, planned {edge}")
            check(partner is not None and math.isclose(partner[3], y, abs_tol=1e-6),
                  f"{name} at y {y:.3f} is not level with {partner_name}"
                  f" at {partner[3] if partner else 'none'}")
        continue
    along = []
    for name in names:
        listed.add(name)
        if not check(name in pins, f"{name} in the pin order is not a port"):
            continue
        pin_edge, pin_layer, x, y = pins[name]
        check(pin_edge == edge, f"{name} is on the {pin_edge} edge, planned {edge}")
        check(pin_layer == layer, f"{name} is on {pin_layer}, planned {layer}")
        offset = y if edge in ("west", "east") else x
        check(start - 0.05 <= offset <= end + 0.05, f"{name} at {offset:.3f} is outside {start}..{end}")
        along.append(offset)
    check(along == sorted(along), f"pins from {names[0]} are out of order on the {edge} edge")
for name in pins:
    check(name in listed, f"port {name} is not in the pin order")
for name in ("clk", "aclk"):
    if name in pins:
        check(pins[name][0] == "south" and abs(pins[name][2] - die_width / 2) <= MID_TOLERANCE,
              f"{name} is not at the middle of the south edge")
lane_offsets = [pins[n][3] for n in pins if n.startswith("lane_i_")]
if lane_offsets and window and predictor:
    check(max(lane_offsets) < box(window[3])[1], "input lanes reach up beside the window RAMs")
    check(min(lane_offsets) > box(predictor[0])[3], "output lanes reach down beside the predictor RAM")

# Pin order description: each port as in the database, and as in the
# hand-off LEF when MOORHEN_HANDOFF_LEF names one
def edge_row(edge, layer, left, bottom, right, top):
    if edge in ("west", "east"):
        along, across = (bottom, top), (left, right)
    else:
        along, across = (left, right), (bottom, top)
    return (edge, layer, f"{(along[0] + along[1]) / 2:.3f}", f"{along[1] - along[0]:.3f}",
            f"{across[1] - across[0]:.3f}")


def numbered(rows):
    result = {}
    for edge in ("west", "east", "north", "south"):
        along_edge = sorted((float(row[2]), name) for name, row in rows.items() if row[0] == edge)
        for order, (_, name) in enumerate(along_edge, 1):
            result[name] = (edge, str(order)) + rows[name][1:]
    return result


def read_lef_pins(path):
    words = re.sub(r"#[^\n]*", " ", open(path).read()).replace(";", " ; ").split()
    width = height = None
    rows = {}
    index = 0
    while index < len(words):
        if words[index] == "SIZE":
            width, height = float(words[index + 1]), float(words[index + 3])
        elif words[index] == "PIN":
            name = words[index + 1]
            end = index + 2
            while not (words[end] == "END" and words[end + 1] == name):
                end += 1
            body = words[index + 2:end]
            use = body[body.index("USE") + 1] if "USE" in body else "SIGNAL"
            if use not in ("POWER", "GROUND"):
                rects = [i for i, w in enumerate(body) if w == "RECT"]
                layers = [body[i + 1] for i, w in enumerate(body) if w == "LAYER"]
                if not check(len(rects) == 1 and len(layers) == 1, f"LEF pin {name} has {len(rects)} shapes"):
                    index = end
                    continue
                left, bottom, right, top = (float(v) for v in body[rects[0] + 1:rects[0] + 5])
                edge = ("west" if left <= 0 else "east" if right >= width else
                        "south" if bottom <= 0 else "north" if top >= height else "inside")
                rows[name] = edge_row(edge, layers[0], left, bottom, right, top)
            index = end
        index += 1
    return rows


description_path = os.environ.get("MOORHEN_PIN_DESCRIPTION") or \
    os.path.join(environment("MOORHEN_ROOT"), "doc", "pin_order.txt")
description = {}
for line in open(description_path):
    if line.strip() and not line.startswith("#"):
        edge, order, name, layer, offset, width, depth = line.split()
        description[name] = (edge, order, layer, offset, width, depth)
check(description, f"no ports in {description_path}")
sources = [("the database", numbered({name: edge_row(*shape) for name, shape in pin_boxes.items()}))]
handoff_lef = os.environ.get("MOORHEN_HANDOFF_LEF")
if handoff_lef:
    sources.append((os.path.basename(handoff_lef), numbered(read_lef_pins(handoff_lef))))
for source, rows in sources:
    differences = [name for name in sorted(set(rows) | set(description)) if rows.get(name) != description.get(name)]
    for name in differences[:10]:
        check(False, f"pin order description has {name} as {description.get(name)}, {source} as {rows.get(name)}")
    check(len(differences) <= 10, f"{len(differences) - 10} more differences between the pin order description and {source}")
for name, row in description.items():
    if name.startswith("lane_o_"):
        partner = description.get("lane_i_" + name[len("lane_o_"):])
        check(row[0] == "east" and partner is not None and partner[0] == "west"
              and partner[2:] == row[2:], f"pin order description has {name} away from its lane_i_ partner")

# Routing layers: signals on M2 to M7, supplies alone above
tech_db = block.getDb().getTech()
check(environment("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {os.environ.get('MAX_ROUTING_LAYER')}")
top_signal = tech_db.findLayer("M7").getRoutingLevel()
if block.getMaxRoutingLayer() > 0:
    check(block.getMaxRoutingLayer() <= top_signal, f"the database routes signals up to level {block.getMaxRoutingLayer()}")
for name, (edge, layer, x, y) in pins.items():
    check(tech_db.findLayer(layer).getRoutingLevel() <= top_signal, f"port {name} is on {layer}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.getTechLayer().getRoutingLevel() > top_signal:
                check(False, f"signal net {net.getName()} has a special wire on {shape.getTechLayer().getName()}")
                break

# Scan: every flop a scan flop, every scan and gate test enable on scan_en,
# through the buffers and inverter pairs that repair adds
def driving_port(net):
    inverted = False
    for _ in range(64):
        if net is None:
            return None, inverted
        if net.getBTerms():
            return net.getBTerms()[0].getName(), inverted
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, inverted
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith(("BUF", "HB")):
            net = inst.findITerm("A").getNet()
        elif master.startswith("INV"):
            inverted = not inverted
            net = inst.findITerm("A").getNet()
        else:
            return None, inverted
    return None, inverted


enable_port = environment("SCAN_ENABLE_PORT")
plain = []
scan_flops = 0
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith("DFF"):
        plain.append(f"{clean(inst.getName())} ({master})")
        continue
    if not master.startswith(("SDF", "ICG")):
        continue
    scan_flops += master.startswith("SDF")
    port, inverted = driving_port(inst.findITerm("SE").getNet())
    check(port == enable_port and not inverted,
          f"{clean(inst.getName())} has its test enable on {'not ' if inverted else ''}{port}")
check(not plain, f"{len(plain)} flops are not scan flops: {', '.join(plain[:5])}")
check(scan_flops > 0, "no scan flops")

print(f"die {die_width:.3f} x {die_height:.3f} um, core {core_right - core_left:.3f} x {core_top - core_bottom:.3f} um")
print(f"utilization {100 * planned:.1f}% from synthesis, {100 * placed:.1f}% in the database")
print(f"{len(macros)} SRAMs, {len(blockages)} blockages, {len(pins)} pins, {scan_flops} scan flops")
print(f"pin order description {os.path.basename(description_path)}: {len(description)} ports against "
      + " and ".join(source for source, rows in sources))
for failure in failures:
    print(f"FAIL {failure}")
print("check_floorplan: " + ("FAILED" if failures else "passed"))
sys.exit(1 if failures else 0)
