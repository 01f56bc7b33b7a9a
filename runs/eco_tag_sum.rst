===========================================
Release 1.2: tag word change in metal alone
===========================================

Release 1.2 puts bits 11:4 of the significance sum into bits 25:18 of the tag
word, in place of max. It is made on release 1.1's signed-off database
(``build/djt/final.odb``) by the ``tag-sum`` targets, with the RTL, model,
case and testbench changes in ``eco/tag_sum.patch``. Run eco-tag-sum built it
in the working tree on the release 1.1 database of run signoff-split. Run
signoff-tag-sum was ``make signoff SIGNOFF_ARGS=--record`` in the same tree at
7de7783, and signed off both releases. Run clean-tag-sum-3, the same command
on a fresh clone of e1e08dc, signed off both releases on a rebuild of release
1.1 that differs from signoff-split's (see Clean run).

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

``make signoff`` was run on fresh clones of main, each beside the locked
limits, with an empty HOME and at eight threads. Other work ran on the
machine beside each of them.

.. list-table::
   :header-rows: 1
   :widths: 17 9 44 30

   * - Run
     - Commit
     - Release 1.1 build, against signoff-split's
     - Outcome
   * - clean-tag-sum
     - 879da58
     - the same up to placed.odb; cts.odb with one flip-flop mirrored
       (``u_tagfifo.gen_slot[3].slot_word[16]_reg``, FS against S), and
       another layout from then on (global route TNS −4,267.0 ps against
       −4,177.4 ps; eco_route split ``_06745_``, ``net8663`` and
       ``net10279``)
     - release 1.1's eco stage stopped in OpenSTA; no verdict (continued as
       clean-tag-sum-eco-fix below)
   * - clean-tag-sum-2
     - 5ad41aa
     - cts.odb with one cell mirrored (``_56378_``, FN against N), which a
       later stage turned back: its final DEF, GDS and every view equal the
       release's (``make check-release``: only final.odb differs)
     - SIGNOFF PASS djt (28 passed) and djt_tag_sum (30 passed); the session
       stopped before its last six project checks, which were then run by
       hand in the same clone and passed
   * - clean-tag-sum-3
     - e1e08dc
     - placed.odb with one flip-flop mirrored
       (``u_store.gen_bank[0].gen_beat[4].even_value[7]_reg``, FS against
       S), and another layout from then on
     - SIGNOFF PASS djt (29 passed) and djt_tag_sum (31 passed), and "24
       passed, 0 failed" for the project's checks on both layouts, in 3 h 49
       min
   * - clean-tag-sum-4
     - 5b52e6f
     - the same up to placed.odb; cts.odb with clean-tag-sum's mirrored
       flip-flop
     - stopped by hand in its route stage, to leave the machine to the
       record and CI

The steps and verdicts of clean-tag-sum-3 are copied in
``runs/clean_tag_sum_3.txt``.

So a clean checkout does not always rebuild release 1.1's layout. In each run
the databases split at ``optimize_mirroring``, the last step of the place
stage (clean-tag-sum-3) or of the clock-tree stage (the others). The log lines
before it are the same, and the step's own report differs by one instance:
15,592 cells mirrored at placement in clean-tag-sum-3 against 15,593 in
signoff-split, and 19,711 (clean-tag-sum, clean-tag-sum-4) or 19,713
(clean-tag-sum-2) in the clock-tree stage against 19,712. The step was rerun
in sessions of their own (session mirror-probe): each read signoff-split's
placed.odb or cts.odb, set every mirrored cell back to its row's orientation
at the same place, which gave the stage's "HPWL before" to the 0.1 µm, and ran
``optimize_mirroring``. Three such sessions on placed.odb wrote the same DEF,
which is clean-tag-sum-3's placement to the line and differs from
signoff-split's in its mirrored flip-flop. On cts.odb the session's DEF is
clean-tag-sum-2's clock-tree placement to the line. So the step gives one
result when it runs alone, and another at times inside a stage. The cause
and the fix that release 2.0's flow carries were found later and are given in
the Flow repeat record (Cause, Fix). The fix is not applied to release 1.1,
whose placement would change by one flip-flop, so this stays in
``signoff/pending``.

