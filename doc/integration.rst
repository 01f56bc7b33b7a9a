==============================
Currant-DJT integration notes
==============================

Currant-DJT is a hard block, one instance per detector sector and six on the
chip. It sits between the track finder and the sorter. Track words and jet rows
come in on the north edge, tag words leave on the south edge, and the
particle-flow block's bus passes through from the west edge to the east edge.
Each instance is configured through a separate register port. The function, the
floorplan and the budgets are given in the Currant-DJT plan, and the port
behaviour in the Currant-DJT ports and registers document.


Clocks
======

The block has two clock pins, both on the south edge. ``clk`` is the core clock
at 1.125 GHz (889 ps) and ``cfg_clk`` the register port clock at 100 MHz,
asynchronous to ``clk``. In scan shift both run at 100 MHz. Functional
outputs on ``clk`` come from registers, and port registers are clocked within
the plan's skew window of the tree's mean arrival. The Liberty models give the
insertion delay of each tree. In run signoff-first-pass the mean arrival at the
registers was 333.5 ps at SS, 252.4 ps at TT and 206.6 ps at FF on ``clk``, and
65.0 ps, 48.9 ps and 39.6 ps on ``cfg_clk``.


Resets and start-up
===================

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Both are active
low and asynchronous at the pin, and each is synchronised inside the block
into each domain that it resets. All resets inside are synchronous, so the
clock must run while a reset pin is low, for at least the minimum length given
in the plan. The two resets need no order between them. The host must hold
``cfg_req`` low while ``cfg_rst_n`` is low.

After power-up both resets must be asserted. The block then holds both links
with their readies low, because CTRL.hold resets to 1. The host loads the beam
spot, thresholds, track cuts, working points, sin/cos tables and resolution
tables, and then clears CTRL.hold. The tables survive both resets. A core
reset alone returns the registers to their reset values, so they must be
loaded again before hold is cleared.

A core reset of one instance loses only that instance's regions in flight. The
neighbours need not be reset with it. The pass-through keeps running through
both resets.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Ports
     - Neighbour
   * - north
     - ``trk_*`` (word 0 pins to the west, word 1 pins to the east) and
       ``jet_*`` (between them)
     - track finder, jet finder
   * - south
     - ``clk``, ``rst_n``, ``tag_*``, ``cfg_*`` (south-west), ``scan_*``
     - tag receiver, host
   * - west
     - ``pf_in_valid``, ``pf_in_data``, on the south part of the edge
     - particle-flow block
   * - east
     - ``pf_out_valid``, ``pf_out_data``, on the south part of the edge
     - sorter

The pin counts per edge and the tracks they use are given under Floorplan in
the plan. The block writes its pin order as a hand-off view.


Port timing
===========

The port budgets are given under Budgets in the plan. They count from the mean
clock arrival at the block's port registers, and input hold is checked against
a minimum input delay of zero. The neighbours must meet the outside share. The
block is timed with the following drivers and loads at its ports.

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

In func mode ``scan_en`` must be held at 0. The scan ports then carry no timed
path.


Pass-through
============

``pf_out_*`` follows ``pf_in_*`` by two cycles of ``clk`` in all states of the
block. The two stages have no reset, so they keep flowing through a reset of
this block alone and the particle-flow block and the sorter lose no word. For
the same reason ``pf_out_valid`` is unknown in simulation until ``pf_in_valid``
has been known for two cycles, and the particle-flow block must drive
``pf_in_valid`` to a known level from power-up. ``pf_out_data`` is meaningful
only while ``pf_out_valid`` is high.


Scan
====

The block has 16 chains. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``cfg_clk``, and each chain's ``scan_in`` and ``scan_out`` bit is gated by
``scan_en``. In shift mode ``scan_en`` is 1, both clocks run at 100 MHz and
all ports are timed to 4 ns.


Power
=====

The supply pins are the M9 straps. Signals stay on M1 to M7. The static drop is
signed off at 2% on each rail with the block fed at bump points every 50 µm on
each rail over its M9 straps, so the chip grid must feed those points. Any drop
in the chip's grid above them is not included. The analysis adds 1.5 mW for
each 256x32 SRAM and 2.0 mW for each 64x64 regfile.


Hand-off views
==============

``make gds views`` builds every view from a clean checkout into ``build/djt/``.
The Liberty models are written one corner to a session from the mode's SDC
without its driving cells, because with both corners loaded the fast model
would take the slow clock-to-output, and a driving cell would be counted into
every arc. The views of run signoff-first-pass come from a layout that is not
signed off (see ``signoff/pending``).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - Content
     - File
   * - GDS
     - full layout, the SRAM and regfile macros as empty cells
     - ``final.gds``
   * - abstract LEF
     - outline, pins and obstructions
     - ``views/djt.lef``
   * - Liberty, SS
     - timing model at 0.63 V, 100 C
     - ``views/djt_ss.lib``
   * - Liberty, FF
     - timing model at the fast corner
     - ``views/djt_ff.lib``
   * - netlist
     - gate-level Verilog without taps and fill
     - ``views/djt.v``
   * - SPEF
     - parasitics extracted from the final layout
     - ``views/djt.spef``
   * - SDC
     - constraints of the func mode as written by OpenROAD
     - ``views/djt.sdc``
   * - pin order
     - signal pins by edge, counterclockwise from the south-west corner
     - ``views/djt.pins``

The macros' layouts are not in the kit, so the chip's GDS merge must supply
them.

Timing figures through the SRAMs rest on a typical-only SRAM model and are
estimates.
