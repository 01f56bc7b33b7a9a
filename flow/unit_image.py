import argparse
import collections
import struct
import zlib

import odb

# unit colours, as given in the placement record
COLOURS = {
    "u_trklink": (31, 119, 180),
    "u_lane0": (44, 160, 44),
    "u_lane1": (152, 223, 138),
    "u_store": (214, 39, 40),
    "u_issue": (255, 127, 14),
    "u_gather": (148, 103, 189),
    "u_jetlist": (140, 86, 75),
    "u_reduce": (227, 119, 194),
    "u_cut": (188, 189, 34),
    "u_tagfifo": (23, 190, 207),
    "u_cfg": (127, 127, 127),
    "u_passthru": (255, 187, 120),
}
OTHER = (200, 200, 200)
MACRO = (60, 60, 60)
FANOUT_LIMIT = 16


def unit_of(name):
    head = name.split(".")[0]
    return head if head in COLOURS else None


# Flip-flops and macros keep their unit's name. Every other cell takes the unit of the nearest named cell that it
# reaches over nets of small fanout, so that clocks, resets and scan enables do not smear the picture.
def assign(block):
    units = {}
    queue = collections.deque()
    for inst in block.getInsts():
        unit = unit_of(inst.getName())
        if unit:
            units[inst.getName()] = unit
            queue.append(inst)
    while queue:
        inst = queue.popleft()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net.getITermCount() > FANOUT_LIMIT:
                continue
            for other in net.getITerms():
                name = other.getInst().getName()
                if name not in units:
                    units[name] = units[inst.getName()]
                    queue.append(other.getInst())
    return units


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the placed cells coloured by unit.")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / micron * args.scale) + 1
    height = int(die.dy() / micron * args.scale) + 1
    pixels = bytearray([255]) * (width * height * 3)
    units = assign(block)
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        colour = MACRO if master.isBlock() else COLOURS.get(units.get(inst.getName()), OTHER)
        counts[units.get(inst.getName(), "other")] += 1
        box = inst.getBBox()
        x0 = int((box.xMin() - die.xMin()) / micron * args.scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / micron * args.scale))
        y0 = int((die.yMax() - box.yMax()) / micron * args.scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) / micron * args.scale))
        for y in range(max(y0, 0), min(y1, height)):
            start = (y * width + max(x0, 0)) * 3
            span = min(x1, width) - max(x0, 0)
            pixels[start:start + span * 3] = bytes(colour) * span
    write_png(args.png, width, height, pixels)
    print("unit image: " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))


main()
