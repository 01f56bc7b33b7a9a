=================================
Corridor depth and beam spot copy
=================================

Two changes were tried beside the release run and judged at placement or at
the clock-tree stage. Neither was kept, and the committed design has neither.

Deeper pass-through corridor
============================

Run place-corridor-32 rebuilt the floorplan with ``CORRIDOR_DEPTH=32`` and
``PASS_COLUMN_DENSITY=0.5`` (25 µm and 0.6 committed), to give the west stage
column more horizontal tracks, since every marker left by the trial router
lay in that column (record Route of the first trees). The columns came out
11.8 × 32.1 µm and 15.5 × 32.1 µm. Placement then reported:

.. code-block:: text

   place: 47773 cells, 6613.0 um2, utilization 47.1% (cells, taps and macros over the core)
   place: setup at SS, WNS -439.6 ps, TNS -4223.3 ps

against −25.7 ps with the committed corridor. The worst endpoints were the
lane 1 beam-spot products (``u_lane1.x_sine_low``), which start at the beam
spot registers in ``u_cfg`` at the south-west and end in lane 1 at the
north-east, and which the deeper corridor lengthened. The run was stopped
before the clock trees, so its congestion was not measured.

Beam spot copy in each lane
===========================

Run lane-beam-copy added a copy of ``beam_x`` and ``beam_y`` inside each lane,
loaded from the register-port copy on every cycle, so that the stage 3
products start next to the lane. The beam spot changes only while the block
is idle, so the copy changes no result. The testbench passed on it (10 runs),
and placement improved from −25.7 ps to −3.9 ps (TNS −42.2 ps) for 894 more
cells. After the clock trees, setup was −67.3 ps (TNS −2,016.1 ps), worst at
``u_lane1.y_cosine_low``, against −26.3 ps in run cts-ports. The copy moved
the wire out of the path but not the skew: it sits on the ungated clock,
while the stage 3 products are captured on the lane's gated stage clock,
which the tree delivers earlier. The change was not kept, and the RTL stayed
frozen.

Not run: routing of either change.
