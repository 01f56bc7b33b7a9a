import os
import re
import sys

import pya

design = os.environ["DESIGN"]
failures = 0


def fail(message):
    global failures
    print(f"check views: FAIL, {message}")
    failures += 1


def netlist_ports(path):
    with open(path) as stream:
        text = stream.read()
    start = re.search(rf"\bmodule\s+{design}\s*\(", text)
    if start is None:
        fail(f"{path} has no module {design}")
        return {}
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# the abstract as KLayout reads it, with the kit's layer map
technology = pya.Technology()
technology.load(os.environ["LAYER_MAP_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]]
options.lefdef_config.pin_property_name = "pin"
abstract = pya.Layout()
try:
    abstract.read(lef, options)
except RuntimeError as error:
    print(f"check views: FAIL, KLayout does not read {lef}: {error}")
    sys.exit(1)
macro = abstract.cell(design)
if macro is None:
    print(f"check views: FAIL, {lef} has no macro {design}")
    sys.exit(1)

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"check views: FAIL, KLayout does not read {gds}: {error}")
    sys.exit(1)

# top cell and outline
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != design:
    fail(f"{gds} has top cells {' '.join(cell.name for cell in tops)}, the LEF names {design}")
top = layout.cell(design)
if top is None:
    sys.exit(1)
outline = None
for index in abstract.layer_indexes():
    info = abstract.get_info(index)
    if info.name == "DIEAREA":
        outline = macro.dbbox_per_layer(index)
        gds_layer = layout.find_layer(info.layer, info.datatype)
        die = top.dbbox_per_layer(gds_layer) if gds_layer is not None else pya.DBox()
        if die != outline:
            fail(f"the GDS outline is {die}, the LEF's {outline}")
if outline is None or outline.empty():
    fail("the LEF has no outline")
elif not outline.contains(top.dbbox().p1) or not outline.contains(top.dbbox().p2):
    fail(f"the GDS reaches {top.dbbox()}, outside the outline {outline}")
else:
    print(f"check views: top cell {top.name}, {outline.width():.3f} x {outline.height():.3f} um, as in the LEF")

# pin labels
shapes = {}
labels = {}
for index in abstract.layer_indexes():
    info = abstract.get_info(index)
    if info.name.endswith(".PIN"):
        for shape in macro.shapes(index).each():
            shapes.setdefault((shape.property("pin"), info.name[:-4]), []).append(shape.dbbox())
    if info.name.endswith(".LABEL"):
        for shape in macro.shapes(index).each(pya.Shapes.STexts):
            labels[shape.text_string] = (info.name[:-6], info)
found = {}
seen = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        name = shape.text_string
        if name not in labels:
            continue
        seen.add(name)
        layer, label_info = labels[name]
        point = shape.dtext.position()
        if (info.layer, info.datatype) != (label_info.layer, label_info.datatype):
            fail(f"{name} is labelled on {info.layer}/{info.datatype} in the GDS, the LEF has it on {layer}")
        elif not any(box.contains(point) for box in shapes.get((name, layer), [])):
            fail(f"the GDS label {name} at {point} is outside its LEF pin on {layer}")
        else:
            found[name] = found.get(name, 0) + 1
for name in sorted(set(labels) - seen):
    fail(f"{name} has no label in the GDS")
print(f"check views: {len(found)} of {len(labels)} LEF pins labelled in the GDS on their layer and shape")

# port lists of the netlists
with open(lef) as stream:
    pins = {name: direction.lower() for name, direction, use in
            re.findall(r"^\s*PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;", stream.read(), re.M)
            if use not in ("POWER", "GROUND")}
for path in (synth, netlist):
    ports = netlist_ports(path)
    if ports != pins:
        missing = sorted(set(pins) - set(ports))
        extra = sorted(set(ports) - set(pins))
        turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
        fail(f"{path} ports differ from the LEF: missing {missing[:3]}, extra {extra[:3]}, direction {turned[:3]}")
    else:
        print(f"check views: {os.path.basename(path)} has the LEF's {len(pins)} signal pins")

if failures:
    print(f"check views: gds: {failures} failures")
    sys.exit(1)
print("check views: gds: PASS")