A layout that differs can still sign off. Run clean-tag-sum-3's release 1.1
split two nets in eco_route (``_06570_`` and ``net8637``) and swapped 591
cells to SLVT, against three and 637 in signoff-split. Its sign-off read setup
+4.6 ps at SS and hold +3.2 ps at FF, worst slew 315.9 ps at FF (limit 320),
clock slew 54.8 ps at SS and 54.4 ps at FF in the project's check, IR drop
1.68% and 1.02%, SLVT 10.8% of 55,636 cells, hold buffers 6.56% and 47.75 mW.
Its ``record`` item compared these figures with ``runs/signoff.csv`` and
passed. Release 1.2 was built on it with the same plan (the same 8 pins to the
same nets): frozen 7 of 7 with 0 changes, 0 cells added, 16 nets rerouted,
setup +4.6 ps and hold +3.2 ps. Of the release digests, only the two LEF
views and the two pin lists match its build (``make check-release``): it is
another layout, signed off, and not the released one. The released layout is
signoff-split's.

On clean-tag-sum's layout two faults of the ECO stages showed, and both are
fixed in 5b52e6f:

* The eco stage stopped in OpenSTA at its first hold query after the SLVT
  swaps, in every session and at four threads too:

  .. code-block:: text

     eco: 535 cells on failing paths swapped to SLVT
     stl_vector.h:1149: ... [with _Tp = sta::TableBlock<sta::Edge>*; ...]: Assertion '__n < this->size()' failed.
     sta::Path::prevArc ... sta::PathExpanded::expand ... sta::Properties::getProperty(sta::PathEnd*, ...)

  Invalidating the arrivals before each pass, leaving out the clock-tree
  swap, and a listing of RVT cells whose SS and FF views differ in their arcs
  (none was swapped; the SLVT and LVT views agree) did not avoid it. With
  the delays invalidated (``sta::delays_invalid``) before the hold passes,
  the stage completed (session eco-crash-probe: setup +2.3 ps, hold +0.1 ps
  at FF in its own report); ``sta::network_changed`` lost the constraints.
  ``flow/eco.tcl`` now calls it there.
* Net ``net10052`` (driver ``place10053``) read under the split limit before
  eco_route's detailed route and 339.4 ps after it, and its SLVT twin left it
  at 337.3 ps, over the kit's 320 ps. ``flow/eco_route.tcl`` now extracts the
  routed database again and splits a net still over 315 ps in a second
  round.

Run clean-tag-sum-eco-fix continued clean-tag-sum's clone from its routed
database with these two stages at four threads: the second round split
``net10052`` (79 loads, 40 to the new buffer) and routed with 0 violations,
and the eco stage swapped 525 cells to SLVT (setup +2.9 ps, hold +0.3 ps at
FF in its report). ``signoff run signoff/djt.toml`` on it printed ``SIGNOFF
PASS djt: 29 passed``: setup +2.9 ps, hold +0.3 ps, worst slew 283.9 ps at
FF, IR drop 1.68% and 1.02%, and ``make vt-mix`` on its final database read
SLVT 10.6% of 55,640 cells and hold buffers 6.56%. Its release 1.2 and the
other project checks were not run on it.

On signoff-split's layout both stages, rerun in the working tree at eight
threads, wrote eco_routed.odb and eco.odb byte for byte as before (the second
round found no net to split), so the release is unchanged, and so are the
records of runs signoff-split and signoff-tag-sum.

Not checked
===========

``runs/release_digest.txt`` holds the digests of the releases' databases,
GDS and views as signed off in the working tree (release 1.1 from run
signoff-split, release 1.2 from run signoff-tag-sum, and later release 2.0
from run signoff-compact), and ``make
check-release`` compares a build with them. A clean checkout need not rebuild
that release 1.1 (see Clean run), and release 1.2 is made on whatever release
1.1 the build holds. Antennas are not judged on ASAP7. The block has no
register that tells the releases apart.
