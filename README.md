# Currant-DJT

Currant-DJT is a track-based displaced-jet tagger for a Level-1 trigger
correlator ASIC. Each instance serves one detector sector: it computes an
impact-parameter significance for every track from the track finder, gathers
the 16 constituents of each jet from the jet finder out of a double-buffered
track store through an eight-port crossbar, counts displaced and prompt
constituents, evaluates eight working points and sends one 32-bit tag word per
jet. A 513-bit particle-flow bus passes through it in exactly two cycles. The
block is hardened flat in ASAP7 at 1.125 GHz (889 ps) with six SRAM macros.

![Final layout of run signoff-split, cells coloured by unit](runs/final_units.png)

The picture shows the final layout of run signoff-split with its cells coloured
by unit. It is drawn from the final database by `flow/unit_image.py`
(`make layout-picture`). The six macros stand along the north edge, with the
lane SRAM pairs at the ends and the jet-list regfiles in the middle. The track
store fills the centre and the gather crossbar lies under the regfiles. The
pass-through band (thick outline) covers the south half of the core, with a
stage column at the west and east edges, and the thin grid marks the M8 and M9
supply straps. The routed layout, with every routing layer drawn, is
`runs/final.png`, and `runs/placed_units.png` shows the placed cells coloured
by unit.

## Status

| Release | Tag word bits 25:18 | Status |
|---|---|---|
| 1.1 | max | Signed off: SIGNOFF PASS for djt in runs signoff-split and signoff-tag-sum, and from a clean checkout in runs clean-three-levels and clean-floorplan-final, whose rebuilds have the released GDS and views. |
| 1.2 | sum bits 11:4 | Signed off: SIGNOFF PASS for djt_tag_sum in run signoff-tag-sum, and from a clean checkout in runs clean-tag-sum-3, clean-three-levels and clean-floorplan-final. An engineering change in metal alone on release 1.1's final database. |
| 2.0 | sum bits 11:4 | Signed off: SIGNOFF PASS for djt_compact in runs signoff-compact, clean-three-levels, clean-three-levels-clear and clean-floorplan-final. Release 1.2's function in a 177.12 × 88.56 µm outline, laid out from synthesis. Three clean clones build the same final database, GDS and views. |

The RTL of release 1.1 is frozen at TRACK_DEPTH 72, with the outline fixed at
193.86 × 96.93 µm (18,790.8 µm²) from 46% starting utilization. Release 1.2
is the patch `eco/tag_sum.patch` on a copy of the sources and the scripts in
`eco/` on release 1.1's final database, and its sign-off configuration
`signoff/djt_tag_sum.toml` holds the same locked limits.

Run signoff-tag-sum is `make signoff SIGNOFF_ARGS=--record` at 7de7783 in the
working tree, whose release 1.1 databases are those of run signoff-split (the
eco stage, rerun for its new report line, wrote the same eco.odb byte for
byte). It printed SIGNOFF PASS for djt (28 checks passed) and for djt_tag_sum
(30 passed, the frozen check and the goals among them) and "24 passed, 0
failed" for the project's checks on both layouts. The released databases,
GDS and views are those of this tree; their digests are in
`runs/release_digest.txt` (`make check-release`).

Run clean-three-levels is `make signoff` in one invocation on a fresh clone of
4ad6274, beside the locked limits, with an empty HOME. Release 1.1 was built
at eight threads and release 2.0 beside it at six. In 2 h 41 min it printed
SIGNOFF PASS for djt (29 passed), djt_tag_sum (31 passed) and djt_compact (30
passed), and "38 passed, 0 failed" for the project's checks on all three
layouts (`runs/clean_three_levels.txt`). Its release 1.1 and 1.2 have the
released GDS and views and the released figures. Release 1.1's database
differs from the released one only in the router's pin-access data (record
Flow repeat, Databases after the global route), and release 1.2's was not
compared that way.

