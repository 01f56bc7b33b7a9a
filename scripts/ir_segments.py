import argparse
import csv
import re


# sheet resistances as the sign-off run set them, from its own script for the net
def sheet_ohms(script):
    text = open(script).read()
    found = re.search(r"set ::so::ohms \[list (.*?)\]", text)
    if not found:
        raise SystemExit(f"{script} sets no layer resistances")
    values = re.findall(r'"([^"]*)"', found.group(1))
    return {layer: float(ohms) for layer, ohms in zip(values[::2], values[1::2])}


def main():
    parser = argparse.ArgumentParser(description="Ranks the supply grid's wire segments by their IR drop.")
    parser.add_argument("current", help="ir/NET.current.csv of a sign-off run")
    parser.add_argument("script", help="ir/NET.tcl of the same run")
    parser.add_argument("--width", action="append", required=True, help="LAYER=UM, the strap width on a layer")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    ohms = sheet_ohms(args.script)
    widths = {}
    for item in args.width:
        layer, width = item.split("=")
        widths[layer] = float(width)
    segments = []
    worst = {}
    with open(args.current) as source:
        rows = csv.reader(source)
        next(rows)
        for layer, x0, y0, other, x1, y1, current in rows:
            if layer != other or layer not in widths:
                continue
            x0, y0, x1, y1, current = map(float, (x0, y0, x1, y1, current))
            length = abs(x1 - x0) + abs(y1 - y0)
            drop = abs(current) * ohms[layer] * length / widths[layer]
            segments.append((drop, layer, x0, y0, x1, y1, abs(current)))
            worst[layer] = max(worst.get(layer, 0.0), drop)
    if not segments:
        raise SystemExit(f"{args.current} has no segment on the layers given")
    for drop, layer, x0, y0, x1, y1, current in sorted(segments, reverse=True)[:args.top]:
        print(f"{drop * 1e3:6.2f} mV  {layer}  ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f})  {current * 1e3:.2f} mA")
    for layer in sorted(worst):
        print(f"worst segment on {layer}: {worst[layer] * 1e3:.2f} mV")


main()
