==========================================
Release 1.2: tag word change in metal alone
==========================================

Release 1.2 puts bits 11:4 of the significance sum into bits 25:18 of the tag
word, in place of max. It is made on release 1.1's signed-off database
(``build/djt/final.odb``) by the ``tag-sum`` targets, with the RTL, model,
case and testbench changes in ``eco/tag_sum.patch``. Run eco-tag-sum built it
in the working tree on the release 1.1 database of run signoff-split, and run
signoff-tag-sum (below) built both releases from a clean checkout.

Plan
====

``eco/plan_change.py`` simulated release 1.1's synthesis, the patched
synthesis and the routed netlist of release 1.1 on the same 256 random words.
Eight register inputs change, and the layout carries each new function on one
net already:

.. code-block:: text

   plan: 14606 register, macro and port inputs compared, 8 change
   plan: u_cut.tag[18]_reg/D moves from maximum[0] to one of 1 nets (_43219_); 1 nets carry the inverse
   ...
   plan: u_cut.tag[25]_reg/D moves from _08997_ to one of 1 nets (_43211_); 1 nets carry the inverse
   plan: the change is made in metal alone, 8 pins reconnected

Each new net is the output of the INVx1 after the QN pin of a
``u_reduce.sum`` flip-flop. The ECO script checked the premises on the
database and moved the pins:

.. code-block:: text

   eco: u_cut.tag\[18\]_reg/D moves from maximum\[0\] (8 loads left) to _43219_, driven by _83589_ (INVx1_ASAP7_75t_SL) 28.4 um away
   eco: u_cut.tag\[24\]_reg/D moves from maximum\[6\] (1 loads left) to _43213_, driven by _83583_ (INVx1_ASAP7_75t_SL) 35.7 um away
   eco: 8 pins reconnected, the wires of 16 nets taken up

The goals of ``signoff/djt_tag_sum.toml`` were set from this plan before the
runs: no cell added and at most 16 nets rerouted.

Routing the changed nets
========================

Trial route-all-trial ran ``detailed_route`` on the whole reconnected database
with the 16 nets' wires taken up (four threads). Its first iteration found 47
to 56 markers among standing wires, and after five minutes it stopped with
DRT-1231 on ``u_store.gen_bank[0].gen_beat[19].even_value[16]_reg/SE``, a pin
that the change does not touch. It would have redrawn other nets as well.

``eco/route_nets.py`` therefore routes the 16 nets in a scratch copy of the
database, in which every other net's wires (2,409,186 shapes of 56,292 nets)
are routing obstructions, and then copies the new wires into an untouched copy,
which is written. With the held nets made special instead, the router
finished without violations but the session failed at or after its end in five
of seven runs (twice out of memory, once DRT-0300, twice a segmentation
fault). With their instance pins left unconnected instead, two
runs gave byte-identical databases:

.. code-block:: text

   route_nets: 56292 nets held, 2409186 wire shapes made obstructions
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route of the changed nets, 0 violations

The 16 nets took 482 µm of wire and 624 vias. The whole ``eco`` stage takes
about 2 minutes at eight threads. The finish stage, GDS and views are release
1.1's scripts on the new database.

Sign-off
========

Run eco-tag-sum, ``signoff run signoff/djt_tag_sum.toml``, passed every check
but ``record``, which had no row for the level yet (30 passed; not applicable:
antenna, rebuilt, levels). Its frozen check read:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass placement: 0 changes
           pass base_layers: 0 changes
   PASS  goals        5 of 5 items passed
           pass cells_added: 0 (at most 0)
           pass nets_rerouted: 16 (at most 16)

``equiv`` proved the final netlist against the patched synthesis, and ``rtl``
proved 582 of 582 outputs and 6,370 of 6,504 register next states against the
patched RTL (the rest on 64 random runs of 20,000 cycles, with no difference).
The patched testbench passed on the patched RTL and on both netlists, and the
fault ``tag_word_max`` (release 1.1's tag line in the patched copy) failed it
with ``BENCH FAIL tag word 042c2000, expected 04002000``. ``make
tag-sum-plan-fault``, run by hand, showed the plan script refusing a layout that
differs from its released synthesis at the eight tag inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (signoff-split)
     - Release 1.2 (eco-tag-sum)
   * - cells, SLVT share, hold buffers
     - 55,633, 10.9%, 6.56%
     - 55,633, 10.9%, 6.56%
   * - setup at SS, WNS
     - +2.3 ps
     - +2.3 ps
   * - hold at FF, WNS
     - +2.5 ps
     - +2.5 ps
   * - worst pass bit (``u_cut.tag[1]``), setup at SS
     - 14.4 ps
     - 14.3 ps
   * - tag bits 25:18, setup at SS
     - 662.8 ps (from max)
     - 550.8 ps (from sum)
   * - tag bits 25:18, hold at FF
     - 31.3 ps
     - 33.6 ps
   * - nets rerouted, cells added
     -
     - 16, 0
   * - routing markers, DRC, LVS
     - 0, passed, passed
     - 0, passed, passed

The worst setup and hold endpoints of the block are the same as in release
1.1. The own checks on the new layout passed: floorplan and scan 20 of 20, Vt
mix (SLVT 10.9%, hold buffers 6.56%), views, scan shift, clock slew, four-state
and the latency fault on the patched testbench.

.. figure:: eco_tag_sum.png

   The 8 tag flip-flops and 8 sum inverters (black) and the wires of the 16
   rerouted nets, coloured by layer, over the cells coloured by unit. The max
   nets run north to their compare loads in the cut network. Drawn by
   ``flow/unit_image.py`` from the final database of release 1.2.

Not checked
===========

No checksum of release 1.1's GDS is kept, so the change rests on the rebuild
of release 1.1 repeating run signoff-split, which it did in run
signoff-tag-sum. Antennas are not judged on ASAP7. The block has no register
that tells the releases apart.