Run clean-floorplan-final is the same command on a fresh clone of 56519ae,
the first in which release 1.1's floorplan and scan check and its fault test
read the final database; earlier runs held release 1.1's placed database to
those targets (record Floorplan and scan check on the final database). In
3 h 20 min it printed SIGNOFF PASS for the three levels and "38 passed, 0
failed" (`runs/clean_floorplan_final.txt`). Each level's final database
passed 20 of 20 floorplan and scan items, and the clone's GDS and views of
all three releases are the released ones.

A clean checkout need not rebuild release 1.1's layout, though. Run
clean-tag-sum-3, the same command on a fresh clone of e1e08dc, built another
layout that also signed off: `optimize_mirroring` at the end of the place
stage mirrored one flip-flop fewer, and every later stage differed (setup +4.6
ps, hold +3.2 ps, worst slew 315.9 ps at FF against the limit of 320). The
step takes nets of equal length in the order of their memory addresses
(record Flow repeat, Cause). Release 2.0's fix would give release 1.1 another
placement than the released one, so it is not applied there, and the item
stays open in `signoff/pending` (flow-repeat). The earlier clean runs are
described in the run record Release 1.2: tag word change in metal alone
(Clean run).

The targets below are the specification's, with release 1.1's figures.
Release 1.2 meets them with the same figures, except that its sign-off slack
differs by up to 0.4 ps in some modes and corners (hold in shift mode at SS
+10.9 ps against +11.2 ps).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack ≥ 0 at 889 ps | +2.3 ps in func mode, 28,172 endpoints timed | signoff-split |
| Hold at SS and FF | slack ≥ 0 | +2.5 ps at FF in both modes; +20.3 ps (func) and +11.2 ps (shift) at SS | signoff-split |
| Four regions in the event slot | ≤ 168 cycles | 160 cycles (`bench_slot_cycles`) | signoff-split, bench |
| Jet-list read to tag word | ≤ 10 cycles | 7 cycles, asserted on every tag word of every bench run; fails at a bound of 6 (`make latency-fault`) | signoff-split, bench |
| Placed cells | about 48,000, at most 96,000 | 48,491 placed, 55,633 after clock trees, repair and ECO | signoff-split |
| Outline | 2:1, long side east-west, 46% starting utilization | 193.86 × 96.93 µm, 45.9%, fixed at RTL freeze | signoff-split |
| SLVT share | ≤ 32% of cells | 10.9% on the routed layout | signoff-split |
| Hold buffers | < 8% of cell area | 6.56% (4,941 cells) on the routed layout | signoff-split |
| Static IR drop | ≤ 2% per rail | VDD 1.68% (11.8 mV), VSS 1.02% (7.2 mV), fed at 15 assumed 16 µm bump pads | signoff-split |
| Clock slew at every clock-tree pin | ≤ 60 ps at every corner and mode | 53.8 ps at SS and 52.8 ps at FF, 0 of 9,292 pins over (`make check-clock-slew`); 52.1 ps at TT in sign-off | signoff-split |
| Port registers near the mean clock arrival | within 44.45 ps at every corner | 39.3 ps at SS, 35.4 ps at TT, 33.6 ps at FF, 0 of 1,350 over | signoff-split |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each switching port | worst slew 298.3 ps at SS and 298.8 ps at FF (limit 320 ps), 0 pins over the slew or capacitance limits, every switching port meets a buffer | signoff-split |
| Layers, DRC, LVS | signals on M1 to M7, no marker | 0 router markers, 0 DRC markers in the 40 windows drawn, LVS passes | signoff-split |
| Pins, macros, layers, scan chains | plan's floorplan | 20 of 20 items pass on the final database of 55,633 cells, and on the placed database in CI | clean-floorplan-final, `make check-floorplan` |
| Scan shift through every chain | every chain shifts | 16 chains, 6,498 flops, 7,010 bits compared on the routed netlist | signoff-split |
| Control outputs after reset, four-state | none unknown | 0 of 7,384 samples unknown, RTL in Icarus | signoff-split, `make four-state` |
| Testbench, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 10 of 10 runs, 100% lines and branches, 29 of 30 and 20 of 20; gate-level runs pass on both netlists | signoff-split |
| Equivalence, crossings, grid, macros, power | sign-off checks | pass; 47.7 mW in the workload | signoff-split |
| Hand-off views | read back by tools, held to the block | pass, with each fault test failing as it should | signoff-split, `make check-views` |

