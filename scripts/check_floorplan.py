import argparse
import collections
import fnmatch
import os
import re
import sys

import odb

# release 1.1's plan targets, which a level may replace by argument, and the tolerances allowed on them
UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
NORTH_GAP_UM = 0.27
PAIR_GAP_UM = 14.0
PIN_EDGE_CLEARANCE_UM = 14.0
CORRIDOR_UM = (45.0, 50.0)
SIGNAL_TOP = "M7"
SUPPLY_TOP = "M9"
CHAINS = 16
CHAIN_CLOCKS = {chain: "clk" for chain in range(CHAINS - 1)} | {CHAINS - 1: "cfg_clk"}
MACRO_ORDER = ["fakeram7_256x32"] * 2 + ["fakeregfile_64x64"] * 2 + ["fakeram7_256x32"] * 2
UPRIGHT = {"R0", "MY"}

# first match wins
PIN_SIDES = [
    ("pf_in_*", "west"),
    ("pf_out_*", "east"),
    ("trk_*", "north"),
    ("jet_*", "north"),
    ("tag_*", "south"),
    ("cfg_*", "south"),
    ("scan_*", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
]

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} found")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def clean(name):
    return name.replace("\\", "")


def is_macro(inst):
    return inst.getMaster().isBlock()


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def bterm_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


def side_of(box, die):
    sides = []
    if box[0] <= die.xMin():
        sides.append("west")
    if box[2] >= die.xMax():
        sides.append("east")
    if box[3] >= die.yMax():
        sides.append("north")
    if box[1] <= die.yMin():
        sides.append("south")
    return sides


def expected_side(name):
    for pattern, side in PIN_SIDES:
        if fnmatch.fnmatchcase(name, pattern):
            return side
    return None


# netlist tracing

def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def pin_net(inst, name):
    iterm = inst.findITerm(name)
    return iterm.getNet() if iterm else None


def trace_back(net, through_gates=False):
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        inst = source.getInst()
        master = inst.getMaster().getName()
        if BUFFER.match(master):
            net = pin_net(inst, "A")
        elif through_gates and CLOCK_GATE.match(master):
            net = pin_net(inst, "CLK")
        else:
            return source
    return None


def clock_root(inst):
    source = trace_back(pin_net(inst, "CLK"), through_gates=True)
    return source.getName() if isinstance(source, odb.dbBTerm) else None


def traces_to_port(inst, port):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            source = trace_back(iterm.getNet())
            if isinstance(source, odb.dbBTerm) and source.getName() == port:
                return True
    return False


def traces_to_pin(inst, target):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            source = trace_back(iterm.getNet())
            if isinstance(source, odb.dbITerm) and source.getInst().getId() == target.getId() \
                    and source.getMTerm().getName() == "QN":
                return True
    return False


# outline and utilization

def check_outline(block, planned, result):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    aspect = width / height
    problems = []
    if abs(aspect / planned - 1) > ASPECT_TOLERANCE:
        problems.append(f"die {width:.2f} x {height:.2f} um has aspect {aspect:.3f}, not {planned:g} within {ASPECT_TOLERANCE:.0%}")
    result.report("outline", problems, f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, long side east-west")


def cell_area(block):
    # cells and macros, without taps, endcaps and fill
    physical = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
    return sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
               for inst in block.getInsts() if not inst.getMaster().getType().startswith(physical))


def check_utilization(floorplan, block, planned, result):
    core = floorplan.getCoreArea()
    start = 100 * cell_area(floorplan) / (um(floorplan, core.dx()) * um(floorplan, core.dy()))
    core = block.getCoreArea()
    placed = 100 * cell_area(block) / (um(block, core.dx()) * um(block, core.dy()))
    problems = []
    if abs(start - planned) > UTILIZATION_TOLERANCE_PCT:
        problems.append(f"cells and macros fill {start:.1f}% of the core at floorplan, not {planned:g} +- {UTILIZATION_TOLERANCE_PCT:g}%")
    result.report("utilization", problems, f"{start:.1f}% at floorplan with scan flops, {placed:.1f}% as placed")


# macros

def macros_west_to_east(block):
    return sorted((inst for inst in block.getInsts() if is_macro(inst)), key=lambda inst: inst.getBBox().xMin())


def pin_sides(inst):
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        pin = iterm.getBBox()
        if pin.xMin() <= box.xMin():
            sides.add("west")
        if pin.xMax() >= box.xMax():
            sides.add("east")
        if pin.yMax() >= box.yMax():
            sides.add("north")
        if pin.yMin() <= box.yMin():
            sides.add("south")
    return sides


