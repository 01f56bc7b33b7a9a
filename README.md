# Currant-DJT

Currant-DJT is a track-based displaced-jet tagger for a Level-1 trigger
correlator ASIC. Each instance serves one detector sector: it computes an
impact-parameter significance for every track from the track finder, gathers
the 16 constituents of each jet from the jet finder out of a double-buffered
track store through an eight-port crossbar, counts displaced and prompt
constituents, evaluates eight working points and sends one 32-bit tag word per
jet. A 513-bit particle-flow bus passes through it in exactly two cycles. The
block is hardened flat in ASAP7 at 1.125 GHz (889 ps) with six SRAM macros.

![Routed layout, run signoff-band](runs/final.png)

The picture shows the routed block of run signoff-band. The M8 and M9 supply
mesh covers the whole block. The six macros stand along the north edge (empty,
since the kit has no layout for them), and the pass-through crosses the south
half in a band, with a stage column at the west and east edges.
`runs/placed_units.png` shows the placed cells coloured by unit.

## Status

Release 1.0. The RTL is frozen at TRACK_DEPTH 72, with the outline fixed at
193.86 × 96.93 µm (18,790.8 µm²) from 46% starting utilization. Run
signoff-band is `make signoff SIGNOFF_ARGS=--record` from a clean checkout,
with the flow at commit ee33f11; it was restarted from kept stages while the
closure fixes came in, as its record says. `signoff run` on that layout gives SIGNOFF OPEN: every check passes but
one, and the one open item, listed in `signoff/pending`, is the slew limit at
SS on 7 load pins of one net, 322.4 ps against 320 ps. Release 1.0 is
therefore not signed off. The project's own checks all pass.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack ≥ 0 at 889 ps | +1.2 ps, no endpoint of 13,488 missing, in func mode | signoff-band |
| Hold at SS and FF | slack ≥ 0 | +3.6 ps at FF and +21.7 ps at SS, in func and in shift mode | signoff-band |
| Four regions in the event slot | ≤ 168 cycles | 160 cycles (`bench_slot_cycles`) | signoff-band, bench |
| Jet-list read to tag word | ≤ 10 cycles | 7 cycles, asserted on every tag word of every bench run; fails at a bound of 6 (`make latency-fault`) | signoff-band, bench |
| Placed cells | about 48,000, at most 96,000 | 48,491 placed, 55,667 after clock trees, repair and ECO | signoff-band |
| Outline | 2:1, long side east-west, 46% starting utilization | 193.86 × 96.93 µm, 45.9%, fixed at RTL freeze | signoff-band |
| SLVT share | ≤ 32% of cells | 10.6% on the routed layout | signoff-band |
| Hold buffers | < 8% of cell area | 6.57% (4,947 cells) on the routed layout | signoff-band |
| Static IR drop | ≤ 2% per rail | VDD 1.68% (11.8 mV), VSS 1.02% (7.2 mV), fed at 15 assumed 16 µm bump pads | signoff-band |
| Clock slew at every clock-tree pin | ≤ 60 ps at every corner and mode | 54.4 ps at SS and 53.0 ps at FF, 0 of 9,292 pins over (`make check-clock-slew`); 52.5 ps at TT in sign-off | signoff-band |
| Port registers near the mean clock arrival | within 44.45 ps at every corner | 41.5 ps at SS, 35.6 ps at TT, 32.5 ps at FF, 0 of 1,350 over | signoff-band |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each switching port | open: 7 pins of one net at 322.4 ps at SS (limit 320 ps); capacitance passes, and every switching port meets a buffer | signoff-band |
| Layers, DRC, LVS | signals on M1 to M7, no marker | 0 router markers, 0 DRC markers in the 40 windows drawn, LVS passes | signoff-band |
| Pins, macros, layers, scan chains | plan's floorplan | 20 of 20 items pass | signoff-band, `make check-floorplan` |
| Scan shift through every chain | every chain shifts | 16 chains, 6,498 flops, on the routed netlist | signoff-band |
| Control outputs after reset, four-state | none unknown | 0 of 7,384 samples unknown, RTL in Icarus | signoff-band, `make four-state` |
| Testbench, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 10 of 10 runs, 100% lines and branches, 29 of 30 and 20 of 20; gate-level runs pass on both netlists | signoff-band |
| Equivalence, crossings, grid, macros, power | sign-off checks | pass; 47.7 mW in the workload | signoff-band |
| Hand-off views | read back by tools, held to the block | pass, with each fault test failing as it should | signoff-band, `make check-views` |

The runs are listed in `runs/runs.rst`, each with a short record; run
signoff-band has `runs/signoff_band.rst`. The figures of the SRAM paths rest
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
