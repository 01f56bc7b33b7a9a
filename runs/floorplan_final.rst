==============================================
Floorplan and scan check on the final database
==============================================

``scripts/check_floorplan.py`` holds a database to the plan's floorplan and
scan targets: outline, utilization, macros and their keep-outs, pins, routing
and supply layers, and the scan cells, chains, clock domains, order and ends
(20 items). ``scripts/check_floorplan_fault.py`` moves one pin and lists one
``cfg_clk`` flip-flop in chain 0 on a copy of the same database and passes
only when the check fails on both.

What each run read
==================

Before 56519ae, ``scripts/signoff`` ran release 1.1's steps ``floorplan``
and ``floorplan-fault`` as ``make check-floorplan`` and ``make
check-floorplan-fault`` with no database named, and the Makefile gave both
``build/djt/placed.odb``. Every ``make signoff`` before run
clean-floorplan-final therefore held release 1.1's placed database to these
targets, not its routed layout: runs signoff-first-pass, signoff-band,
signoff-split, signoff-tag-sum, clean-tag-sum to clean-tag-sum-4,
clean-three-levels and clean-three-levels-clear. Their "20 of 20 items" for
release 1.1 are figures of the placement (48,491 cells in the released one),
and the about 7,000 cells that the clock trees, the repairs, the port buffers
and the ECO splits add before the final database were not checked there.
Wherever ``make signoff`` built release 2.0 (runs clean-three-levels and
clean-three-levels-clear), its step ``compact-floorplan-fault`` read release
2.0's placed database, while its check ``compact-floorplan`` read the final
one. Release 1.2's step ``tag-sum-floorplan`` read release 1.2's final
database in every run that had it.

At 56519ae, ``make check-floorplan`` and ``make check-floorplan-fault`` read
``CHECKS_ODB``, which is ``build/djt/placed.odb`` unless given, as CI runs
them. ``make signoff`` gives release 1.1's final database to both steps and
release 2.0's final database to both of its steps.

Run clean-floorplan-final
=========================

Run clean-floorplan-final is ``make signoff`` in one invocation on a fresh
clone of 56519ae, beside the locked limits, with an empty HOME, from 02:49 to
06:08 (3 h 20 min). For the first 72 minutes a build of release 1.1 in another
clone ran beside it at eight threads; it was stopped in its detailed route
and is not recorded further. From 05:31 to 05:55 ``.ci/run`` ran in a third
clone, of the same commit, and printed "21 passed, 0 failed". The steps, the
floorplan checks of the three levels and the verdicts are copied in
``runs/clean_floorplan_final.txt``.

Release 1.1's build mirrored 15,593 cells at placement and 19,713 at the
clock trees, and its GDS and views are the released ones
(``release_digest.py check``). Its ``final.odb`` differs from the released
one; in run clean-three-levels that difference was the router's pin-access
data alone (record Flow repeat, Databases after the global route), and this
run's difference was not examined. The check on that final database:

.. code-block:: text

   === signoff/floorplan: make check-floorplan CHECKS_ODB=build/djt/final.odb
   PASS utilization: 45.9% at floorplan with scan flops, 52.6% as placed
   PASS macro_keepouts: 2 um east-west and 2 um north-south around every macro, with no row or cell inside
   PASS scan_chains: 16 chains of 431, 431, 431, 431, 430, 431, 431, 430, 431, 431, 431, 431, 430, 430, 430, 38 flops, every flip-flop in one
   PASS scan_order: the database is stitched as listed, scan_in to scan_out
   check_floorplan: 20 passed, 0 failed
   PASS signoff/floorplan (15 s)
   PASS pf_in_data[0] moved to the north edge: check_floorplan exit 1, reports FAIL pin_sides
   PASS a cfg_clk flop listed in chain 0: check_floorplan exit 1, reports FAIL scan_domains
   check_floorplan_fault: 2 passed, 0 failed
   PASS signoff/floorplan-fault (28 s)

All 20 items pass on release 1.1's final database of 55,633 cells: no cell of
the clock trees, repairs or ECO lies in a macro keep-out, and every one of the
6,498 flip-flops is in its listed chain, stitched in the listed order from
``scan_in`` to ``scan_out``. The utilization item reads the cells as they lie
in the database it is given, here the final one (52.6%, against 46.7% from
``make check-floorplan`` on the same clone's placed database after the run),
though its line says "as placed". The fault test failed the check on both bad
copies of the final database, as it should.

Release 2.0's check read its final database, as before, and passed 20 of 20
items (54.8% at floorplan, 63.5% as the cells lie). Its fault test now reads
the same database and failed the check on each of its three bad copies (a pin
moved north, a ``cfg_clk`` flip-flop listed in chain 0, die and core 10%
wider). Release 1.2's check on its final database passed 20 of 20 items.
Release 1.2's and 2.0's GDS and views, and release 2.0's ``final.odb``, are
the released ones.

The whole invocation printed ``make signoff: 38 passed, 0 failed``, with SIGNOFF
PASS for djt (29 passed, setup +2.3 ps, hold +2.5 ps), djt_tag_sum (31
passed) and djt_compact (30 passed, setup +1.1 ps, hold +6.3 ps), the figures
of the releases.

Not run
=======

The check was not run on the released ``final.odb`` itself, which is not kept
on this machine. The clone's final database has the released GDS and views,
and how it differs from the released database was not examined.