def clearance(block, inst, side, macros):
    core, box = block.getCoreArea(), inst.getBBox()
    if side == "west":
        limits = [core.xMin()] + [other.getBBox().xMax() for other in macros
                                  if other.getBBox().xMax() <= box.xMin() and overlaps_y(other.getBBox(), box)]
        return um(block, box.xMin() - max(limits))
    if side == "east":
        limits = [core.xMax()] + [other.getBBox().xMin() for other in macros
                                  if other.getBBox().xMin() >= box.xMax() and overlaps_y(other.getBBox(), box)]
        return um(block, min(limits) - box.xMax())
    if side == "south":
        return um(block, box.yMin() - core.yMin())
    return um(block, core.yMax() - box.yMax())


def overlaps_y(one, other):
    return one.yMin() < other.yMax() and other.yMin() < one.yMax()


def check_macros(block, halo, result):
    macros = macros_west_to_east(block)
    core = block.getCoreArea()
    names = [inst.getMaster().getName() for inst in macros]
    result.report("macro_order", [] if names == MACRO_ORDER else [f"west to east: {', '.join(names) or 'none'}; planned {', '.join(MACRO_ORDER)}"],
                  "lane 0 pair, jet-list pair, lane 1 pair")

    turned = [f"{inst.getName()} is {inst.getOrient()}" for inst in macros if inst.getOrient() not in UPRIGHT]
    result.report("macro_orientation", turned, "every macro upright (R0 or MY)")

    north = [f"{inst.getName()} top is {um(block, core.yMax() - inst.getBBox().yMax()):.3f} um below the core's north edge"
             for inst in macros if abs(core.yMax() - inst.getBBox().yMax()) > NORTH_GAP_UM * block.getDbUnitsPerMicron()]
    result.report("macro_north_edge", north, "every macro flush with the core's north edge")

    pairs = []
    for west, east in zip(macros[0::2], macros[1::2]):
        gap = um(block, east.getBBox().xMin() - west.getBBox().xMax())
        if not (abs(gap) < 0.01 or gap >= PAIR_GAP_UM):
            pairs.append(f"{west.getName()} and {east.getName()} stand {gap:.2f} um apart (abut or at least {PAIR_GAP_UM:g} um)")
    result.report("macro_pairs", pairs, f"each pair abuts or stands at least {PAIR_GAP_UM:g} um apart")

    facing = []
    for inst in macros:
        sides = pin_sides(inst)
        if len(sides) != 1:
            facing.append(f"{inst.getName()} has pins on {sorted(sides) or 'no'} edges")
            continue
        side = sides.pop()
        room = clearance(block, inst, side, macros)
        if room < PIN_EDGE_CLEARANCE_UM:
            facing.append(f"{inst.getName()} pin edge ({side}) faces {room:.2f} um of rows (at least {PIN_EDGE_CLEARANCE_UM:g})")
    result.report("macro_pin_edges", facing, f"every pin edge faces at least {PIN_EDGE_CLEARANCE_UM:g} um of rows")

    result.report("macro_keepouts", keepout_problems(block, macros, halo), f"{halo[0]:g} um east-west and {halo[1]:g} um north-south "
                  "around every macro, with no row or cell inside")


def keepout_problems(block, macros, halo):
    if halo[0] <= 0 or halo[1] <= 0:
        return [f"the flow sets no macro keep-out ({halo[0]:g} by {halo[1]:g} um)"]
    scale = block.getDbUnitsPerMicron()
    problems = []
    for inst in macros:
        box, own = inst.getBBox(), inst.getHalo()
        sides = [round(halo[0] * scale), round(halo[1] * scale), round(halo[0] * scale), round(halo[1] * scale)]
        if own is not None:
            sides = [max(side, value) for side, value in zip(sides, (own.xMin(), own.yMin(), own.xMax(), own.yMax()))]
        keepout = (box.xMin() - sides[0], box.yMin() - sides[1], box.xMax() + sides[2], box.yMax() + sides[3])

        def inside(other):
            return other.xMin() < keepout[2] and keepout[0] < other.xMax() and other.yMin() < keepout[3] and keepout[1] < other.yMax()
        problems += [f"row {row.getName()} reaches into the keep-out of {inst.getName()}" for row in block.getRows() if inside(row.getBBox())]
        problems += [f"{cell.getName()} lies in the keep-out of {inst.getName()}" for cell in block.getInsts()
                     if not is_macro(cell) and cell.isPlaced() and inside(cell.getBBox())]
    return problems


# pins

def corridor(block):
    core = block.getCoreArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        partial = blockage.isSoft() or 0 < blockage.getMaxDensity() < 100
        if partial and box.yMin() <= core.yMin() and box.xMax() - box.xMin() >= core.dx() / 2:
            return box
    return None


