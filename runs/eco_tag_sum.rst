===========================================
Release 1.2: tag word change in metal alone
===========================================

Release 1.2 puts bits 11:4 of the significance sum into bits 25:18 of the tag
word, in place of max. It is made on release 1.1's signed-off database
(``build/djt/final.odb``) by the ``tag-sum`` targets, with the RTL, model,
case and testbench changes in ``eco/tag_sum.patch``. Run eco-tag-sum built it
in the working tree on the release 1.1 database of run signoff-split. Run
signoff-tag-sum was ``make signoff SIGNOFF_ARGS=--record`` in the same tree at
7de7783, and signed off both releases. Run clean-tag-sum, the same command on a
fresh clone, did not reach sign-off (see Clean run).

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
1.1.

Run signoff-tag-sum rebuilt nothing of release 1.1 but its eco stage, whose
new report line reads WNS +2.3 ps (it had printed −885.1 ps), and which wrote
the same eco.odb byte for byte. It printed:

.. code-block:: text

   SIGNOFF PASS djt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS djt_tag_sum: 30 passed; not applicable: antenna, rebuilt, levels, record

``record`` is not applicable in a run with ``--record``, which wrote release
1.2's rows into ``runs/signoff.csv``. The sign-off slack of the two releases
differs by at most 0.4 ps in any mode and corner (hold in shift mode at SS
+10.9 ps against +11.2 ps). The own checks on the new layout passed: floorplan and scan 20 of 20, Vt
mix (SLVT 10.9%, hold buffers 6.56%), views, scan shift, clock slew, four-state
and the latency fault on the patched testbench.

.. figure:: eco_tag_sum.png

   The 8 tag flip-flops and 8 sum inverters (black) and the wires of the 16
   rerouted nets, coloured by layer, over the cells coloured by unit. The max
   nets run north to their compare loads in the cut network. Drawn by
   ``flow/unit_image.py`` from the final database of release 1.2.

Clean run
=========

Run clean-tag-sum was ``make signoff SIGNOFF_ARGS=--record`` in one
invocation on a fresh clone of 879da58, beside the locked limits, at eight
threads. CI ran on the same machine during its first 22 minutes, which ended
with the placement. It did not reach sign-off. Its stages repeated signoff-split's databases up to the
placement (synth.v, floorplan.odb, pdn.odb, scan.odb and placed.odb
byte-identical), but its cts.odb differed although the stage's log lines were
the same. The DEF of the two clock-tree databases differs in one line, the
orientation of one flip-flop (``u_tagfifo.gen_slot[3].slot_word[16]_reg``, S
against FS). A second clean clone started later (run clean-tag-sum-2, at
5ad41aa) differed from signoff-split's in the same way in another cell
(``_56378_``, N against FN). The stage ends with ``detailed_placement`` and
``optimize_mirroring``, which is the likely source, but this was not tested.
From the global route on the figures of clean-tag-sum differed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-split
     - clean-tag-sum
   * - global route, setup TNS at SS
     - −4,177.4 ps
     - −4,267.0 ps
   * - global route repaired, setup WNS at SS
     - −23.2 ps
     - −31.0 ps
   * - eco_route, nets split
     - _06570_, net8637, net10279
     - _06745_, net8663, net10279
   * - ECO, SLVT swaps for setup
     - 637
     - 535

On its layout the ECO stage found net place10053 at 339.4 ps, a net that the
detailed route of eco_route had slowed after the split, and its SLVT twin left
it at 337.3 ps, over the kit's 320 ps. The stage then stopped in OpenSTA, twice
in a row, as its hold pass asked for the paths at FF:

.. code-block:: text

   eco: 535 cells on failing paths swapped to SLVT
   stl_vector.h:1149: ... [with _Tp = sta::TableBlock<sta::Edge>*; ...]: Assertion '__n < this->size()' failed.
   Signal 6 received

Three copies of the stage were tried on this layout, and each stopped in the
same place: one with the timer's arrivals invalidated before each pass (which
wrote release 1.1's eco.odb byte for byte on signoff-split's layout), one
without the clock-tree cell swap that only this layout had, and one that
listed any swap of the RVT cells whose SS and FF views differ in their arcs
(there was none; the SLVT and LVT views agree). The cause was not found in
this session. The steps that need no layout passed
(four-state and latency fault on both releases). This stays open in
``signoff/pending``: the base flow did not repeat exactly from a clean
checkout, for a cause not found, and its ECO stage can stop in OpenSTA and can
leave a net over the slew limit.

Run clean-tag-sum-2, the same command on a fresh clone of 5ad41aa, differed
from signoff-split after the clock trees in one cell's orientation only, and
then repeated its figures: the global route (TNS −4,177.4 ps, repaired −23.2
ps), the same three nets split by eco_route, 637 SLVT swaps, and the ECO's
+2.3 ps and +2.5 ps. It printed ``SIGNOFF PASS djt: 28 passed`` and passed
the views, floorplan and clock-slew checks and their fault tests. Its release
1.2 steps had not ended when this record was written, so the clean-checkout
item stays open.

Not checked
===========

No checksum of release 1.1's GDS is kept, so the change rests on the rebuild
of release 1.1 repeating run signoff-split, which it did in run
signoff-tag-sum. Antennas are not judged on ASAP7. The block has no register
that tells the releases apart.
