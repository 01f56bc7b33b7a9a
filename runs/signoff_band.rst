=====================
Release sign-off run
=====================

Run signoff-band is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
the repository with an empty build folder, with the pass-through band, the
upper grid and the closure steps of run band-48. It is the release 1.0 build.

How the run went
================

The run was started at commit d61a57e and stopped and started again five
times, each time keeping the stages already built, which ``make`` recognises
by the content of their inputs. No file that a kept stage reads changed
between the first start and commit ee33f11, so every stage's database is the
one that ee33f11 builds:

* after placement, three times in the clock-tree stage, to take the early
  beam spot registers (a28c03a), the balance against derated arrivals with
  the repair after the moves (3698be3) and the ECO stage's settings (15b2dbf);
* in the global route stage, to take the repair of the scan enable tree
  (89a8ef1). The ECO's extraction in a session of its own (c0202a4) came in
  before the ECO stage ran;
* once the first verdict was in, from the ECO stage, to take the repair of the
  nets near the slew limit (ee33f11), with ``signoff/pending`` emptied.

Tool lines, first verdict
=========================

.. code-block:: text

   place: 48491 cells, 6611.6 um2, utilization 47.1% (cells, taps and macros over the core)
   place: setup at SS, WNS -3.3 ps, TNS -9.2 ps
   cts: clock slew at SS worst 51.0 ps at clkbuf_0_clk/A, 0 of 9292 clock-tree pins over 60 ps
   cts: 4870 hold buffers, 497.0 um2, 6.54% of 7599.7 um2 of cells
   cts: setup at SS, WNS -35.2 ps, TNS -112.7 ps, worst at u_lane0.product_part[43]_reg/D -35.2
   route: global route, 0 congested gcells
   route: repaired, setup at SS, WNS -24.9 ps, TNS -563.7 ps
   route: repaired, hold at FF, WNS 2.8 ps, TNS 0.0 ps
   route: detailed route, 0 violations
   eco: routed, setup at SS, WNS -48.9 ps, TNS -1182.0 ps
   eco: pass 1, 74 failing endpoints, 543 cells swapped to SLVT
   eco: patched, setup at SS, WNS 1.2 ps, TNS 0.0 ps
   eco: patched, hold at FF, WNS 3.6 ps, TNS 0.0 ps

   OPEN  electrical  fail slew/func/SS: 8 pins over; worst _58291_/A1 0.3231 ns (at most 0.32)
   SIGNOFF FAIL djt (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks;
   open: electrical

The six checks that failed did so only because ``signoff/pending`` still held
their rows from run signoff-first-pass: each passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-first-pass
     - signoff-band, first verdict
   * - setup, func, SS
     - −84.2 ps
     - +1.2 ps
   * - hold, worst of both modes and all corners
     - −48.0 ps (shift, SS)
     - +3.6 ps (FF)
   * - port skew at SS
     - 57.8 ps, 110 of 1,350 over
     - 41.5 ps, 0 over
   * - clock slew, sign-off (TT) and own check (SS)
     - 92.6 ps and 114.1 ps
     - 52.5 ps and 54.4 ps
   * - IR drop, VDD and VSS
     - 6.18% and 9.41%
     - 1.68% and 1.02%
   * - router markers, DRC markers, LVS
     - 1,547, 188, 82 shorts
     - 0, 0, pass
   * - slew at SS
     - 42 pins over, 508.6 ps
     - 8 pins over, 323.1 ps
   * - ports without a buffer
     - 80
     - 0
   * - cells, SLVT share, hold buffers
     - 55,406, 9.7%, 7.38%
     - 55,667, 10.6%, 6.57%
   * - power in the workload
     - 47.9 mW
     - 47.7 mW

The own checks of the same invocation passed: floorplan and scan targets on the
placed database, clock
slew at SS and FF in both modes (54.4 ps at SS, 0 of 9,292 pins over), scan
shift through 16 chains, Vt mix and hold buffers, four-state, the views'
read-back, and each fault test.

The 8 pins over the slew limit load one net of a BUFx6f repair buffer and the
flops that it drives. The ECO stage now swaps the driver of any net whose pins
read over 310 ps for its SLVT twin. On this routed database it swapped two
drivers, and the worst net went from 330.0 to 320.6 ps by the ECO's own
extraction.

Final verdict
=============

The invocation from the ECO stage (ee33f11) swapped the two drivers and ran
finish, GDS, views and ``signoff run`` again. Every check passed but
electrical:

.. code-block:: text

   eco: 2 drivers of slow nets swapped to SLVT
   eco: place8638 still drives pins at 320.6 ps
   eco: patched, setup at SS, WNS 1.2 ps, TNS 0.0 ps
   eco: patched, hold at FF, WNS 3.6 ps, TNS 0.0 ps

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst _58291_/A1 0.3224 ns (at most 0.32)
           fail slew/shift/SS: 7 pins over; worst _58291_/A1 0.3224 ns (at most 0.32)
   SIGNOFF FAIL djt (not signed off): 27 passed; failed: electrical

The 7 pins are loads of net8637, which the BUFx6f repair buffer place8638
drives to 33 pins. The SLVT twin took 0.7 ps off at the sign-off's far pin.
The swap is all that the ECO can do without routing again, and the
global-route repair, which could have split the net, keeps no margin under the
limit. The item was then listed in ``signoff/pending`` and ``signoff run
--record`` repeated on the same build:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN djt (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The own checks of the invocation all passed: floorplan and scan targets (20 of
20, on the placed database), clock slew (54.4 ps at SS and 53.0 ps at FF in both modes, 0 of 9,292
pins over), scan shift (16 chains, 7,010 bits compared), Vt mix (SLVT 10.6% of
55,667 cells) and hold buffers (6.57% of cell area), four-state, the latency
assertion's fault test and the views' read-back, with every fault test failing
as it should.

Not run: a second full ``make signoff`` from a clean checkout at ee33f11 in
one invocation. The stages kept across the restarts had unchanged inputs, so
such a run builds the same databases if the tools repeat themselves at eight
threads, which was not checked.

Placement by unit
=================

``runs/placed_units.png`` is drawn by ``flow/unit_image.py`` from the placed
database of this run. Flip-flops and macros keep their unit's name, and every
other cell takes the unit of the nearest named cell over nets of up to 16
pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Colour
     - Unit
   * - blue
     - track link (``u_trklink``)
   * - dark green, light green
     - lanes 0 and 1 (``u_lane0``, ``u_lane1``)
   * - red
     - track store (``u_store``)
   * - orange
     - issue (``u_issue``)
   * - purple
     - gather crossbar (``u_gather``)
   * - brown
     - jet list (``u_jetlist``)
   * - pink
     - reduction (``u_reduce``)
   * - olive
     - cut network (``u_cut``)
   * - cyan
     - tag FIFO (``u_tagfifo``)
   * - mid grey
     - register port and configuration (``u_cfg``)
   * - light orange
     - pass-through stages (``u_passthru``)
   * - dark grey, pale grey
     - macros, cells reached from no unit

Each lane has cells beside its SRAM pair in the north and a second group in
the south-east, and the ``u_cfg`` registers stand in two groups, in the
south-west and the south-east. The store fills the centre under the jet list, and the crossbar
runs across it from the jet list southwards. The reduction, cut network and
tag FIFO lie in the south-west of centre, over the tag pins. The two stage
columns stand at the west and east edges of the band.
