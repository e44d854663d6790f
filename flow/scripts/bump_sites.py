# Sign-off configuration with the drop check's bumps at a given offset of the bump grid (openroad -python)
import argparse
import re
import sys

import odb

PITCH = 50.0
PAD = 16.0
POINT_STEP = 6.0

# VSS sits half a pitch from VDD on both axes.
RAIL_SHIFT = {"VDD": 0.0, "VSS": PITCH / 2}


def strap_centres(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"bump_sites: no net {net_name}")
    dbu = block.getDbUnitsPerMicron()
    centres = set()
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != "M9":
                continue
            centres.add((shape.xMin() + shape.xMax()) / 2 / dbu)
    if not centres:
        sys.exit(f"bump_sites: net {net_name} has no M9 strap")
    return sorted(centres)


def positions(start, length):
    """Bump centres of one axis strictly inside the die, for a grid through start."""
    first = start % PITCH
    found = []
    while first < length:
        if first > 0:
            found.append(first)
        first += PITCH
    return found


def sites(block, net_name, x_offset, y_offset):
    """Source points of one rail: each bump moves to the nearest strap of its
    net and feeds it at three points across its pad."""
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    width = die.dx() / dbu
    height = die.dy() / dbu
    straps = strap_centres(block, net_name)
    shift = RAIL_SHIFT[net_name]
    points = set()
    for x in positions(x_offset + shift, width):
        strap = min(straps, key=lambda centre: (abs(centre - x), centre))
        for y in positions(y_offset + shift, height):
            for step in (-1, 0, 1):
                point_y = y + step * POINT_STEP
                if 0 <= point_y <= height:
                    points.add((round(strap, 3), round(point_y, 3)))
    return sorted(points)


def toml_list(points):
    rows = []
    for start in range(0, len(points), 4):
        rows.append("  " + " ".join(f'["M9", {x:.3f}, {y:.3f}],' for x, y in points[start:start + 4]))
    return "[\n" + "\n".join(rows) + "\n]"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a sign-off configuration whose drop check "
                                     "feeds each rail from a 50 um bump grid at the given offset.")
    parser.add_argument("odb", help="routed database, for the M9 straps")
    parser.add_argument("config", help="sign-off configuration to copy")
    parser.add_argument("out", help="configuration to write")
    parser.add_argument("--x", type=float, required=True, help="x of a VDD bump in the die's coordinates (um)")
    parser.add_argument("--y", type=float, default=25.0, help="y of a VDD bump (um)")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"bump_sites: {args.odb} holds no block")

    text = open(args.config).read()
    for net_name in ("VDD", "VSS"):
        pattern = re.compile(rf"^sources\.{net_name} = \[.*?^\]", re.M | re.S)
        if len(pattern.findall(text)) != 1:
            sys.exit(f"bump_sites: {args.config} has no single sources.{net_name} list")
        points = sites(block, net_name, args.x, args.y)
        text = pattern.sub(lambda match: f"sources.{net_name} = " + toml_list(points), text)
        print(f"{net_name}: straps at x = {', '.join(sorted({f'{x:.2f}' for x, _ in points}, key=float))}, "
              f"{len(points)} points")
    with open(args.out, "w") as out:
        out.write(text)


main()
