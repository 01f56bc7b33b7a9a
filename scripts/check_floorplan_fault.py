import argparse
import os
import subprocess
import sys

import odb

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def move_pin_north(source, target, port):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    bterm = block.findBTerm(port)
    if bterm is None or not bterm.getBPins():
        raise SystemExit(f"{source} has no placed pin {port}")
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    die = block.getDieArea()
    layer = db.getTech().findLayer("M5")
    half = layer.getWidth() // 2
    middle = (die.xMin() + die.xMax()) // 2
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, middle - half, die.yMax() - 4 * half, middle + half, die.yMax())
    bpin.setPlacementStatus("PLACED")
    odb.write_db(db, target)


def widen(source, target, percent):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    die, core = block.getDieArea(), block.getCoreArea()
    extra = round(die.dx() * percent / 100)
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + extra, die.yMax()))
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + extra, core.yMax()))
    odb.write_db(db, target)


def cross_domain(source, target):
    rows = [line.split() for line in open(source)]
    stranger = next(words for words in rows if words and words[0] == "15")
    length = sum(1 for words in rows if words and words[0] == "0")
    with open(target, "w") as listing:
        for words in rows:
            if words != stranger:
                listing.write(" ".join(words) + "\n")
        listing.write(f"0 {length} {stranger[2]}\n")


def expect_failure(label, arguments, *items):
    run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", CHECK, *arguments],
                         capture_output=True, text=True)
    found = [f"FAIL {item}" in run.stdout for item in items]
    caught = run.returncode == 1 and all(found)
    print(f"{'PASS' if caught else 'FAIL'} {label}: check_floorplan exit {run.returncode}, " + " and ".join(
        f"{'reports' if seen else 'does not report'} FAIL {item}" for item, seen in zip(items, found)))
    if not caught:
        print(run.stdout + run.stderr)
    return caught


def main():
    parser = argparse.ArgumentParser(description="Shows check_floorplan failing on a moved pin, a chain across clocks and, "
                                     "with --widen, a wider outline. Other arguments are passed to check_floorplan.")
    parser.add_argument("--odb", default="build/djt/placed.odb")
    parser.add_argument("--floorplan", default="build/djt/scan.odb")
    parser.add_argument("--chains", default="build/djt/scan_chains.txt")
    parser.add_argument("--out", default="build/cons/fault")
    parser.add_argument("--widen", type=float, default=0,
                        help="also check copies of both databases with the die and core this many percent wider")
    args, plan = parser.parse_known_args()
    os.makedirs(args.out, exist_ok=True)

    moved = os.path.join(args.out, "pin_moved.odb")
    move_pin_north(args.odb, moved, "pf_in_data[0]")
    crossed = os.path.join(args.out, "scan_chains_crossed.txt")
    cross_domain(args.chains, crossed)

    results = [
        expect_failure("pf_in_data[0] moved to the north edge", ["--odb", moved, "--floorplan", args.floorplan, "--chains", args.chains, *plan], "pin_sides"),
        expect_failure("a cfg_clk flop listed in chain 0", ["--odb", args.odb, "--floorplan", args.floorplan, "--chains", crossed, *plan], "scan_domains"),
    ]
    if args.widen:
        wide_odb = os.path.join(args.out, "widened.odb")
        wide_floorplan = os.path.join(args.out, "widened_floorplan.odb")
        widen(args.odb, wide_odb, args.widen)
        widen(args.floorplan, wide_floorplan, args.widen)
        results.append(expect_failure(f"die and core {args.widen:g}% wider", ["--odb", wide_odb, "--floorplan", wide_floorplan,
                                      "--chains", args.chains, *plan], "outline", "utilization"))
    print(f"check_floorplan_fault: {sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


main()
