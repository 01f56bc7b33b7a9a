==============================
Currant-DJT integration notes
==============================

Currant-DJT is a hard block, one instance per detector sector and six on the
chip. Each instance stands in a slot between the track finder and the sorter.
Track words and jet rows come in on the north edge from the track finder and
the jet finder, tag words leave on the south edge for the tag receiver, and the
particle-flow block's bus enters on the west edge and leaves on the east edge
for the sorter. The host configures each instance through its own register
port on the south edge. The function, the floorplan and the budgets are given
in the Currant-DJT plan, and the behaviour at the ports in the Currant-DJT
ports and registers document.

The figures below come from run signoff-split, the ``make signoff`` run of
release 1.1 whose layout is handed off (run record Net split on the routed
layout and sign-off). Figures
that do not depend on the layout carry no run.


Outline
=======

The abstract is a rectangle of 193.86 × 96.93 µm, long side east-west, with
its origin at the south-west corner. It was fixed at RTL freeze (Currant-DJT
plan, RTL freeze) and does not change in later runs. The abstract obstructs
M1 to M8 over the whole outline, except one routing pitch around each signal
pin on its own layer, and obstructs M9 everywhere except over the supply
straps. Chip wiring therefore reaches the block only at its pins.


Pins
====

Every signal pin is a single shape on the outline's edge. Pins on the west and
east edges are on the east-west layers M4 and M6, and pins on the north and
south edges on the north-south layers M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 12 24

   * - Edge
     - Ports
     - Pins
     - Layers
     - Neighbour
   * - north
     - ``trk_*`` (word 0 pins to the west of ``jet_*``, word 1 pins to the
       east) and ``jet_*``
     - 334
     - M5, M7
     - track finder, jet finder
   * - south
     - ``clk``, ``rst_n``, ``tag_*``, ``cfg_*`` (south-west), ``scan_*``
     - 149
     - M5, M7
     - tag receiver, host
   * - west
     - ``pf_in_valid``, ``pf_in_data``
     - 513
     - M4, M6
     - particle-flow block
   * - east
     - ``pf_out_valid``, ``pf_out_data``
     - 513
     - M4, M6
     - sorter

Each bit of the pass-through bus leaves on the east edge at the height at
which it enters on the west edge. The exact positions are in the pin order
view, ``views/djt.pins``. Its first line is a header, and each further line
gives one signal pin as its name, edge, layer and the x and y of its centre in
µm. The pins are listed counterclockwise from the south-west corner: the south
edge from west to east, then the east edge from south to north, the north edge
from east to west and the west edge from north to south.

The pass-through pins are spread evenly over the band given under
Pass-through band in the plan, from y = 1.12 to 49.64 µm, about 95 nm apart and
alternately on M4 and M6, in bit order from the south with ``pf_in_valid``
first. The exact positions are those of the pin order view.


Clocks
======

The block has two clock pins, both on the south edge. ``clk`` is the core clock
at 1.125 GHz (889 ps) and ``cfg_clk`` the register port clock at 100 MHz,
asynchronous to ``clk``. In scan shift both run at 100 MHz. Functional outputs
on ``clk`` come from registers, and port registers are clocked within the
plan's window of the tree's mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock tree
     - Mean arrival, SS
     - Mean arrival, FF
     - Insertion in the model, SS
     - Insertion in the model, FF
   * - ``clk``
     - 328.2 ps
     - 203.3 ps
     - 200 to 429 ps
     - 131 to 255 ps
   * - ``cfg_clk``
     - 61.4 ps
     - 38.0 ps
     - 50 to 62 ps
     - 32 to 36 ps

The mean arrival at TT is 248.4 ps on ``clk`` and 46.5 ps on ``cfg_clk``. The
port registers of ``clk`` lie within 39.3 ps of the mean at SS, 35.4 ps at TT
and 33.6 ps at FF, against the plan's 44.45 ps. The
insertion is the range of the models' minimum and maximum clock tree paths.
The models' setup and clock-to-output arcs include the block's own trees, so
the chip must time them with propagated clocks. With an ideal clock OpenSTA
takes the tree out of the arcs again.


Port timing
===========

