import argparse
import math

import odb

PITCH_UM = 50.0
LAYER = "M9"


def straps(net, layer):
    return [box for wire in net.getSWires() for box in wire.getWires()
            if not box.isVia() and box.getTechLayer().getName() == layer]


# The bumps form a checkerboard of the two rails centred on the die, so that each rail's bumps stand 50 um apart on
# the diagonal and both rails get about as many.
def bumps(block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    step = PITCH_UM / math.sqrt(2)
    centre_x, centre_y = (die.xMin() + die.xMax()) / 2 / scale, (die.yMin() + die.yMax()) / 2 / scale
    columns = int((die.xMax() / scale - centre_x) // step)
    rows = int((die.yMax() / scale - centre_y) // step)
    return [(centre_x + i * step, centre_y + j * step, "POWER" if (i + j) % 2 == 0 else "GROUND")
            for i in range(-columns, columns + 1) for j in range(-rows, rows + 1)]


# one point a bump, on the centre line of the nearest strap of its rail
def sources(block, net, layer, sites):
    scale = block.getDbUnitsPerMicron()
    found = straps(net, layer)
    if not found:
        raise SystemExit(f"{net.getName()} has no {layer} strap")
    vertical = all(box.yMax() - box.yMin() > box.xMax() - box.xMin() for box in found)
    points = set()
    for x, y, rail in sites:
        if rail != net.getSigType():
            continue
        along, across = (y, x) if vertical else (x, y)

        def distance(box):
            low, high = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
            return abs((low + high) / 2 / scale - across)
        nearest = min(found, key=distance)
        if distance(nearest) > PITCH_UM / 2:
            continue
        low, high = (nearest.yMin(), nearest.yMax()) if vertical else (nearest.xMin(), nearest.xMax())
        centre = ((nearest.xMin() + nearest.xMax()) if vertical else (nearest.yMin() + nearest.yMax())) / 2 / scale
        along = min(max(along, low / scale + 0.5), high / scale - 0.5)
        points.add((round(centre, 3), round(along, 3)) if vertical else (round(along, 3), round(centre, 3)))
    return sorted(points)


def main():
    parser = argparse.ArgumentParser(description="Writes sign-off's IR-drop feed points at assumed bump sites.")
    parser.add_argument("odb")
    parser.add_argument("out")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.isSpecial()]
    if not supplies:
        raise SystemExit(f"{args.odb} has no supply net")
    lines = [f"# written by scripts/bump_sources.py from {args.odb}", "[power]"]
    sites = bumps(block)
    for net in sorted(supplies, key=lambda net: net.getName()):
        points = sources(block, net, LAYER, sites)
        lines.append(f"sources.{net.getName()} = [")
        lines += [f'  ["{LAYER}", {x}, {y}],' for x, y in points]
        lines.append("]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


main()
