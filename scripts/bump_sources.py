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


# Each bump is a square pad on its rail's M9 straps. It feeds every strap of its rail under the pad, at points spaced
# one strap width apart along the strap, so that the solver sees the pad's footprint rather than one point.
def sources(block, net, layer, sites, pad):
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
        for box in found:
            low, high = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
            centre = (low + high) / 2 / scale
            width = (high - low) / scale
            if abs(centre - across) > pad / 2:
                continue
            start, end = (box.yMin(), box.yMax()) if vertical else (box.xMin(), box.xMax())
            start = max(start / scale + width / 2, along - pad / 2 + width / 2)
            end = min(end / scale - width / 2, along + pad / 2 - width / 2)
            steps = int(math.floor((end - start) / width + 1e-6))
            for step in range(steps + 1):
                point = start + step * width
                points.add((round(centre, 3), round(point, 3)) if vertical else (round(point, 3), round(centre, 3)))
    if not points:
        raise SystemExit(f"no bump of {net.getName()} lands on a {layer} strap")
    return sorted(points)


def main():
    parser = argparse.ArgumentParser(description="Writes sign-off's IR-drop feed points at assumed bump sites.")
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--pad", type=float, required=True, help="bump pad width in um")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.isSpecial()]
    if not supplies:
        raise SystemExit(f"{args.odb} has no supply net")
    lines = [f"# written by scripts/bump_sources.py from {args.odb}, {args.pad:g} um pads", "[power]"]
    sites = bumps(block)
    for net in sorted(supplies, key=lambda net: net.getName()):
        points = sources(block, net, LAYER, sites, args.pad)
        lines.append(f"sources.{net.getName()} = [")
        lines += [f'  ["{LAYER}", {x}, {y}],' for x, y in points]
        lines.append("]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


main()
