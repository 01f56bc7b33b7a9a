========================
Route of the first trees
========================

Run route-first-trees took the database of cts-depth-72 (the first clock
trees) through ``flow/route.tcl`` on eight threads, to learn where routing
stands before the trees were reworked.

Global route
============

In the first attempt the global router kept dropping the non-default rule of
one clock net after another, with ten extra iterations each:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_passthru.u_stage1.gen_group\[2\].group_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_passthru.u_stage1.gen_group\[0\].group_clk

The run was stopped and repeated with the rules taken off every net. The trees
are now built with ``-apply_ndr none``. The second attempt reported:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              430482        201476           46.80%             6 /  0 / 438
   M3              581581        240086           41.28%             0 /  3 / 81
   M4              449483        185532           41.28%             4 /  0 / 213
   Total          2521811        789591           31.31%            12 /  8 / 862
   route: global route, 297 congested gcells
   route: global route, setup at SS, WNS -43.9 ps, TNS -3225.1 ps
   route: repaired, setup at SS, WNS -74.7 ps, TNS -936.8 ps
   route: repaired, hold at FF, WNS -11.9 ps, TNS -87.9 ps

The congestion map showed the hot spots over the two pass-through stage
columns. The worst setup paths ran from ``pf_in_data`` to the first stage
through three ``HB4xp67`` hold cells (330 ps at SS). They were there because
the first trees clocked the pass-through input registers up to 20 ps after the
mean at FF, so every input with its zero minimum delay needed hold repair, and
the cells crowded the west column.

Detailed route
==============

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Elapsed
   * - 0
     - 21,085
     - 11 min
   * - 1
     - 4,634
     - 12 min
   * - 2
     - 4,643
     - 9 min
   * - 3
     - 1,948
     - 7 min
   * - 4 to 7
     - 1,711, 1,533, 1,495, 1,392
     - 3 to 4 min each

Peak memory was 21.7 GB. Every marker of the report after iteration 5 lay
inside x = 10 to 20 µm and y = 0 to 30 µm, at the east side of the west stage
column. The run was stopped in iteration 8.

Changes that followed
=====================

* Trees without non-default rules.
* Input port registers moved onto the early side of the mean at the tree
  stage, so that the pass-through inputs need few hold cells (run cts-ports).
* Detailed routing capped at 20 iterations, so that a crowded corner cannot
  hold up the rest of the flow, and what is left is reported.

Not checked: timing after detailed routing, and the later stages, which this
run did not reach.
