==========================================
Pass-through band, upper grid and closure
==========================================

Run signoff-first-pass left every router marker, DRC marker and short in the
west stage column of the 25 µm corridor, and a static drop of 9.4% at the
jet-list regfiles. The floorplan and the grid were therefore redesigned
together (Pass-through band, Power grid and IR drop in the plan). Run band-48
took the new floorplan from the synthesized netlist of signoff-first-pass to a
detailed route, to judge it before the release run.

Pass-through band
=================

The band is 48.6 µm deep. The stage columns are 11.1 µm (west) and 14.6 µm
(east) wide at 35% density, and the 513 pins of each edge stand 95 nm apart,
alternately on M4 and M6. The floorplan stage printed:

.. code-block:: text

   floorplan: stage column west, 521 cells 189.1 um2 in 11.124 x 48.600 um
   floorplan: stage column east, 1546 cells 248.9 um2 in 14.634 x 48.600 um
   floorplan: corridor 12.204 to 178.146 um east, 48.600 um deep, at most 70% cells

The first placement ended at −289.1 ps, worst at ``u_lane1.y_cosine_low``,
although timing repair had reached +0.1 ps. The second global placement runs
with the column fences lifted, so it had filled the columns' free rows with
lane 1 logic, and the legaliser then moved those cells out by up to 22.2 µm.
A hard blockage now covers each column while the rest is placed. The second
placement:

.. code-block:: text

   place: 822 port buffers
   place: 48491 cells, 6611.6 um2, utilization 47.1% (cells, taps and macros over the core)
   place: setup at SS, WNS -3.3 ps, TNS -9.2 ps
   place: global route estimate, 0 congested gcells

The 822 port buffers are the BUFx2 that the flow now puts at every switching
port but the clocks. At the clock-tree stage setup was −37.3 ps and hold
buffers took 6.02% of cell area. The full global route found no congested
gcell, against 322 in signoff-first-pass, all of which had stood in the west
column.

Beam spot registers
===================

After the global route's repair, setup was −84.6 ps at SS, worst at
``u_lane1.y_cosine_high[22]_reg``. The path starts at ``u_cfg.beam_y[7]_reg``,
which hangs on the ungated register tree behind five BUFx24 delay buffers
(clocked at 450 ps with the platform's clock RC), and ends on the lane 1 stage
3 gate's tree (280 ps). The 170 ps between them is the cause, not the wire.
The clock tree stage now holds the ``u_cfg.beam_*`` registers to the early side
of the mean, as it does the link ingress registers.

Port registers and clock slew
=============================

Band-48 built the trees to 48 ps at SS (12 ps under the limit, kept for
routing). Its final slew repair, which came after the port-register balance,
left the track and jet ingress registers up to 60.4 ps early at SS. Moving the
repair ahead of the balance in the first release attempt left them 56.0 ps
early, and the balance's moves left 61 clock pins over 60 ps (140.3 ps at
their nets). The balance had compared derated register arrivals with a plain
mean, and so read them about 20 ps later than sign-off does. It now compares
them with the mean of the same derated arrivals, repairs the slew again after
its moves, and ends with a round that only delays.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - signoff-first-pass
     - band-48
     - change
   * - placement setup at SS
     - −25.7 ps
     - −3.3 ps
     - band and blockage
   * - congested gcells at global route
     - 322
     - 0
     - band
   * - setup at SS after global-route repair
     - −43.8 ps
     - −84.6 ps
     - beam spot skew, fixed after the run

Routing, ECO and a partial sign-off
===================================

Band-48's detailed route ended clean, against 1,547 markers in
signoff-first-pass:

.. code-block:: text

   Completing 100% with 12543 violations.      (iteration 0; 17,027 before)
   Completing 100% with 2106 violations.       (iteration 1; 4,438 before)
   route: detailed route, 0 violations

The first ECO script resized and buffered cells and then routed the changed
nets again. Tried on the routed layout of signoff-first-pass, its detailed
route began with 2.3 million violations in its first iteration and was
stopped. The ECO stage now only swaps cells for their SLVT twins, which have
the same footprint and pins, so no wire changes. On band-48 it swapped 569
cells on failing setup paths and took setup at SS from −66.1 to −26.4 ps
(13 endpoints, all lane 1 beam-spot products, whose fix came after this run).

``signoff run --only`` on band-48 (placement, grid, parasitics, slack, clocks,
electrical, routing, drc, lvs, power, ir) found two faults of the flow itself:

* Routing, DRC and LVS failed with 15,469 M2 minimum-area markers and
  thousands of corner-spacing markers, although the router had left none.
  The ECO had written its database after ``extract_parasitics``, which drops
  the router's patches. The ECO now extracts in a session of its own. Run
  again on the same routed layout, routing, drc and lvs passed.
* Electrical failed on 6,747 scan-enable pins at 250 ns of slew: the port
  buffer that the placement stage put on ``scan_en`` drove every scan-enable
  pin, and the repair at placement did not see the net behind it. The global
  route stage now repairs the scan-enable tree with the case analysis lifted.

The same partial run passed ir, with VDD at 1.68% (11.8 mV) and VSS at 1.02%
(7.2 mV) at the jet-list regfiles, against 6.18% and 9.41% in
signoff-first-pass, and power (47.8 mW), grid, placement and parasitics, and hold in both modes at every
corner. Clocks failed on port skew at SS (63.2 ps, registers early), which the
balance fix above addresses. ``scripts/check_clock_slew.tcl`` read 51.8 ps at
SS in func mode on the final layout, 0 of 9,310 clock-tree pins over 60 ps.
