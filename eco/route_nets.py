"""Route the signal nets of a routed database that have no wire, and leave every other wire as it is.

openroad -python -exit route_nets.py IN.odb OUT.odb THREADS

The router takes up and redraws standing wires around the nets it routes, so it works on a scratch copy of the
database in which every other net's wires are routing obstructions and its instance pins are left unconnected, so
that the router has nothing of it to route. Making those nets special instead crashed the router at its end, once
in two runs. The new wires are then copied into a second, untouched copy of the database, which is written.
"""
import sys

import odb
from openroad import Design, Tech

source, target, threads = sys.argv[1], sys.argv[2], int(sys.argv[3])

tech = Tech()
scratch = Design(tech)
scratch.readDb(source)
block = scratch.getBlock()

kept = odb.dbDatabase.create()
odb.read_db(kept, source)
kept_block = kept.getChip().getBlock()

def unrouted(block):
    return [net for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
            and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]


changed = unrouted(block)
names = sorted(net.getName() for net in changed)
print(f"route_nets: {len(names)} nets without a wire: {' '.join(names)}")
if not names:
    raise SystemExit("route_nets: no net to route")


# routed wires as the database writes them in DEF, one list of statements a net
def routed_statements(block, path):
    odb.write_def(block, path)
    text = open(path).read()
    text = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = {}
    for entry in text.split(";")[1:]:
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or "ROUTED" not in words:
            continue
        wiring = words[words.index("ROUTED") + 1:]
        statements = []
        current = []
        for word in wiring:
            if word == "NEW":
                statements.append(current)
                current = []
            elif word == "+":
                break
            else:
                current.append(word)
        statements.append(current)
        found[words[1]] = statements
    return found


def parse_statement(words):
    """A DEF routing statement as its layer and a list of points, vias and patches."""
    layer = words[0]
    items = []
    position = 1
    x = y = None
    while position < len(words):
        word = words[position]
        if word == "(":
            closing = words.index(")", position)
            values = words[position + 1:closing]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            items.append(("point", x, y, int(values[2]) if len(values) > 2 else None))
            position = closing + 1
        elif word == "RECT":
            values = [int(value) for value in words[position + 2:position + 6]]
            items.append(("rect", *values))
            position += 7
        else:
            items.append(("via", word))
            position += 1
    return layer, items


def statement_shapes(tech, statement):
    name, items = parse_statement(statement)
    layer = tech.findLayer(name)
    shapes = []
    last = None
    for item in items:
        if item[0] == "point":
            _, x, y, extension = item
            width = layer.getWidth()
            extension = width // 2 if extension is None else extension
            if last is not None and (x, y) != last[0]:
                shapes.append(segment_box(layer, width, last[0], (x, y), last[1], extension))
            last = ((x, y), extension)
        elif item[0] == "via":
            via = tech.findVia(item[1])
            if via is None:
                raise SystemExit(f"route_nets: {item[1]} is not a via of the technology")
            x, y = last[0]
            for box in via.getBoxes():
                shapes.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
            last = ((x, y), layer.getWidth() // 2)
        else:
            x, y = last[0]
            shapes.append((layer, x + item[1], y + item[2], x + item[3], y + item[4]))
    return shapes


def segment_box(layer, width, start, end, start_ext, end_ext):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2:
        low, high = sorted([(x1, start_ext), (x2, end_ext)])
        return layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half
    low, high = sorted([(y1, start_ext), (y2, end_ext)])
    return layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]


# every other wire held as obstructions
work = target + ".def"
held = 0
obstructions = 0
tech_db = block.getDb().getTech()
for name, statements in routed_statements(block, work).items():
    net = block.findNet(name)
    if net is None or net.isSpecial() or name in names:
        continue
    for statement in statements:
        for layer, x1, y1, x2, y2 in statement_shapes(tech_db, statement):
            odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
            obstructions += 1
    odb.dbWire_destroy(net.getWire())
    net.clearGuides()
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    held += 1
print(f"route_nets: {held} nets held, {obstructions} wire shapes made obstructions")

# routing
scratch.evalTclString(f"set_thread_count {threads}")
for command in sys.argv[4:]:
    scratch.evalTclString(command)

# new wires into the untouched copy, encoded as the DEF reader does
kept_tech = kept.getTech()
for obstruction in list(block.getObstructions()):
    odb.dbObstruction_destroy(obstruction)
routed = routed_statements(block, work)
missing = [name for name in names if name not in routed]
if missing:
    raise SystemExit(f"route_nets: {len(missing)} nets were not routed: {' '.join(missing)}")
for name in names:
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(kept_block.findNet(name)))
    for statement in routed[name]:
        layer_name, items = parse_statement(statement)
        encoder.newPath(kept_tech.findLayer(layer_name), "ROUTED")
        for item in items:
            if item[0] == "point":
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "via":
                encoder.addTechVia(kept_tech.findVia(item[1]))
            else:
                encoder.addRect(*item[1:])
    encoder.end()
odb.write_db(kept, target)
print(f"route_nets: {len(names)} nets routed and copied into {target}")