Release 1.2's own targets are goals in its sign-off configuration, set from
the plan of the change (Currant-DJT plan, Engineering change for release 1.2).

| Target of the change | Goal | Measured | Run |
|---|---|---|---|
| Cells added | 0 | 0, and 0 removed, resized or moved | signoff-tag-sum |
| Nets rerouted | at most 16 | 16 | signoff-tag-sum |
| Frozen since release 1.1 | ports, pins, pin order, outline, clock tree, placement, base layers | 0 changes in each | signoff-tag-sum |
| Setup at SS, hold at FF | slack ≥ 0 | +2.3 ps and +2.5 ps, as in release 1.1; tag bits 25:18 at 550.8 ps and 33.6 ps | signoff-tag-sum; tag bits from eco-tag-sum |
| Slew, IR drop, DRC, LVS | as release 1.1 | worst slew 298.3 ps at SS and 298.8 ps at FF, VDD 1.68% and VSS 1.02%, 0 router and DRC markers, LVS passes | signoff-tag-sum |

Run clean-tag-sum-3 met the same goals on its own rebuild of release 1.1: 0
changes in each frozen item, 0 cells added, 16 nets rerouted, setup +4.6 ps at
SS and hold +3.2 ps at FF, worst slew 315.9 ps at FF, and IR drop 1.68% and
1.02%.

### Release 2.0

