===========================================
Net split on the routed layout and sign-off
===========================================

Run signoff-split is the release 1.1 build. It adds the ``eco_route`` stage,
which splits the nets that the global-route repair leaves near the slew limit,
and three steps of the ``eco`` stage, to close the one item that run
signoff-band left open: the slew limit at SS on the loads of one repair
buffer.

The cause
=========

In run signoff-band, net8637, which the BUFx6f repair buffer ``place8638`` of
the placement stage drives, fans one bit of the gather port index
(``u_gather.port_index[44]``) out to 32 loads. It read 330.0 ps at its far
load pins at SS on the routed layout.
The ECO's SLVT swap of its driver brought that to 322.4 ps in sign-off,
against the kit's 320 ps. The global-route repair did not see the net: its
estimate of the net's wire was lower than extraction's. A rerun from the
global route with ``repair_design -slew_margin 5`` (run gr-slew-margin, not
landed) found the same 8 slew violations in its first repair as
signoff-band did, 142 buffers against 141; it was stopped by the end of a
session before its detailed route.

The fix is an ECO on the routed database that splits the net. ``eco_route``
reads the routed layout with extracted parasitics, and for each signal net
whose load pins read over 315 ps at SS it groups the loads into two clusters
by location. The cluster farther from the driver gets a BUFx4f (SLVT) placed
halfway between the driver and the cluster's centre, only the new cell is
legalised, an incremental global route gives the changed nets their guides,
and the detailed route runs again.

Trials on the routed layout of signoff-band
===========================================

Run eco-split-incremental routed only the changed nets among the standing
wires. The split itself went as planned:

.. code-block:: text

   eco_route: net8637 drove 32 pins at up to 330.0 ps; eco_split_017629 (BUFx4f_ASAP7_75t_SL) now drives 18 of them
   eco_route: eco_split_017629 legalised at (114.2, 44.3) um

The detailed route first stopped with DRT-1231 on a pin that the change never
touched (``u_store.gen_bank[1].gen_beat[15].odd_value[7]_reg/SE``, about 28 um
from the new buffer). With that pin's net taken up as well, as the sign-off
command's notes on closing advise for ASAP7, it ran through and ended with 15
markers (9 shorts, 6 spacing and end-of-line markers), every one between one
of the two changed nets and a standing wire near the changed nets' load pins.
The router's later iterations spent no time on them (0 to 5 s each). With the
wires of all 12 nets named in the markers taken up too, a third route ended
with the same 15 markers, and the trial was stopped.

The stage therefore takes up the wires of every net after the incremental
global route and routes them all again on their guides (about 20 minutes at
eight threads, as long as the route stage).

Run signoff-split
=================

``make route`` ran on a fresh clone of the repository (commit 192c7a9, whose
stages up to the route are unchanged in the commit that adds the ECO stages),
and ``make signoff SIGNOFF_ARGS=--record`` then ran in that clone with the
ECO files, ``scripts/signoff`` and ``signoff/pending`` of commit 501d6a9
copied in. The stages up to the route were not
restarted. The ECO stages were started three times, each keeping the stages
before them:

1. ``eco_route`` with the buffer at the centre of the far cluster. This
   routed layout had three nets over 315 ps, against one in signoff-band,
   among them ``_06570_``, a scan output that runs 121 um from the flop
   ``u_cfg.request_data[11]_reg`` to its output gate. A buffer beside the far
   load leaves such a wire as slow as before, so the run was stopped in its
   detailed route and the buffer moved halfway between the driver and the
   cluster's centre.
2. ``eco_route`` and ``eco`` as landed but for the three ``eco`` steps below,
   to the first verdict.
3. ``eco`` with those three steps, to the final verdict, and once more with
   every stage kept, as told under Final verdict.

The stages before the ECO repeat those of signoff-band from the same inputs,
at the same eight threads, but not to the last bit: the placement's figures
are equal, while the clock-tree stage reads TNS −107.6 ps against −112.7 ps,
hold at FF +6.7 ps against +6.6 ps, and one port register more late, and
the routed layout has three slow nets where signoff-band had one.

First verdict
-------------

.. code-block:: text

   eco_route: _06570_ drove 2 pins at up to 352.2 ps; eco_split_017599 (BUFx4f_ASAP7_75t_SL) now drives 1 of them from (99.8, 2.3) um
   eco_route: net8637 drove 32 pins at up to 352.9 ps; eco_split_117600 (BUFx4f_ASAP7_75t_SL) now drives 18 of them from (92.8, 38.0) um
   eco_route: net10279 drove 75 pins at up to 353.8 ps; eco_split_217601 (BUFx4f_ASAP7_75t_SL) now drives 44 of them from (148.3, 58.1) um
   eco_route: wires of 56302 nets taken up, to be routed again on their guides
   eco_route: detailed route, 0 violations          (17,366, 2,477, 1,713, 41, 5, 5, 0 by iteration)
   eco: 0 drivers of slow nets swapped to SLVT
   eco: 530 cells on failing paths swapped to SLVT
   finish: extracted, setup at SS, WNS 0.1 ps, TNS 0.0 ps
   finish: extracted, hold at FF, WNS -0.7 ps, TNS -0.7 ps, worst at u_issue.slot_1[2]_reg/D -0.7

   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.00069 ns (at least 0), u_issue.slot_0[2]_reg/QN to u_issue.slot_1[2]_reg/D
           fail hold/shift/FF: -0.00069 ns (at least 0), u_issue.slot_0[2]_reg/QN to u_issue.slot_1[2]_reg/D
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.045429 ns (at most 0.04445), u_passthru.u_stage2.valid_out_reg/CLK at 0.3736, mean 0.3282
   SIGNOFF FAIL djt (not signed off): 25 passed; failed: slack, clocks