def check_pins(block, band, result):
    die = block.getDieArea()
    unplaced, wrong, layers = [], [], []
    places = {}
    for bterm in signal_bterms(block):
        name = bterm.getName()
        box = bterm_box(bterm)
        if box is None:
            unplaced.append(name)
            continue
        places[name] = box
        side = expected_side(name)
        found = side_of(box, die)
        if side is None:
            wrong.append(f"{name} has no planned edge")
        elif side not in found:
            wrong.append(f"{name} is on the {'/'.join(found) or 'inside'} edge, planned {side}")
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                level = shape.getTechLayer().getRoutingLevel()
                if level > block.getTech().findLayer(SIGNAL_TOP).getRoutingLevel():
                    layers.append(f"{name} on {shape.getTechLayer().getName()}")
    result.report("pins_placed", unplaced, f"{len(places)} signal pins")
    result.report("pin_sides", wrong, "pass-through west and east, links north, tag, register port, clock, reset and scan south")
    result.report("pin_layers", sorted(set(layers)), f"signal pins on {SIGNAL_TOP} or below")

    def mean_x(pattern):
        xs = [(box[0] + box[2]) / 2 for name, box in places.items() if fnmatch.fnmatchcase(name, pattern)]
        return sum(xs) / len(xs) if xs else None
    order = [(pattern, mean_x(pattern)) for pattern in ("trk_word0*", "jet_row*", "trk_word1*")]
    problems = [f"no pin matches {pattern}" for pattern, x in order if x is None]
    if not problems and not order[0][1] < order[1][1] < order[2][1]:
        problems.append("west to east: " + ", ".join(f"{pattern} at {um(block, x):.1f} um" for pattern, x in order)
                        + "; planned track word 0, jet row, track word 1")
    result.report("pin_order", problems, "track word 0 over lane 0, jet row over the jet list, track word 1 over lane 1")

    box = corridor(block)
    problems = []
    if box is None:
        problems.append("no partial placement blockage along the south edge")
    else:
        depth = um(block, box.yMax() - block.getCoreArea().yMin())
        if not band[0] <= depth <= band[1]:
            problems.append(f"corridor is {depth:.1f} um deep, planned {band[0]:g} to {band[1]:g}")
        problems += [f"{name} lies above the corridor" for name, pin in places.items()
                     if fnmatch.fnmatchcase(name, "pf_*") and pin[3] > box.yMax()]
    result.report("corridor", problems, "pass-through pins within the south corridor")


# layers

def check_layers(block, result):
    tech = block.getTech()
    top = tech.findLayer(SIGNAL_TOP).getRoutingLevel()
    problems = []
    highest = block.getMaxRoutingLayer()
    if highest <= 0:
        problems.append("the database holds no signal routing layers (set_routing_layers)")
    elif highest != top:
        problems.append(f"signal routing ends at {tech.findRoutingLayer(highest).getName()}, planned {SIGNAL_TOP}")
    if block.getMaxLayerForClock() > top:
        problems.append(f"clock routing reaches {tech.findRoutingLayer(block.getMaxLayerForClock()).getName()}")
    lowest = tech.findRoutingLayer(max(block.getMinRoutingLayer(), 1)).getName()
    result.report("routing_layers", problems, f"signals on {lowest} to {SIGNAL_TOP}")

    supply_top = tech.findLayer(SUPPLY_TOP).getRoutingLevel()
    problems = []
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.isSpecial()]
    if not supplies:
        problems.append("no supply net")
    for net in supplies:
        levels = {box.getTechLayer().getRoutingLevel() for wire in net.getSWires() for box in wire.getWires()
                  if box.getTechLayer() is not None and not box.isVia()}
        if not levels or max(levels) != supply_top:
            problems.append(f"{net.getName()} straps end at {tech.findRoutingLayer(max(levels)).getName() if levels else 'nothing'}, planned {SUPPLY_TOP}")
        for bterm in net.getBTerms():
            pins = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            if pins != {SUPPLY_TOP}:
                problems.append(f"supply pin {bterm.getName()} on {sorted(pins) or 'no layer'}, planned {SUPPLY_TOP}")
        if not net.getBTerms():
            problems.append(f"{net.getName()} has no block pin")
    result.report("supply_layers", problems, f"{', '.join(net.getName() for net in supplies)} straps and pins up to {SUPPLY_TOP}")


# scan

def read_chains(path):
    chains = collections.defaultdict(dict)
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words == ["chain", "order", "instance"]:
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise SystemExit(f"{path}:{number}: expected 'CHAIN POSITION INSTANCE', got {line.strip()!r}")
            chains[int(words[0])][int(words[1])] = clean(words[2])
    return {chain: [members[position] for position in sorted(members)] for chain, members in chains.items()}