Release 2.0 is the compact derivative: release 1.2's function, ports, clocks
and budgets in an outline from 55% starting utilization, built from synthesis
by the base's stage scripts with the settings of `flow/djt_compact.mk` (`make
compact`, six threads) and signed off by `signoff/djt_compact.toml`. Its plan
is the section Compact derivative, release 2.0 of the Currant-DJT plan, and its
run record is Release 2.0: the compact derivative.

![Final layout of release 2.0, cells coloured by unit](runs/compact_final_units.png)

The picture shows release 2.0's final layout, the build of run signoff-compact,
with its cells coloured by unit, drawn by `flow/unit_image.py`. Its placed
layout is `runs/compact_placed.png`.

Run signoff-compact is `signoff run signoff/djt_compact.toml --record` at
3e692c5 in the working tree, on the build of run compact-repeat-a (a fresh
clone) whose eco stage and those after it were rerun there with the last fix
of the ECO stages. It printed SIGNOFF PASS for djt_compact (29 checks passed).
Run clean-three-levels built release 2.0 from synthesis in a fresh clone, at
the same time as release 1.1, and signed it off with every project check on
its layout and each fault test failing as it should. Its layout, GDS and
views are the released ones.

OpenROAD's mirror step orders by memory address, so the derivative's flow
mirrors the cells again in an order of its own (`flow/mirror.tcl`). The
router's pin-access points are also stored in an order that follows memory
addresses, and the finish stage removes them from the final database
(`flow/clear_access.tcl`). With both, compact-repeat-b, the working tree's
build and the clone of clean-three-levels, at three paths of different
length, wrote the same final database, GDS and views byte for byte (record
Flow repeat, Databases after the global route). Run clean-three-levels-clear
is `make signoff` in that clone again at eae84dc, after the clear session
was added, and it signed off all three levels again. The items left open are
in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | 2:1, long side east-west, 55% starting utilization, at most 15,770 µm² | 177.12 × 88.56 µm (15,685.7 µm²), 54.8% at floorplan, 63.9% final | signoff-compact, clean-three-levels |
| Setup at SS, hold | slack ≥ 0 | +1.1 ps at SS, +6.3 ps at FF | signoff-compact, clean-three-levels |
| Worst slew | ≤ 320 ps | 318.5 ps at SS (scan-in of chain 15), 291.4 ps at FF | signoff-compact, clean-three-levels |
| Port registers near the mean clock arrival | within 44.45 ps at every corner | 43.6 ps at SS, 35.9 ps at TT, 32.3 ps at FF | signoff-compact, clean-three-levels |
| Static IR drop | ≤ 2% per rail | VDD 1.38% (9.7 mV), VSS 0.91% (6.4 mV) | signoff-compact, clean-three-levels |
| Cells | about 48,000, at most 96,000 | 56,291 | signoff-compact, clean-three-levels |
| SLVT share, hold buffers | ≤ 32%, < 8% of cell area | 9.8%, 6.71% | signoff-compact, clean-three-levels, `make compact-vt-mix` |
| Power in the workload | estimate | 47.2 mW | signoff-compact, clean-three-levels |
| Clock slew at every clock-tree pin | ≤ 60 ps | 51.7 ps at SS, 47.2 ps at FF, 0 of 9,182 pins over | clean-three-levels, `make compact-check-clock-slew` |
| Repeat | the same digests from two clean clones | the same final database, GDS and views from three clones at paths of different length | compact-repeat-b-clear, clean-three-levels-clear |

The worst slew and the port-register spread are within 1.5 ps and 0.9 ps of
their limits. That is nearer than the spread seen between rebuilds of release
1.1, but release 2.0's rebuilds on this machine give the same layout, so they
do not move these figures (run record Release 2.0: the compact derivative,
Margins of the repair targets). The item stays open as compact-margins.

The runs are listed in the table of runs (Runs), each with a short record, and
run signoff-split has the record Net split on the routed layout and sign-off. The figures of the SRAM paths rest
on typical-only macro models and are estimates, and so are power and IR drop,
since the macros' power is their Liberty figure with the specification's
figure added. The one surviving mutant inverts the clock of one store entry's
clock gate, which no port can see in a zero-delay simulation (Currant-DJT
design review).

## Tools

The project needs the tools installed on the ASAP7 machine: `signoff` (the
project's sign-off command, `/usr/local/bin/signoff`), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout and Python 3, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Only a `signoff run` that prints SIGNOFF PASS is a
sign-off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/djt.toml --only lock,design,bench,mutants,coverage`,
the four-state reset simulation (`make four-state`), the latency assertion's
fault test (`make latency-fault`), the flow through placement
(`make ci-place`), and on the placed database `signoff run --early`, the
floorplan and scan check (`make check-floorplan`) with its own fault test
(`make check-floorplan-fault`), the scan shift simulation (`make scan-shift`)
and the threshold-voltage mix (`make vt-mix`). Beside these it places release 2.0 (`make compact-place`) and runs
`signoff run signoff/djt_compact.toml --early` and the floorplan, scan shift and
Vt checks on its placed database, and it makes release
1.2's patched copy, runs `signoff run signoff/djt_tag_sum.toml --only
lock,design,bench,mutants,coverage` on it, synthesises it and runs `signoff
run --early` on that synthesis. Each project check has a fault
target (`four-state-fault`, `latency-fault`, `scan-shift-fault`,
`vt-mix-fault`, `check-clock-slew-fault`, `check-views-fault`,
`tag-sum-plan-fault`, `check-release-fault`) that passes only when the check
fails on a bad input.

The flow, stage by stage, into `build/djt/`:

    make synth floorplan pdn scan place cts route_global route eco_route eco finish gds views

Each stage reruns when the content of its inputs or settings changes. The two
ECO stages work on the routed database with extracted parasitics. `eco_route`
splits each signal net whose load pins read over 315 ps at SS: the far cluster
of its loads gets a buffer halfway from the driver, and the detailed route
runs again on the guides. The routed database is then extracted again, and a
net that the route has left over 315 ps is split in a second round
(`ECO_ROUTE_ROUNDS`). `eco` then swaps cells for their Vt twins, which
keep every footprint and wire: SLVT for the clock-tree drivers still over the
slew margin, the drivers of nets over 310 ps and the cells of every path under
2 ps of setup at SS; SLVT or RVT for the leaf or branch clock buffers of port
registers near the edge of their window; RVT for one buffer, inverter or hold
cell a pass on each path under 1 ps of hold at FF whose setup slack allows it.
Release 1.2 is built into `build/djt_tag_sum/` from release 1.1's final
database:

    make tag-sum

`make tag-sum-source` copies the sources to `build/djt_tag_sum/src/` and
applies `eco/tag_sum.patch`, which also changes the copy's design description,
and the patched RTL is synthesised with release 1.1's script.
`eco/plan_change.py` compares the two syntheses and release 1.1's layout
netlist and writes the plan: the register inputs that change and the nets of
the layout that already carry their new functions. `eco/tag_sum.tcl` moves the
pins on release 1.1's final database, `eco/route_nets.py` routes the changed
nets with every other wire held, and release 1.1's finish, GDS and view scripts
complete the database.

The whole sign-off of the three releases, which took 2 h 41 min from a clean
checkout in run clean-three-levels:

    make signoff

It builds release 1.1 to GDS and the views at eight threads, reads the views
back (`make check-views`), runs `signoff run signoff/djt.toml` in full and
then the project's checks on the routed layout: floorplan and scan targets,
clock slew at every clock-tree pin at SS and FF in both modes (`make
check-clock-slew`), scan shift, Vt mix and hold buffers, the four-state
simulation and the latency assertion, each with its fault test. It then
builds release 1.2 (`make tag-sum`), runs `signoff run
signoff/djt_tag_sum.toml` and the same project checks on its layout and its
patched sources. Beside release 1.1, it builds release 2.0 at six threads
(`make compact`), runs `signoff run signoff/djt_compact.toml` and the same
checks on its layout. It fails unless each verdict is SIGNOFF PASS and every
check passes. `make signoff SIGNOFF_ARGS=--record` also writes
`runs/signoff.csv`. `make bumps` writes the assumed bump pads of the IR
analysis into `signoff/djt_bumps.toml` from the power grid.

## Hand-off views

`make views` writes release 1.1's views into `build/djt/views/` from its final
database, and `make tag-sum` writes release 1.2's into
`build/djt_tag_sum/views/`, with its GDS in `build/djt_tag_sum/final.gds`. The
two sets have the same names, LEF and pin order. They differ in the netlist
(the eight tag register D pins), the SPEF and the GDS, by at most 0.4 ps in
the Liberty tables, and in the register that the SDC views name as the
reference pin of the port budgets. `make compact` writes release 2.0's into
`build/djt_compact/views/`, with the same file names, its own outline, pin
positions and timing models. `make check-views`, `make tag-sum-check-views`
and `make compact-check-views` read each set back with OpenROAD and KLayout
and hold it to its block and the plan. The Currant-DJT integration notes
describe them.

`runs/release_digest.txt` holds the SHA-256 digests of each release's final
database, GDS (without the dates in its headers) and views, as built in runs
signoff-split and signoff-tag-sum and, for release 2.0, by the working tree's
build, whose files equal those of runs compact-repeat-b-clear and
clean-three-levels-clear. `make check-release` compares a build with
them and names each file that differs; `make check-release-fault` shows it
failing on a changed pin list. It is not part of `make signoff`, since a
rebuild that differs from the release can still sign off (see Status).

| View | File |
|---|---|
| GDS, the SRAM and regfile macros as black boxes | `build/djt/final.gds` |
| Abstract LEF, supply pins on M9 | `djt.lef` |
| Liberty, func mode, SS and FF | `djt_ss.lib`, `djt_ff.lib` |
| Netlist without fill and taps | `djt.v` |
| Parasitics | `djt.spef` |
| Constraints, func and shift | `djt_func.sdc`, `djt_shift.sdc` |
| Pin order | `djt.pins` |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file, top `djt` |
| `eco/` | release 1.2: the patch, the plan script, the ECO and routing scripts, make rules |
| `macros/` | simulation model of the jet-list regfile macro |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | generated test cases and their generator |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and their records |