Electrical passed: no pin over the slew limit. The second detailed route cost
what it was expected to cost elsewhere. Hold at FF went from +1.7 ps on the
first routed layout to −0.7 ps (one path: a flop, an INVx1 and a BUFx2 into
the next slot register), and ``pf_out_valid``'s register read 45.4 ps late at
SS behind a leaf that the ECO had already swapped for its SLVT twin. Its
branch buffer drives only it and one beam spot register, which the flow holds
early (plan, Clock trees). Setup closed at +0.1 ps. The own checks of the same
invocation all passed, with clock slew 53.8 ps at SS and 52.8 ps at FF.

Three steps of the ``eco`` stage answer these:

* hold at FF: each path under 1 ps slows down by one cell's RVT twin a pass,
  the buffer, inverter or hold cell nearest the endpoint whose setup slack is
  at least 30 ps. The first trial swapped any cell. In two sessions on the
  ECO database of signoff-band, the ECO's own slack report after two such
  swaps read WNS −849.0 ps, while its list of worst endpoints began at
  +1.2 ps, and the next session stopped on an assertion inside OpenSTA. The
  kit's RVT views for SS and FF differ in their arcs for some cells (HAxp5,
  XOR2, XNOR2; OpenSTA warns STA-1111 as it reads them), so the stage now
  swaps only buffers, inverters and hold cells. A fresh session on the
  database of the first of those trials read +1.2 ps and +3.6 ps.
* port registers: a register still outside the window after the leaf swaps,
  whose leaf is already of the flavour it needs, moves by the nearest buffer
  above it that feeds only port registers (and, for a late one, the registers
  held early), all on the same side of the mean.
* setup at SS: the SLVT swaps now run until no path is under 2 ps, not 0 ps.

Final verdict
-------------

.. code-block:: text

   eco: port register u_passthru.u_stage2.valid_out_reg at +45.4 ps, its branch buffer clkbuf_balanced_1_1011565 now BUFx12_ASAP7_75t_SL
   eco: 637 cells on failing paths swapped to SLVT
   eco: hold pass 1, 1 endpoints under 1 ps at FF, 1 cells swapped to RVT
   finish: extracted, setup at SS, WNS 2.3 ps, TNS 0.0 ps
   finish: extracted, hold at FF, WNS 2.5 ps, TNS 0.0 ps

.. code-block:: text

   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst gen_scan[6].u_scan_out_gate/B 0.2983 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/clk: 0.039307 ns (at most 0.04445), u_passthru.u_stage2.valid_out_reg/CLK
   SIGNOFF PASS djt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   make signoff: 15 passed, 0 failed

The third invocation's verdict step failed although the command printed
SIGNOFF PASS, because ``scripts/signoff`` matched only a bare "SIGNOFF PASS"
line, and the invocation was stopped during the project's checks. The script
now takes the line "SIGNOFF PASS djt: ...", and ``make signoff
SIGNOFF_ARGS=--record`` was run a fourth time on the same build, with every
stage kept (the build step took 2 s). That invocation gave the verdict
above and passed every check of the project:

* views read back (``make check-views``) and its fault test;
* floorplan and scan targets, 20 of 20 items, on the placed database (record
  Floorplan and scan check on the final database);
* clock slew 53.8 ps at SS and 52.8 ps at FF in both modes, 0 of 9,292 pins
  over 60 ps;
* scan shift through 16 chains of 6,498 flip-flops, 7,010 bits compared;
* SLVT 10.9% of 55,633 cells and hold buffers 6.56% of cell area;
* four-state, 0 of 7,384 samples unknown, and the latency assertion's fault
  test;
* each fault test failing as it should.

The lock check had nothing to compare, because the clone has no lock beside
it. ``signoff run signoff/djt.toml --only lock`` in a checkout beside the
locked limits, with the same ``signoff/`` files, passed (2 of 2 items), and CI
compares the lock on every landing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-band
     - signoff-split
   * - verdict
     - OPEN, electrical
     - PASS
   * - slew at SS, worst pin
     - 322.4 ps, 7 pins over
     - 298.3 ps, 0 over
   * - setup, func, SS
     - +1.2 ps
     - +2.3 ps
   * - hold, worst of both modes and all corners
     - +3.6 ps (FF)
     - +2.5 ps (FF)
   * - port skew at SS, TT and FF
     - 41.5, 35.6 and 32.5 ps
     - 39.3, 35.4 and 33.6 ps
   * - clock slew, sign-off (TT) and own check (SS)
     - 52.5 ps and 54.4 ps
     - 52.1 ps and 53.8 ps
   * - IR drop, VDD and VSS
     - 1.68% and 1.02%
     - 1.68% and 1.02%
   * - router markers, DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - cells, SLVT share, hold buffers
     - 55,667, 10.6%, 6.57%
     - 55,633, 10.9%, 6.56%
   * - power in the workload
     - 47.7 mW
     - 47.7 mW

The ECO's own report after its swaps (``eco: patched``) again read a WNS of
−885.1 ps with a worst endpoint of +2.3 ps. The figures above are the finish
stage's, from a fresh session on the same database, and sign-off agrees with
them. The ECO's last report is therefore not to be read after RVT swaps.

``runs/final.png`` is the routed picture of this run. ``runs/placed_units.png``
was drawn from the placed database of signoff-band, which differs from this
run's in the orientation of one flip-flop.

Not checked: whether the full detailed route of ``eco_route`` repeats exactly
from the same database; and a second ``make signoff`` from a clean checkout in
one invocation.
