=====================================
Clock slew and port-register balance
=====================================

The first trees (run cts-depth-72) left clock slew up to 131.6 ps at SS and
164 north-link registers outside the 44 ps window around the mean clock
arrival. Run cts-ports is the clock-tree stage that followed, on the same
placed database. It was first exercised step by step from a checkpoint taken
after the trees were built (``cts_tree.odb``), and then run whole as part of
``make signoff``.

Causes
======

* ``clock_tree_synthesis`` put the 184 clock gates on their own tree and
  clustered them four at a time within 92 µm, so one leaf buffer drove gates
  far apart. One net of the register tree also spanned 145 µm, from
  x = 43.6 µm to 188 µm, with a pass-through flip-flop at its far end.
* ``ICGx1`` drove the root buffer of its own subtree, a ``BUFx24``, at 98 ps.
* The gated branches came out later than the free ones, so the registers
  behind the link and pass-through gates were late, and their inputs then
  needed hold cells against the zero minimum input delay.

Changes
=======

* Gates are clustered within 20 µm (``CTS_GATE_CLUSTER_DIAMETER``).
* A gate whose output or a pin that it drives is over 60 ps steps up through
  ``ICGx2`` to ``ICGx5``.
* Clock pins still over the limit get a repeater halfway to their group, up
  to four passes, before and after the port step.
* A late port register moves to a buffer of its own on a higher net of its
  branch. A gated one cannot pass its gate, so the gate moves. Two rounds of
  moves are followed by a round that only delays the registers that ended up
  too early.

The step reports of the stage:

.. code-block:: text

   cts: 2 clock gates upsized
   cts: tree pass 1, 28 clock pins over 60 ps given 12 repeaters, 0 buffers under gates resized
   cts: clk at ss, mean latency 333.7 ps over 6460 registers, 280.6 to 419.9 ps
   cts:   trk_*      113 registers,  -53.1 to  +11.5 ps from the mean, 28 outside 44 ps, 0 inputs late
   cts:   pf_in_*    513 registers,  -40.4 to  +31.6 ps from the mean, 0 outside 44 ps, 385 inputs late
   cts: clock slew at SS worst 53.9 ps at clkbuf_leaf_22_clk_regs/A, 0 of 9220 clock-tree pins over 60 ps

The round that only delays found no register below the window, yet the report
after the last slew repair pass shows 28 track-link registers 44 to 53 ps
before the mean at SS. Between the two, that pass added 14 repeaters and
resized seven buffers under clock gates. The cause has not been traced
further, and these registers stay outside the window in this run.

Before and after
================

Figures at SS unless marked, before timing repair except where stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-depth-72
     - cts-ports
   * - worst clock slew (ps)
     - 131.6
     - 53.9
   * - clock-tree pins over 60 ps
     - 47 of 9,132
     - 0 of 9,220
   * - ``trk_*`` registers outside the window, SS / FF
     - 43 / 0
     - 28 / 0
   * - ``jet_*`` registers outside the window, SS / FF
     - 121 / 0
     - 0 / 0
   * - north-link input registers after the mean, SS
     - 171
     - 0
   * - ``tag_*``, ``pf_in_*``, ``pf_out_*`` registers outside the window
     - 0
     - 0
   * - hold buffers after repair
     - 5,363 (7.16%)
     - 5,121 (6.85%)
   * - setup after repair, WNS / TNS (ps)
     - −14.8 / −71.7
     - −26.3 / −250.8

Tried and dropped
=================

Moving every clock gate whose registers averaged more than 20 ps after the
mean (85 gates) brought all port registers inside the window, with 64 of the
pass-through inputs still late, and cut the hold buffers to 4,824 (6.47%).
It also took time from every path into the moved registers, and setup after
repair fell to −53.5 ps (TNS −817.8 ps), worst at ``u_lane1.x_sine_low``. The
step was not kept, because the move is blind to the paths on either side of
the gate.

Open
====

* 385 pass-through input registers still arrive after the mean, up to 31.6 ps
  at SS and 18.3 ps at FF, inside the window. Their gates cannot move further
  without taking their earliest registers out of the window.
* The worst setup path starts at ``u_cfg.beam_y`` behind the register-port
  write gate, clocked 95 ps after the mean, and ends in the lane 1 cosine
  product (``u_lane1.y_cosine_low``), which is clocked 52 ps before it.