The port budgets are given under Budgets in the plan. They count from the mean
clock arrival at the block's port registers, and input hold is checked against
a minimum input delay of zero. The neighbours must meet the outside share.
The slack below was measured by ``make check-views`` with OpenSTA on the final
layout and its SPEF, with the func SDC and its drivers and loads, one corner to
a session.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 13 12 12 13

   * - Ports (func mode)
     - Outside
     - Left inside
     - Setup slack, SS
     - Hold slack, SS
     - Hold slack, FF
     - Setup slack, FF
   * - ``trk_*`` inputs
     - 400 ps
     - 462 ps
     - 21.4 ps
     - 37.2 ps
     - 13.1 ps
     - 225.3 ps
   * - ``jet_*`` inputs
     - 400 ps
     - 462 ps
     - 15.3 ps
     - 34.7 ps
     - 9.9 ps
     - 225.6 ps
   * - ``trk_ready``
     - 400 ps
     - 462 ps
     - 156.0 ps
     - 187.4 ps
     - 93.4 ps
     - 288.5 ps
   * - ``jet_ready``
     - 400 ps
     - 462 ps
     - 175.5 ps
     - 151.7 ps
     - 77.2 ps
     - 298.0 ps
   * - ``tag_ready``
     - 445 ps
     - 417 ps
     - 8.5 ps
     - 62.3 ps
     - 36.4 ps
     - 156.0 ps
   * - ``tag_valid``, ``tag_word``
     - 445 ps
     - 417 ps
     - 52.1 ps
     - 108.4 ps
     - 55.7 ps
     - 226.2 ps
   * - ``pf_in_*``
     - 480 ps
     - 382 ps
     - 43.5 ps
     - 31.1 ps
     - 11.2 ps
     - 187.4 ps
   * - ``pf_out_*``
     - 480 ps
     - 382 ps
     - 148.7 ps
     - 84.4 ps
     - 37.4 ps
     - 257.0 ps
   * - register port inputs, on ``cfg_clk``
     - 4 ns
     - 6 ns
     - 765.6 ps
     - none
     - none
     - 818.1 ps
   * - register port outputs, on ``cfg_clk``
     - 4 ns
     - 6 ns
     - 5,728.8 ps
     - 90.2 ps
     - 42.4 ps
     - 5,848.5 ps

Every interface meets its budget at both corners. The register port inputs have no hold check, for the
reason given under Register port. The block is timed with the following
drivers and loads at its ports.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Driver
     - Load
   * - all inputs
     - BUFx4_ASAP7_75t_L
     -
   * - ``pf_out_valid``, ``pf_out_data``
     -
     - 10 fF
   * - all other outputs
     -
     - 4 fF

The output slack above and sign-off's own timing both include these loads.
OpenSTA adds the ``set_load`` of a port to the reduced model of the port's SPEF
net when it first computes the net's delay, and keeps that model for the rest
of the session. The func SDC sets the loads before its first arrival query
(the mean clock arrival of the port budgets), so the load is added in ``make
check-views`` and in sign-off, which also reads the SPEF once more after the
SDC. A ``set_load`` given after the delays have been computed is not added to
the net. The driver then sees the larger of its own net and the new load as
one lumped capacitance, without the wire's resistance.

