# Currant-DJT

Currant-DJT is a track-based displaced-jet tagger for a Level-1 trigger
correlator ASIC. Each instance serves one detector sector: it computes an
impact-parameter significance for every track from the track finder, gathers
the 16 constituents of each jet from the jet finder out of a double-buffered
track store through an eight-port crossbar, counts displaced and prompt
constituents, evaluates eight working points and sends one 32-bit tag word per
jet. A 513-bit particle-flow bus passes through it in exactly two cycles. The
block is hardened flat in ASAP7 at 1.125 GHz (889 ps) with six SRAM macros.

![Routed layout, run signoff-first-pass](runs/final.png)

The picture shows the routed block of run signoff-first-pass: the six macros
along the north edge (empty, since the kit has no layout for them), the logic
below them, and the pass-through corridor along the south edge with its two
stage columns at the west and east ends.

## Status

The design is not signed off. The RTL is frozen at TRACK_DEPTH 72, with the
outline fixed at 193.86 × 96.93 µm (18,790.8 µm²) from 46% starting
utilization. `make signoff` has run from a clean checkout to a routed layout,
GDS and hand-off views, and `signoff run` on that layout gives SIGNOFF OPEN:
every check that fails is listed with its figure in `signoff/pending`. The
worst open items are the routing congestion at the west pass-through stage
column, which leaves router markers, DRC markers and shorts there, setup at
SS, clock slew and port skew in the east stage column, hold in shift mode,
and the static IR drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack ≥ 0 at 889 ps | −84.2 ps, 69 of 13,488 endpoints, in func mode | signoff-first-pass |
| Hold at SS and FF | slack ≥ 0 | func +2.2 ps at FF; shift −48.0 ps at SS, 7 endpoints from `scan_in` | signoff-first-pass |
| Four regions in the event slot | ≤ 168 cycles | 160 cycles (`bench_slot_cycles`) | bench, workload |
| Jet-list read to tag word | ≤ 10 cycles | 7 cycles, by the pipeline in `doc/plan.rst` | not measured at the ports |
| Placed cells | about 48,000, at most 96,000 | 47,871 placed, 55,406 after clock trees and repair | place-depth-72, signoff-first-pass |
| Outline | 2:1, long side east-west, 46% starting utilization | 193.86 × 96.93 µm, 45.9%, fixed at RTL freeze | place-depth-72 |
| SLVT share | ≤ 32% of cells | 9.7% on the routed layout | signoff-first-pass |
| Hold buffers | < 8% of cell area | 7.38% (5,573 cells) on the routed layout | signoff-first-pass |
| Static IR drop | ≤ 2% per rail | VDD 6.18%, VSS 9.41%, at 7 and 8 assumed bump points | signoff-first-pass |
| Clock slew at every clock-tree pin | ≤ 60 ps at every corner and mode | 114.1 ps at SS, 28 of 9,220 pins over, routed; 53.9 ps when built | signoff-first-pass, cts-ports |
| Port registers near the mean clock arrival | within 44.45 ps at every corner | 57.8 ps at SS, 110 of 1,350 over; 46.5 ps at TT, 9 over | signoff-first-pass |
| Layers, DRC, LVS | signals on M1 to M7, no marker | 1,547 router markers, 188 DRC markers, 82 shorts, all in the west stage column | signoff-first-pass |
| Pins, macros, layers, scan chains | plan's floorplan | 20 of 20 items pass | `make check-floorplan` |
| Scan shift through every chain | every chain shifts | 16 chains, 6,498 flops, on the routed netlist | signoff-first-pass |
| Control outputs after reset, four-state | none unknown | 0 of 7,384 samples unknown, RTL in Icarus | `make four-state` |
| Testbench, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 10 of 10 runs, 100% lines and branches, 29 of 30 and 20 of 20; gate-level runs pass on both netlists | signoff-first-pass |
| Equivalence, crossings, grid, macros, power | sign-off checks | pass; 47.9 mW in the workload | signoff-first-pass |

The runs are listed in `runs/runs.rst`, each with a short record. The figures
of the SRAM paths rest on typical-only macro models and are estimates.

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
(`make ci-place`), `signoff run --early` on the placed database, the
floorplan and scan check (`make check-floorplan`) with its own fault test
(`make check-floorplan-fault`), the scan shift simulation (`make scan-shift`)
and the threshold-voltage mix (`make vt-mix`). Each project check has a fault
target (`four-state-fault`, `latency-fault`, `scan-shift-fault`,
`vt-mix-fault`, `check-clock-slew-fault`, `check-views-fault`) that passes
only when the check fails on a bad input.

The flow, stage by stage, into `build/djt/`:

    make synth floorplan pdn scan place cts route_global route eco finish gds views

Each stage reruns when the content of its inputs or settings changes. The
`eco` stage works on the routed database: it swaps cells for their SLVT twins,
which keep every footprint and wire, on the clock-tree drivers still over the
slew margin, on the leaf clock buffers of port registers near the edge of
their window, and on every path that still misses setup at SS. The whole
sign-off, which takes about three hours on eight threads:

    make signoff

It builds to GDS and the views, reads the views back (`make check-views`),
runs `signoff run signoff/djt.toml` in full and then the project's checks on
the routed layout: floorplan and scan targets, clock slew at every clock-tree
pin at SS and FF in both modes (`make check-clock-slew`), scan shift, Vt mix
and hold buffers, the four-state simulation and the latency assertion, each
with its fault test. It fails unless the verdict is SIGNOFF PASS and every
check passes. `make signoff SIGNOFF_ARGS=--record` also writes
`runs/signoff.csv`. `make bumps` writes the assumed bump pads of the IR
analysis into `signoff/djt_bumps.toml` from the power grid.

## Hand-off views

`make views` writes them into `build/djt/views/` from the final database, and
`make check-views` reads each back with OpenROAD and KLayout and holds it to
the block and the plan. The integration notes (`doc/integration.rst`) describe
them.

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
| `rtl/` | SystemVerilog RTL, one module per file, top `djt` |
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
