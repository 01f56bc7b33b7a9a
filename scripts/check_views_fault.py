import os
import re

import pya

design = os.environ["DESIGN"]

with open(f"{views}/{design}.pins") as stream:
    rows = [line.split() for line in stream.read().splitlines()[1:]]
moved = next(row[0] for row in rows if row[1] == "west")
dropped = rows[0][0]

# the LEF with its first west pin mirrored onto the east edge
with open(f"{views}/{design}.lef") as stream:
    text = stream.read()
width = float(re.search(r"^\s*SIZE (\S+) BY", text, re.M).group(1))
start = text.index(f"  PIN {moved}\n")
end = text.index(f"  END {moved}\n", start)


def mirror(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT  {width - x1:.3f} {y0:.3f} {width - x0:.3f} {y1:.3f} ;"


with open(f"{out}/{design}.lef", "w") as stream:
    stream.write(text[:start] + re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", mirror, text[start:end]) + text[end:])
print(f"check views fault: moved {moved} to the east edge")

# the GDS without the label of the first pin in the pin order
layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()[0]
count = 0
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    for shape in [shape for shape in shapes.each(pya.Shapes.STexts) if shape.text_string == dropped]:
        shapes.erase(shape)
        count += 1
layout.write(f"{out}/{design}.gds")
print(f"check views fault: dropped {count} labels of {dropped}")