Session output-loads on the release 1.1 database, with sign-off's order of
commands, read the loads below at the drivers of the outputs in func mode. A
load is the driver's total, which is the pins and wire of its own net and the
load of the SDC at the port. The session's setup and hold slack at SS agrees
with sign-off's at every output within 0.001 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 22 15 15 15 15

   * - Ports
     - Driver
     - Own net, SS
     - With the SDC's load, SS
     - Later by the load, SS
     - Later by the load, FF
   * - ``tag_word``
     - BUFx2_ASAP7_75t_L
     - 0.23 to 5.89 fF
     - 4.23 to 9.89 fF
     - 11.0 to 12.4 ps
     - 5.2 to 6.1 ps
   * - ``tag_valid``
     - BUFx2_ASAP7_75t_L
     - 15.29 fF
     - 19.29 fF
     - 9.9 ps
     - 5.8 ps
   * - ``trk_ready``
     - BUFx2_ASAP7_75t_L
     - 16.24 fF
     - 20.25 fF
     - 9.7 ps
     - 5.2 ps
   * - ``jet_ready``
     - BUFx2_ASAP7_75t_L
     - 7.53 fF
     - 11.53 fF
     - 9.1 ps
     - 5.2 ps
   * - ``pf_out_data``
     - BUFx2_ASAP7_75t_L
     - 0.16 to 10.70 fF
     - 10.16 to 20.70 fF
     - 25.7 to 31.7 ps
     - 12.8 to 18.2 ps
   * - ``pf_out_valid``
     - INVx1_ASAP7_75t_R
     - 5.58 fF
     - 15.58 fF
     - 70.8 ps
     - 30.6 ps
   * - ``cfg_ack``
     - INVx1_ASAP7_75t_R
     - 0.43 fF
     - 4.43 fF
     - 46.5 ps
     - 22.7 ps
   * - ``cfg_err``
     - INVx1_ASAP7_75t_R
     - 0.41 fF
     - 4.41 fF
     - 31.1 ps
     - 13.4 ps
   * - ``cfg_rdata``
     - BUFx2_ASAP7_75t_L
     - 0.10 to 0.72 fF
     - 4.10 to 4.72 fF
     - 10.4 to 12.2 ps
     - 5.5 to 5.6 ps

At zero external load the outputs have that much more setup slack and less
hold slack. The tag outputs then read 62.0 ps of setup slack at SS instead of
52.1 ps and ``pf_out_*`` 210.7 ps instead of 148.7 ps. The worst output hold
is then 24.8 ps at FF on ``pf_out_data``, against the 37.4 ps above, so every
output also meets hold without a load. The scan outputs carry no timed path in
func mode and are not listed.

In func mode ``scan_en`` must be held at 0. The scan ports then carry no timed
path.


Timing models
=============

The Liberty models are written for func mode at SS (0.63 V, 100 C) and at FF,
one corner to a session. They hold the arcs below and no power data.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Arcs
   * - read inputs of ``trk_*`` and ``jet_*``, ``tag_ready``, ``pf_in_*``
     - setup and hold against the rising edge of ``clk``
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - setup and hold against the rising edge of ``cfg_clk``
   * - every functional output
     - clock-to-output from the rising edge of ``clk``, or of ``cfg_clk``
       for ``cfg_ack``, ``cfg_err`` and ``cfg_rdata``
   * - ``rst_n``, ``cfg_rst_n``
     - setup against the clocks of their synchronisers
   * - ``clk``, ``cfg_clk``
     - minimum and maximum clock tree paths
   * - scan ports, the 106 unread track-word bits
     - none

The models leave OCV to the chip, are characterised at zero slew at the pins
and have no source latency. The capacitance of an output pin in the models is
the block's own net on that pin (up to 16.6 fF on ``trk_ready``). Each
clock-to-output table is indexed by the total load on the output, and assumes
that the chip's analysis counts the pin's own capacitance into it, as OpenSTA
does.

The clock-to-output arcs of the hand-off models also contain the func SDC's
output loads. The views session reads the SDC with its loads, and the SDC's
arrival query computes every output net's delay with 4 fF (10 fF on
``pf_out_*``) on it. ``write_timing_model`` sets the port loads aside before it
builds the tables, but it starts from those delays. At zero chip load a table
therefore gives the block's delay into the SDC's load, and at any chip load it
is later than the block by about the delay that the SDC's load adds (table
under Port timing). A chip that times the block with its own loads at these
ports sees the outputs later by that much, which is pessimistic for setup at
the receiving registers and optimistic for their hold by as much (up to 6 ps
on the tag outputs at FF). To time the outputs exactly, the chip should give
these ports only the load that it adds beyond the SDC's.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Hand-off model, no chip load
     - Setup, SS
     - Setup, FF
     - Clock-to-output, SS
     - Clock-to-output, FF
   * - track link
     - 73.6 ps
     - 7.3 ps
     - 600.9 ps
     - 361.8 ps
   * - jet link
     - 77.8 ps
     - 6.3 ps
     - 582.3 ps
     - 352.7 ps
   * - tag link
     - 47.8 ps
     - 34.6 ps
     - 657.0 ps
     - 378.3 ps
   * - pass-through
     - −15.8 ps
     - −27.9 ps
     - 531.7 ps
     - 315.6 ps
   * - register port
     - 5,162.1 ps
     - 5,138.1 ps
     - 285.0 ps
     - 152.6 ps

