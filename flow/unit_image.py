import argparse
import collections
import os
import struct
import zlib

import klayout.db
import numpy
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

# legend names
LABELS = {
    "u_trklink": "track link",
    "u_lane0": "lane 0",
    "u_lane1": "lane 1",
    "u_store": "track store",
    "u_issue": "issue",
    "u_gather": "gather crossbar",
    "u_jetlist": "jet list",
    "u_reduce": "reduction",
    "u_cut": "cut network",
    "u_tagfifo": "tag FIFO",
    "u_cfg": "configuration",
    "u_passthru": "pass-through",
}

# floorplan overlay
INK = (0, 0, 0)
CORE = (110, 110, 110)
STRAPS = {"M8": (20, 60, 200), "M9": (200, 20, 120)}
BAND_REGIONS = ("pass_west", "pass_east")

# highlighted cells and wires
HIGHLIGHT = (20, 20, 20)
WIRES = {
    "M1": (120, 120, 120),
    "M2": (31, 119, 255),
    "M3": (230, 30, 30),
    "M4": (0, 150, 60),
    "M5": (150, 60, 220),
    "M6": (230, 120, 0),
    "M7": (0, 170, 190),
}
VIA = (0, 0, 0)
FAINT = 0.22

TEXT_HEIGHT = 11
BORDER = 12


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


def write_png(path, pixels, notes=()):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, value in notes:
            out.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


# KLayout's stroke font has capitals only, so labels are drawn in capitals.
def glyphs(text):
    generator = klayout.db.TextGenerator.default_generator()
    shapes = generator.text(text.upper(), 0.001)
    pitch = generator.dheight() * 1000 / TEXT_HEIGHT
    return shapes, pitch


def text_width(text):
    shapes, pitch = glyphs(text)
    return int(shapes.bbox().width() / pitch) + 2


class Canvas:
    def __init__(self, window, micron, scale, border=0, footer=0):
        self.window = window
        self.micron = micron
        self.scale = scale
        self.border = border
        self.width = int(window.dx() / micron * scale) + 1 + 2 * border
        self.height = int(window.dy() / micron * scale) + 1 + 2 * border + footer
        self.picture = (border, border, self.width - border, self.height - border - footer)
        self.pixels = numpy.full((self.height, self.width, 3), 255, dtype=numpy.uint8)

    def place(self, box, grow=0.0):
        window = self.window
        x0 = int((box.xMin() - window.xMin()) / self.micron * self.scale - grow)
        x1 = max(x0 + 1, int((box.xMax() - window.xMin()) / self.micron * self.scale + grow))
        y0 = int((window.yMax() - box.yMax()) / self.micron * self.scale - grow)
        y1 = max(y0 + 1, int((window.yMax() - box.yMin()) / self.micron * self.scale + grow))
        return x0 + self.border, y0 + self.border, x1 + self.border, y1 + self.border

    def paint(self, x0, y0, x1, y1, colour, opacity=1.0, clip=None):
        left, top, right, bottom = clip or (0, 0, self.width, self.height)
        x0, x1 = min(max(x0, left), right), min(max(x1, left), right)
        y0, y1 = min(max(y0, top), bottom), min(max(y1, top), bottom)
        area = self.pixels[y0:y1, x0:x1]
        if opacity >= 1.0:
            area[:] = colour
        else:
            area[:] = numpy.rint(area * (1.0 - opacity) + numpy.array(colour) * opacity)

    def fill(self, box, colour, opacity=1.0, grow=0.0):
        self.paint(*self.place(box, grow), colour, opacity, self.picture)

    def fade(self, opacity):
        left, top, right, bottom = self.picture
        area = self.pixels[top:bottom, left:right]
        area[:] = numpy.rint(255 - (255 - area.astype(float)) * opacity)

    def frame(self, box, colour, thickness=1, opacity=1.0):
        x0, y0, x1, y1 = self.place(box)
        self.frame_pixels(x0, y0, x1, y1, colour, thickness, opacity, self.picture)

    def frame_pixels(self, x0, y0, x1, y1, colour, thickness=1, opacity=1.0, clip=None):
        self.paint(x0, y0, x1, y0 + thickness, colour, opacity, clip)
        self.paint(x0, y1 - thickness, x1, y1, colour, opacity, clip)
        self.paint(x0, y0 + thickness, x0 + thickness, y1 - thickness, colour, opacity, clip)
        self.paint(x1 - thickness, y0 + thickness, x1, y1 - thickness, colour, opacity, clip)

    def text(self, x, y, text, colour=INK):
        shapes, pitch = glyphs(text)
        columns = text_width(text)
        cover = numpy.array(shapes.rasterize(klayout.db.Point(0, 0), klayout.db.Vector(pitch, pitch),
                                             columns, TEXT_HEIGHT))
        cover = numpy.clip(cover[::-1] / (pitch * pitch), 0.0, 1.0)[:, :, None]
        area = self.pixels[y:y + TEXT_HEIGHT, x:x + columns]
        cover = cover[:area.shape[0], :area.shape[1]]
        area[:] = numpy.rint(area * (1.0 - cover) + numpy.array(colour) * cover)