def check_scan(block, path, result):
    chains = read_chains(path)
    flops = {clean(inst.getName()): inst for inst in block.getInsts() if SEQUENTIAL.match(inst.getMaster().getName())}

    plain = [f"{name} is {inst.getMaster().getName()}" for name, inst in flops.items() if not SCAN_FLOP.match(inst.getMaster().getName())]
    enable = [name for name, inst in flops.items() if SCAN_FLOP.match(inst.getMaster().getName())
              and not (isinstance(source := trace_back(pin_net(inst, "SE")), odb.dbBTerm) and source.getName() == "scan_en")]
    result.report("scan_cells", plain + [f"{name} SE does not come from scan_en" for name in enable],
                  f"{len(flops)} flip-flops, all scan flops on scan_en")

    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(chains)}, planned 0 to {CHAINS - 1}")
    listed = collections.Counter(name for members in chains.values() for name in members)
    problems += [f"{name} is listed {count} times" for name, count in listed.items() if count > 1]
    problems += [f"{name} is not in the database" for name in listed if name not in flops]
    problems += [f"{name} is in no chain" for name in flops if name not in listed]
    lengths = ", ".join(str(len(chains[chain])) for chain in sorted(chains))
    result.report("scan_chains", problems, f"{len(chains)} chains of {lengths} flops, every flip-flop in one")

    problems = []
    for chain, members in sorted(chains.items()):
        roots = collections.Counter(clock_root(flops[name]) for name in members if name in flops)
        planned = CHAIN_CLOCKS.get(chain)
        if set(roots) != {planned}:
            problems.append(f"chain {chain} is clocked by {dict(roots)}, planned {planned} alone")
    result.report("scan_domains", problems, "chains 0 to 14 on clk, chain 15 on cfg_clk, none crossing")

    problems = []
    for chain, members in sorted(chains.items()):
        cells = [flops.get(name) for name in members]
        if None in cells or not cells:
            problems.append(f"chain {chain} cannot be traced")
            continue
        head = trace_back(pin_net(cells[0], "SI"))
        if not (isinstance(head, odb.dbITerm) and traces_to_port(head.getInst(), f"scan_in[{chain}]")):
            problems.append(f"chain {chain} does not start at scan_in[{chain}]")
        for previous, cell in zip(cells, cells[1:]):
            source = trace_back(pin_net(cell, "SI"))
            if not (isinstance(source, odb.dbITerm) and source.getInst().getId() == previous.getId()):
                problems.append(f"chain {chain}: {cell.getName()} SI is not driven by {previous.getName()}")
        port = block.findBTerm(f"scan_out[{chain}]")
        tail = trace_back(port.getNet()) if port and port.getNet() else None
        if not (isinstance(tail, odb.dbITerm) and traces_to_pin(tail.getInst(), cells[-1])):
            problems.append(f"chain {chain} does not end at scan_out[{chain}]")
    result.report("scan_order", problems, "the database is stitched as listed, scan_in to scan_out")

    first_stages = [name for name in flops if "first_stage" in name]
    problems = [] if first_stages else ["no synchroniser first stage (first_stage) found to check against"]
    problems += [f"chain {chain} ends on synchroniser first stage {members[-1]}"
                 for chain, members in sorted(chains.items()) if members and "first_stage" in members[-1]]
    result.report("scan_ends", problems, f"no chain ends on one of {len(first_stages)} synchroniser first stages")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design to the floorplan and scan plan.")
    parser.add_argument("--odb", default="build/djt/placed.odb")
    parser.add_argument("--floorplan", default="build/djt/scan.odb")
    parser.add_argument("--chains", default="build/djt/scan_chains.txt")
    parser.add_argument("--halo-x", type=float, default=float(os.environ.get("MACRO_ROWS_HALO_X", 0)))
    parser.add_argument("--halo-y", type=float, default=float(os.environ.get("MACRO_ROWS_HALO_Y", 0)))
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT, help="planned starting utilization, %%")
    parser.add_argument("--aspect", type=float, default=ASPECT, help="planned width over height")
    parser.add_argument("--corridor", type=float, nargs=2, default=CORRIDOR_UM, metavar=("MIN", "MAX"),
                        help="planned depth of the pass-through band, um")
    args = parser.parse_args()

    for path in (args.odb, args.floorplan, args.chains):
        try:
            open(path).close()
        except OSError as error:
            print(f"check_floorplan cannot run: {error}")
            sys.exit(2)
    blocks = []
    for path in (args.floorplan, args.odb):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        blocks.append(db.getChip().getBlock())
    floorplan, block = blocks

    result = Result()
    check_outline(block, args.aspect, result)
    check_utilization(floorplan, block, args.utilization, result)
    check_macros(block, (args.halo_x, args.halo_y), result)
    check_pins(block, args.corridor, result)
    check_layers(block, result)
    check_scan(block, args.chains, result)
    print(f"check_floorplan: {result.passed} passed, {result.failed} failed")
    sys.exit(1 if result.failed else 0)


main()