Each figure is the worst over the interface's ports, measured from the clock
pin. The same timing on ``clk`` with the driving cells of the func SDC, a
BUFx4 at the clock pin with a 43 ps slew at SS, is 26 ps later at the outputs
at SS and 11 ps at FF, and its input setup is up to 21 ps and 9 ps smaller.
These figures come from separate OpenSTA sessions on the layout of run
signoff-split, one corner a session, outside ``make check-views``.

In session output-loads a model was written in the views session's order from
the func SDC without its two ``set_load`` lines. It differs from the hand-off
model in the clock-to-output arcs of the 582 functional outputs alone. Its
clock-to-output at no chip load equals, to 0.1 ps, the block's own at zero
external load in the same session terms (no driving cells, OCV or source
latency).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock-to-output, no chip load
     - Hand-off model, SS
     - Without the SDC's loads, SS
     - Hand-off model, FF
     - Without the SDC's loads, FF
   * - track link
     - 600.9 ps
     - 591.7 ps
     - 361.8 ps
     - 356.8 ps
   * - jet link
     - 582.3 ps
     - 573.6 ps
     - 352.7 ps
     - 347.8 ps
   * - tag link
     - 657.0 ps
     - 647.5 ps
     - 378.3 ps
     - 372.8 ps
   * - pass-through
     - 531.7 ps
     - 473.7 ps
     - 315.6 ps
     - 286.5 ps
   * - register port
     - 285.0 ps
     - 240.7 ps
     - 152.6 ps
     - 130.9 ps

Port by port, the hand-off tables are later at SS by 8.6 to 12.2 ps on
``trk_ready``, ``jet_ready``, the tag outputs and ``cfg_rdata``, by 21.4 to
30.2 ps on ``pf_out_data``, 24.4 to 29.7 ps on ``cfg_err``, 44.3 to 44.8 ps on
``cfg_ack`` and 50.7 to 67.4 ps on ``pf_out_valid``, and at FF by about half
as much. The setup and hold arcs of the inputs are the same in both models.


Register port
=============