# legend entries are (swatch, colour, label), the swatch a fill, a line or a frame of that many pixels
def legend_rows(entries, width):
    rows = [[]]
    x = BORDER
    for entry in entries:
        step = 14 + 5 + text_width(entry[2]) + 16
        if x + step > width - BORDER and rows[-1]:
            rows.append([])
            x = BORDER
        rows[-1].append((x, entry))
        x += step
    return rows


def draw_legend(canvas, rows, top):
    for number, row in enumerate(rows):
        y = top + number * (TEXT_HEIGHT + 9)
        for x, (kind, colour, label) in row:
            if kind == "fill":
                canvas.paint(x, y, x + 14, y + TEXT_HEIGHT, colour)
                canvas.frame_pixels(x, y, x + 14, y + TEXT_HEIGHT, INK, 1, 0.5)
            elif kind == "line":
                canvas.paint(x, y + TEXT_HEIGHT // 2 - 1, x + 14, y + TEXT_HEIGHT // 2 + 2, colour)
            else:
                canvas.frame_pixels(x, y, x + 14, y + TEXT_HEIGHT, colour, kind)
            canvas.text(x + 19, y, label)


def legend_height(rows):
    return len(rows) * (TEXT_HEIGHT + 9) + BORDER


def draw_cells(canvas, block, units):
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        colour = MACRO if master.isBlock() else COLOURS.get(units.get(inst.getName()), OTHER)
        counts[units.get(inst.getName(), "other")] += 1
        canvas.fill(inst.getBBox(), colour)
    return counts


def unit_entries(units_shown):
    entries = [("fill", COLOURS[unit], LABELS[unit]) for unit in COLOURS if unit in units_shown]
    return entries + [("fill", OTHER, "other")]


def bounds(boxes, margin=0):
    return odb.Rect(min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                    max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)


def band_boxes(block):
    columns = []
    for name in BAND_REGIONS:
        region = block.findRegion(name)
        if region is None:
            raise SystemExit(f"unit image: no region {name}")
        columns.append(region.getBoundaries()[0])
    corridors = [blockage.getBBox() for blockage in block.getBlockages()]
    return bounds(columns + corridors), columns


def strap_boxes(block, layer):
    boxes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == layer:
                    boxes.append(wire)
    return boxes


def draw_floorplan(block, units, scale, path, notes):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    band, columns = band_boxes(block)
    straps = {layer: strap_boxes(block, layer) for layer in STRAPS}

    entries = unit_entries(set(units.values()))
    entries.append(("fill", MACRO, f"{len(macros)} SRAM and regfile macros"))
    entries.append((3, INK, "pass-through band"))
    entries.append((1, INK, "stage columns"))
    entries += [(1, colour, f"{layer} straps ({len(straps[layer])})") for layer, colour in STRAPS.items()]
    entries.append((1, CORE, "core"))
    width = int(die.dx() / micron * scale) + 1 + 2 * BORDER
    rows = legend_rows(entries, width)
    canvas = Canvas(die, micron, scale, BORDER, legend_height(rows))

    counts = draw_cells(canvas, block, units)
    for inst in macros:
        canvas.frame(inst.getBBox(), INK, 2)
    for layer, colour in STRAPS.items():
        for box in straps[layer]:
            canvas.frame(box, colour, 1, 0.35)
    for box in columns:
        canvas.frame(box, INK, 1)
    canvas.frame(band, INK, 3)
    canvas.frame(block.getCoreArea(), CORE, 1)
    canvas.frame(die, INK, 1)

    draw_legend(canvas, rows, canvas.height - legend_height(rows))
    write_png(path, canvas.pixels, notes)
    return counts


def wire_shapes(net):
    shapes = []
    if net.getWire() is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            layer = "via" if shape.isVia() else shape.getTechLayer().getName()
            shapes.append((layer, odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def draw_highlight(block, units, instance_names, net_names, margin, width, scale, path, notes):
    micron = block.getDbUnitsPerMicron()
    instances = []
    for name in instance_names:
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"unit image: no instance {name}")
        instances.append(inst)
    shapes = []
    for name in net_names:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"unit image: no net {name}")
        net_shapes = wire_shapes(net)
        if not net_shapes:
            raise SystemExit(f"unit image: net {name} has no routed wire")
        shapes += net_shapes
    if not instances and not shapes:
        raise SystemExit("unit image: nothing to highlight")

    boxes = [inst.getBBox() for inst in instances] + [box for _, box in shapes]
    window = bounds(boxes, int(margin * micron))
    if width:
        scale = (width - 1 - 2 * BORDER) / (window.dx() / micron)

    shown = set()
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMax() > window.xMin() and box.xMin() < window.xMax() and box.yMax() > window.yMin() \
                and box.yMin() < window.yMax() and inst.getName() in units:
            shown.add(units[inst.getName()])
    layers = [layer for layer in WIRES if any(shape[0] == layer for shape in shapes)]
    entries = []
    if instances:
        entries.append(("fill", HIGHLIGHT, f"{len(instances)} highlighted cells"))
    entries += [("line", WIRES[layer], layer) for layer in layers]
    if shapes:
        entries.append((2, VIA, "vias"))
    entries += [(kind, tuple(int(255 - (255 - c) * FAINT) for c in colour), label)
                for kind, colour, label in unit_entries(shown)]
    rows = legend_rows(entries, int(window.dx() / micron * scale) + 1 + 2 * BORDER)
    canvas = Canvas(window, micron, scale, BORDER, legend_height(rows))

    draw_cells(canvas, block, units)
    canvas.fade(FAINT)
    for inst in instances:
        canvas.fill(inst.getBBox(), HIGHLIGHT, 0.8)
    for layer in WIRES:
        for shape_layer, box in shapes:
            if shape_layer == layer:
                canvas.fill(box, WIRES[layer], grow=1.0)
    for shape_layer, box in shapes:
        if shape_layer == "via":
            canvas.frame(box, VIA, 2)
    left, top, right, bottom = canvas.picture
    canvas.frame_pixels(left - 1, top - 1, right + 1, bottom + 1, INK)

    draw_legend(canvas, rows, canvas.height - legend_height(rows))
    write_png(path, canvas.pixels, notes)
    return len(instances), len(net_names), len(shapes)


def main():
    parser = argparse.ArgumentParser(description="Draws the placed cells coloured by unit.")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    parser.add_argument("--width", type=int, help="picture width in pixels, instead of --scale")
    parser.add_argument("--floorplan", action="store_true",
                        help="outline the die, core, macros, pass-through band and M8 and M9 straps, with a legend")
    parser.add_argument("--instances", nargs="*", default=[], help="instances to highlight, as odb names them")
    parser.add_argument("--nets", nargs="*", default=[], help="nets whose routed wires are drawn")
    parser.add_argument("--margin", type=float, default=5.0, help="um around the highlighted objects")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    units = assign(block)
    scale = args.scale
    if args.width and not (args.instances or args.nets):
        scale = (args.width - 1 - (2 * BORDER if args.floorplan else 0)) / (die.dx() / micron)

    notes = [("Software", "flow/unit_image.py"), ("Source", os.path.basename(args.odb))]
    if args.instances or args.nets:
        instances, nets, shapes = draw_highlight(block, units, args.instances, args.nets, args.margin, args.width,
                                                 scale, args.png, notes)
        print(f"unit image: {instances} cells and {nets} nets ({shapes} wire shapes) highlighted")
        return

    if args.floorplan:
        counts = draw_floorplan(block, units, scale, args.png, notes)
    else:
        canvas = Canvas(die, micron, scale)
        counts = draw_cells(canvas, block, units)
        write_png(args.png, canvas.pixels)
    print("unit image: " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))


main()
