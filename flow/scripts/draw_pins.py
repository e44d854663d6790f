"""Pin metal in the block's GDS: every pin shape also on its metal's drawing layer.

    draw_pins.py SOURCE TARGET TECH_LEF    writes SOURCE with the pin metal drawn as TARGET
    draw_pins.py --check GDS TECH_LEF      fails unless every pin shape of GDS is drawn

Run with the Python that has the klayout module.
"""

import argparse
import re
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def minimum_spacing(tech_lef):
    text = re.sub(r'"[^"]*"|#[^\n]*', " ", open(tech_lef).read())
    spacing = {}
    for match in re.finditer(r"\bLAYER\s+(\w+)\s+TYPE\s+ROUTING\s*;(.*?)\bEND\s+\1\b", text, re.S):
        body = match.group(2)
        values = [float(v) for v in re.findall(r"\bSPACING\s+([\d.]+)", body)]
        for table in re.findall(r"\bSPACINGTABLE\b(.*?);", body, re.S):
            values += [float(v) for row in re.findall(r"\bWIDTH\s+([\d.\s]+)", table) for v in row.split()[1:]]
        if values:
            spacing[match.group(1)] = min(values)
    return spacing


def pin_name(layout, top, number, shape):
    labels = [text.text_string for text in top.shapes(layout.layer(number, LABEL_DATATYPE)).each_touching(shape.bbox())
              if text.is_text()]
    return ", ".join(labels) or f"pin at {shape.dbbox().center()}"


def pins(layout, top, spacing, draw):
    """Goes over every pin shape of the top cell. Returns the pins found, the
    pins not fully covered by drawn metal (drawn now if draw is set), the pins
    with no wire, and the spacing faults."""
    found = 0
    undrawn = []
    unwired = []
    faults = []
    for name, number in LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing = layout.layer(number, 0)
        rule = round(spacing[name] / layout.dbu)
        for shape in top.shapes(pin_layer).each():
            found += 1
            pin = db.Region(shape.polygon)
            near = db.Region(top.begin_shapes_rec_touching(drawing, shape.bbox().enlarged(2 * rule, 2 * rule))).merged()
            # Ports that the logic leaves unread have no wire.
            if near.interacting(pin).is_empty():
                unwired.append(f"{name} {pin_name(layout, top, number, shape)}")
            others = near.not_interacting(pin)
            if not pin.separation_check(others, rule).is_empty():
                faults.append(f"{name} {pin_name(layout, top, number, shape)} is closer than {spacing[name]} um to another shape")
            if not (pin - near).is_empty():
                undrawn.append(f"{name} {pin_name(layout, top, number, shape)}")
                if draw:
                    top.shapes(drawing).insert(shape.polygon)
    return found, undrawn, unwired, faults


parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true", help="check GDS and write nothing")
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()
if len(arguments.files) != (2 if arguments.check else 3):
    parser.error("expected GDS TECH_LEF with --check, else SOURCE TARGET TECH_LEF")
source = arguments.files[0]
tech_lef = arguments.files[-1]

spacing = minimum_spacing(tech_lef)
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
failures = []

# The flow streams a port's shape onto the pin datatype only (40/251 for M4),
# and the router's wire stops inside it, short of the die edge. The kit's DRC
# and a merge at the top read only the drawing datatype, where an abutted lane
# pin would then not meet its neighbour.
found, undrawn, unwired, faults = pins(layout, top, spacing, draw=not arguments.check)
failures += faults
if not found:
    failures.append(f"no pin shapes on datatype {PIN_DATATYPE} in {top.name}")

if arguments.check:
    failures += [f"{pin} has no drawn metal over all of its shape" for pin in undrawn]
    verdict = f"{found - len(undrawn)} of {found} pin shapes drawn"
elif not failures:
    print(f"draw_pins: {len(undrawn)} of {found} pin shapes drawn onto their metal")
    # The written stream is read back and held to the same check.
    layout.write(arguments.files[1])
    layout = db.Layout()
    layout.read(arguments.files[1])
    found, undrawn, _, _ = pins(layout, layout.top_cell(), spacing, draw=False)
    failures += [f"{pin} is not drawn in the written stream" for pin in undrawn]
    verdict = f"wrote {arguments.files[1]}, every pin shape drawn"

if unwired:
    print(f"draw_pins: no wire at {len(unwired)} pins: {'; '.join(sorted(unwired))}")
for failure in failures[:20]:
    print(f"FAIL {failure}")
if len(failures) > 20:
    print(f"FAIL ... {len(failures) - 20} more")
if failures:
    print(f"draw_pins: FAILED, {len(failures)} faults in {source} ({found - len(undrawn)} of {found} pin shapes drawn)")
    sys.exit(1)
print(f"draw_pins: {verdict}")