The register port runs a four-phase handshake on ``cfg_clk``, given under
Register port in the ports and registers document. ``cfg_req`` enters the core
through a two-flop synchroniser in ``clk``, and ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` are held data that the core captures only after it has seen the
synchronised request. The host must hold them until ``cfg_ack`` rises. The
acknowledge returns to ``cfg_clk`` through a two-flop synchroniser, and
``cfg_ack``, ``cfg_err`` and ``cfg_rdata`` come from ``cfg_clk`` registers.

Inside the block the requests are bounded to 4 ns plus one core period from
the ``cfg_clk`` edge, without clock latency, and have no hold check. The models
state that bound as a setup against ``cfg_clk``, which is the 10 ns period
less the bound, plus the block's own delay from the pin to the flip-flop and
its setup time, and as a hold of zero. The chip must time the register port on
``cfg_clk`` only, and must not relate any ``cfg_*`` port to ``clk``.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - Pin
     - Synchronised into
     - Minimum low time
     - Resets
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - links, lanes, store, jet list, jet pipeline, tag FIFO, configuration
       registers
   * - ``cfg_rst_n``
     - ``cfg_clk`` and ``clk``
     - 4 ``cfg_clk`` cycles (40 ns)
     - register port outputs, and the core side of the register port

Both resets are active low and asynchronous at the pin. All resets inside are
synchronous, so the clocks must run while a reset pin is low. Either clock may
stop while neither reset pin is low. A request then waits, and is answered once
both clocks run. The two resets
need no order between them. The host must hold ``cfg_req`` low while
``cfg_rst_n`` is low. The edges at which each reset reaches the outputs are
given under Resets in the ports and registers document. Inside the block
``rst_n`` and ``cfg_rst_n`` are bounded to one core period from the pin to the
first synchroniser stage and have no hold check.

After power-up both resets must be asserted. The block then holds both links
with their readies low, because CTRL.hold resets to 1. The host loads the beam
spot, thresholds, track cuts, working points, sin/cos tables and resolution
tables, and then clears CTRL.hold. The tables survive both resets, so a core
reset alone needs only the registers loaded again before hold is cleared. A
core reset of one instance loses only that instance's regions in flight, and
the neighbours need not be reset with it.


Pass-through
============

``pf_out_*`` follows ``pf_in_*`` by exactly two cycles of ``clk`` in all states
of the block. The two stages have no reset, so they keep flowing through a
reset of this block alone, and the particle-flow block and the sorter lose no
word. For the same reason ``pf_out_valid`` is unknown in simulation until
``pf_in_valid`` has been known for two cycles, and the particle-flow block must
drive ``pf_in_valid`` to a known level from power-up. ``pf_out_data`` holds the
last valid word while ``pf_out_valid`` is low.


Scan
====

The block has 16 chains. In shift mode ``scan_en`` is 1, both clocks run at
100 MHz and all ports are timed to 4 ns. Each ``scan_in`` bit is gated by
``scan_en``, and each ``scan_out`` bit is the AND of ``scan_en`` and its
chain's tail.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 14
     - ``clk``
     - 430 in chains 4, 7, 12, 13 and 14, 431 in the others
   * - 15
     - ``cfg_clk``
     - 38

The chains hold all 6,498 flip-flops. Hold in shift mode is met at every
corner, +2.5 ps at FF and +11.2 ps at SS.


Power
=====

The supply pins are the M9 straps, ``VDD`` and ``VSS``, 1.8 µm wide, with
the rails alternating every 3 µm (the grid given under Power grid in the
plan). The chip takes the strap positions from the abstract.

The static drop is signed off at 2% (14 mV) on each rail with the block fed at
15 assumed bumps, listed below, in a checkerboard centred on the block with
each rail's bumps 50 µm apart on the diagonal. Each bump is taken as a 16 µm
square pad, centred on its point, that lands on every M9 strap of its rail
beneath it. The pads and their vias down to M9 belong to the chip, above the
block's own layers. The chip's bump map must feed at least these pads, and
with another map the drop must be analysed again, because the figure depends
on where the pads fall: a ``VSS`` pad stands 2 µm from the centre of the
jet-list regfiles, the block's largest load, and the nearest ``VDD`` pad 33 µm
from it. Any drop in the chip's grid above the pads is not included. The
analysis adds 1.5 mW for each 256x32 SRAM and 2.0 mW for each 64x64 regfile to
the macros' own Liberty power. ``make bumps`` writes the feed points from the
power grid into ``signoff/djt_bumps.toml``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rail
     - Pad centres (x, y) in µm from the block's south-west corner
   * - ``VDD``
     - (26.22, 48.47), (61.57, 13.11), (61.57, 83.82), (96.93, 48.47),
       (132.29, 13.11), (132.29, 83.82), (167.64, 48.47)
   * - ``VSS``
     - (26.22, 13.11), (26.22, 83.82), (61.57, 48.47), (96.93, 13.11),
       (96.93, 83.82), (132.29, 48.47), (167.64, 13.11), (167.64, 83.82)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-first-pass (first grid)
     - signoff-split
   * - static drop, ``VDD``
     - 6.18% (43.3 mV), over the limit
     - 1.68% (11.8 mV), at the jet-list regfiles
   * - static drop, ``VSS``
     - 9.41% (65.9 mV), over the limit
     - 1.02% (7.2 mV), at the jet-list regfiles
   * - power in the workload (estimate)
     - 47.9 mW
     - 47.7 mW

The signoff-first-pass drop was measured with the first grid, fed at one point for
each bump.


Estimates
=========

The SRAM and regfile views of the kit are typical-only, and sign-off derates
their delays by 10%. The following figures rest on them and are estimates:
every path through a macro inside the block (lane table reads, register port
table reads and jet-list reads), the power in the workload, which counts the
macros' own power and the assumed 1.5 and 2.0 mW on top, and the static drop,
which is driven by that power. No port path passes through a macro, so the
port slack and the models' arcs do not rest on the macro views.


Hand-off views
==============

``make gds views`` builds every view of release 1.1 from its final routed
database into ``build/djt/``, ``make tag-sum`` builds those of release 1.2
into ``build/djt_tag_sum/``, and ``make compact`` those of release 2.0 into
``build/djt_compact/``, with the same file names. The GDS and the netlist
of each are the ones that sign-off's LVS and equivalence judged for that
release (``files.gds`` and ``files.odb`` in ``signoff/djt.toml``,
``signoff/djt_tag_sum.toml`` and ``signoff/djt_compact.toml``). A chip takes
one set whole.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Release
     - Tag word bits 25:18
     - Views
   * - 1.1
     - max
     - ``build/djt/final.gds``, ``build/djt/views/``
   * - 1.2
     - sum bits 11:4
     - ``build/djt_tag_sum/final.gds``, ``build/djt_tag_sum/views/``
   * - 2.0
     - sum bits 11:4
     - ``build/djt_compact/final.gds``, ``build/djt_compact/views/``

Release 1.2 changes no cell, port, pin shape or clock-tree cell, so the two
abstracts and pin orders are equal. The netlists differ in the D pins of the
eight tag registers, the SPEF and GDS in the 16 rerouted nets, and the Liberty
tables by at most 0.4 ps. The SDC views of the two releases may name another
register of the same mean clock arrival as the reference pin of the port
budgets. The block's own timing figures in these notes are those of release
1.1. In ``make tag-sum-check-views`` of run eco-tag-sum, release 1.2's port
figures lay within 0.4 ps of release 1.1's at every port and both corners.

``runs/release_digest.txt`` holds the SHA-256 digest of each release's final
database, GDS and views as signed off (release 1.1 from run signoff-split,
release 1.2 from run signoff-tag-sum, release 2.0 from run signoff-compact).
The GDS is hashed without the dates in
its library and structure headers and the SPEF without its ``*DATE`` line.
``make check-release`` compares a build with them, file by file. A rebuild
from the sources can differ from the release and still sign off (record
Release 1.2: tag word change in metal alone, section Clean run), so a chip
should take the set whose digests match.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - View
     - Content
     - File
   * - GDS
     - full layout, the SRAM and regfile macros as empty cells
     - ``final.gds``
   * - abstract LEF
     - outline, pins, supply straps and obstructions
     - ``views/djt.lef``
   * - Liberty, SS
     - timing model at 0.63 V, 100 C, func mode
     - ``views/djt_ss.lib``
   * - Liberty, FF
     - timing model at the fast corner, func mode
     - ``views/djt_ff.lib``
   * - netlist
     - gate-level Verilog without taps and fill
     - ``views/djt.v``
   * - SPEF
     - parasitics extracted from the final layout
     - ``views/djt.spef``
   * - SDC, func
     - func mode constraints as signed off, written out by OpenROAD
     - ``views/djt_func.sdc``
   * - SDC, shift
     - shift mode constraints as signed off, written out by OpenROAD
     - ``views/djt_shift.sdc``
   * - pin order
     - signal pins by edge, counterclockwise from the south-west corner
     - ``views/djt.pins``

The macros' layouts are not in the kit, so the chip's GDS merge must supply
fakeram7_256x32 and fakeregfile_64x64.

``make check-views`` reads the views back, and ``make signoff`` runs it after
the views are built. It fails when any of the following does not hold.

* OpenROAD reads the abstract and both models. Each signal pin lies on one
  edge, on a layer across that edge, on the side that the plan gives it, and
  as the pin order view lists it. The supply pins are on M9, M1 to M8 are
  obstructed over the outline except around the pins, and no obstruction
  reaches a pin.
* The models have the pins of the abstract and the arcs listed under Timing
  models, against the clock of each interface. Timed through a chip netlist
  that holds the block, each interface's worst setup and clock-to-output in
  the model agree within 2 ps with the block's own timing at the same corner.
  The block's figures come from OpenSTA on the final layout and its SPEF with
  the func SDC, without driving cells, OCV and source latency, so any
  difference larger than rounding is a fault of the model. The check sets the
  output loads to zero only after the SDC's arrival query, where the setting
  does not take effect (under Port timing). Its block figures therefore carry
  the SDC's loads as the models do, and the check does not find the loads in
  the models' arcs.
* The netlist view is the signed-off database's own netlist without fill and
  taps, the GDS and SPEF views are the signed-off files, and the netlists of
  synthesis and of the layout have the abstract's signal pins.
* KLayout reads the GDS, its one top cell is the abstract's macro, its outline
  is the abstract's, and every pin of the abstract has its label in the GDS on
  the pin's layer and within its shape.

``make check-views-fault`` passes only when the check fails on a copy of the
abstract with one west pin moved to the east edge, on a copy of the GDS
without one pin label, and on the FF model read in place of the SS one.


Release 2.0
===========

Release 2.0 is the compact derivative: release 1.2's function, the same ports,
clocks, budgets and pin edges, in a smaller outline (Currant-DJT plan, Compact
derivative, release 2.0). Its views are built by ``make compact`` into
``build/djt_compact/``, with the same file names as those of releases 1.1 and
1.2, and signed off by ``signoff/djt_compact.toml``. A chip takes one set
whole. A chip that takes release 2.0 instead of release 1.2 sees the
following changes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.2
     - Release 2.0
   * - outline
     - 193.86 × 96.93 µm
     - 177.12 × 88.56 µm
   * - pass-through pins, west and east
     - y = 1.12 to 49.64 µm, about 95 nm apart
     - y = 1.12 to 41.29 µm, about 78 nm apart
   * - north and south pins
     - in the plan's shares of the edge
     - the same shares of the shorter edge, so every x differs
   * - supply straps on M9
     - 1.8 µm, rails every 3 µm
     - the same pitch over the smaller outline
   * - assumed bump pads
     - ``signoff/djt_bumps.toml``
     - ``signoff/djt_compact_bumps.toml``, 15 pads in the same checkerboard
   * - timing models
     - ``build/djt_tag_sum/views/``
     - ``build/djt_compact/views/``, from the derivative's own layout

The layers, the pin order and the edge of each port are those of release 1.2,
so a chip netlist needs no change, but its floorplan and routing to the block
do. Every figure of release 2.0's layout, its timing models included, is its
own, since the layout shares no cell position with release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2 (signoff-tag-sum)
     - release 2.0 (signoff-compact)
   * - setup at SS, hold
     - +2.3 ps, +2.5 ps
     - +1.1 ps, +6.3 ps
   * - port registers from the mean clock arrival at SS
     - 39.3 ps
     - 43.6 ps
   * - static drop, VDD and VSS
     - 1.68%, 1.02%
     - 1.38%, 0.91%
   * - power in the workload
     - 47.7 mW
     - 47.2 mW

In release 2.0 the worst ``VDD`` point is at the high jet-list regfile, and the
drop holds for the pads of ``signoff/djt_compact_bumps.toml``. Its clock
latency at SS is 327.4 ps in run signoff-compact, against 328.2 ps for release
1.2 in run signoff-tag-sum, so a chip that balances its clock to release 1.2's
latency needs no change there. Clean rebuilds of release 2.0 give the
released final database, GDS and views byte for byte (runs
compact-repeat-b-clear and clean-three-levels-clear). Its final database
holds no pin-access points of the router, which a detailed route computes
again when it needs them.

Not checked
===========

* No chip-level router has been run on the abstract.
* The models' hold arcs are checked for presence only. No model is written
  for shift mode, whose timing the chip takes from the shift SDC.
* The models do not follow the slew of the chip's clock at the clock pins.
* The chip's own merge of the macro layouts and its DRC and LVS with them.
* The drop is analysed for the bump map listed under Power alone.
* The hand-off models' clock-to-output arcs contain the SDC's output loads
  (under Timing models). The figures without them come from a model written
  in session output-loads, which is not a hand-off view, and no chip-level
  timing has been run with either model and a chip's own loads.
* The output loads were read in func mode at SS and FF only.
