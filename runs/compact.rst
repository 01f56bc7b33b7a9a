=====================================
Release 2.0: the compact derivative
=====================================

Release 2.0 is release 1.2's function in an outline from 55% starting
utilization, 177.120 × 88.560 µm, laid out from synthesis at level
``djt_compact`` (Currant-DJT plan, Compact derivative, release 2.0). Its flow
is the base's stage scripts with the settings of ``flow/djt_compact.mk``, at
six threads.

Placement trials
================

Run compact-place-1 placed the derivative on release 1.1's grid, and run
compact-place-2 on the grid with M7 straps every 2.7 µm, which the plan's IR
estimate and finding C1 of the Currant-DJT design review asked for. Both were judged at placement,
before any clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.1 (signoff-split)
     - compact-place-1
     - compact-place-2
   * - cells placed
     - 48,491
     - 49,209
     - 49,219
   * - utilization, cells, taps and macros over the core
     - 47.1%
     - 56.9%
     - 56.9%
   * - setup at SS, ideal clocks (WNS, TNS)
     - −3.3 ps, −9.2 ps
     - −10.0 ps, −48.7 ps
     - −5.0 ps, −39.0 ps
   * - global route estimate, congested gcells
     - 0
     - 0
     - 0

The placement estimate of compact-place-2 used 50.9% of M2, 43.5% of M3,
42.1% of M4, 9.8% of M5, 33.8% of M6 and 0.6% of M7, against 54%, 46%, 46%,
11%, 30% and under 1% expected in the plan. The clean clone's placed layout
(``runs/compact_placed.png``) and its final layout by unit
(``runs/compact_final_units.png``) show the same arrangement of units as
release 1.1's, with the track store in the centre and the crossbar under the
regfiles.

Development run compact-1
=========================

Run compact-1 continued compact-place-2 in the working tree through the clock
trees, the global and detailed route and the ECO stages, to find what the
smaller outline breaks before the clean runs.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Stage
     - release 1.1 (signoff-split)
     - compact-1
   * - clock trees, setup at SS
     - −35.2 ps, TNS −107.6 ps
     - −30.4 ps, TNS −908.5 ps
   * - clock trees, hold at FF
     - +6.7 ps
     - +11.2 ps
   * - hold buffers
     - 4,870, 6.54% of cell area
     - 4,988, 6.67%
   * - clock slew at SS
     - 51.0 ps
     - 50.0 ps
   * - global route, congested gcells
     - 0
     - 0
   * - global route repaired, setup at SS
     - −23.2 ps
     - −37.8 ps
   * - detailed route markers
     - 0
     - 0

The clock-tree stage aims at 8 ps of setup and 14 ps of hold, against 0 and
10 ps in release 1.1, which explains the larger TNS at that point. Three
faults of the ECO stages showed on this layout.

* The net split gave half of a 128-load net to a BUFx4f, which then read
  729 ps at its loads, and a second round split it again to 364 ps. The
  derivative's split takes a BUFx12f, which gave 351 ps on the same net in
  the clean runs.
* The eco stage stopped in OpenSTA (PathExpanded::expand) in its first hold
  pass, which found two paths under the margin. The pass read each path's
  pins after the first path's setup query, which frees the hold paths. It now
  reads all paths' pins first. Release 1.1's hold pass had found a single
  path, so it never met the fault, and its eco stage, rerun with the change,
  wrote the same eco.odb byte for byte.
* After six setup passes, ``u_lane0.y_cosine_high[23]`` stood at −10.2 ps,
  since the next worst path to it, from ``u_cfg.beam_y[8]``, took over once
  the first one's cells were swapped. With twelve passes it reached −0.8 ps,
  with every cell of the path on SLVT. The path's launch register sits on the
  ungated tree at 358.8 ps, 68 ps after its capture register, so only the
  clock tree can close it.

.. code-block:: text

   Startpoint: u_cfg.beam_y[8]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane0.y_cosine_high[23]_reg
                         358.8  358.8   clock network delay (propagated)
                               1141.4   data arrival time
                         290.8 1179.8   clock network delay (propagated)
                                -0.8   slack (VIOLATED)

The single-load net ``scan_in_gated[15]`` (the chain 15 scan-in gate to its
first flop) read 336.7 ps after the route. The net split leaves single loads
alone, and the SLVT twin of its AND2 gate brought it to 317.6 ps, 2.4 ps under
the kit's limit.

Clean runs
==========

Runs compact-repeat-a and compact-repeat-b are ``make compact`` on two fresh
clones, ``/var/cache/djt-build/ra/main`` and
``/var/cache/djt-build/repeat_compact_longer_folder/main``, at six threads, side
by side with other runs on the machine. They started at 7d00fc9. Each was
stopped when its eco_route stage started and restarted at 37d1ad5 (the
BUFx12f split), and again when its eco stage started, at b715439 (the hold
pass fix and twelve setup passes). Each restart reran only the stage whose
inputs had changed. The flow repeat record gives the comparison of the two
builds.

Both clean builds gave the same layout, GDS and views. Their stage logs were
the same except for the mirror count of ``optimize_mirroring`` in the place
stage (16,679 and 16,680), which the mirror session then undoes. The ECO stages of the clean layout went as on compact-1, with the
stronger split buffer:

.. code-block:: text

   eco_route: eco_split_6_net18627 drove 64 pins at up to 351.0 ps; eco_split_718628 (BUFx12f_ASAP7_75t_SL) now drives 31 of them from (89.9, 80.7) um
   eco_route: no net to split after round 2
   eco: gen_scan\[15\].u_scan_in_gate still drives pins at 318.5 ps
   eco: pass 12, 3 failing endpoints, 0 cells swapped to SLVT
   eco: patched, setup at SS, WNS -0.1 ps, TNS -0.1 ps, worst at u_lane0.y_cosine_high[23]_reg/D -0.1

Run compact-repeat-a-signoff, ``signoff run signoff/djt_compact.toml`` on
compact-repeat-a's build in its clone, read the same:
``fail setup/func/SS: -0.000101 ns, u_cfg.beam_y[4]_reg/QN to
u_lane0.y_cosine_high[23]_reg/D; 1 of 13488 endpoints miss``, with every
other check passing, IR drop and DRC included. The path was all SLVT, and its
launch register sat on a leaf (``clkbuf_port_2_112597``, a BUFx12 of LVT) that
clocks the 16 ``u_cfg.beam_y`` registers alone, which the clock-tree stage
holds early. The eco stage now swaps such a leaf for its SLVT twin when a path
from one of its registers is still under the margin (``ECO_EARLY_LEAVES``,
off at the base level). Rerun from the eco stage, the leaf became a BUFx12 of
SLVT and the path +1.1 ps:

.. code-block:: text

   eco: clkbuf_port_2_112597, the leaf of u_cfg.beam_y\[4\]_reg, now BUFx12_ASAP7_75t_SL
   eco: 1 leaf clock buffers of registers held early swapped
   eco: patched, setup at SS, WNS 1.1 ps, TNS 0.0 ps, worst at u_lane0.y_cosine_high[23]_reg/D 1.1

The eco stage and the stages after it were rerun at 3e692c5 on
compact-repeat-a's build in the working tree and in compact-repeat-b's clone,
and the two again gave the same final DEF, GDS and views.

Sign-off
========

Run signoff-compact is ``signoff run signoff/djt_compact.toml --record`` in
the working tree at 3e692c5, on compact-repeat-a's build with the eco stage
and those after it rerun. It printed ``SIGNOFF PASS djt_compact: 29 passed``,
with frozen, antenna, rebuilt and levels not applicable, and recorded its
figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 155 s
   PASS  electrical   13 of 13 items passed, 154 s
   PASS  ir           2 of 2 items passed, 384 s
   PASS  clocks       16 of 16 items passed, 542 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS djt_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks on the final layout all passed in the working tree:
``make compact-check-floorplan`` (20 of 20 items, 54.8% at floorplan and
63.5% placed), ``compact-check-clock-slew`` (51.7 ps at SS and 47.2 ps at FF,
0 of 9,182 pins over 60 ps in both modes), ``compact-scan-shift`` (16 chains,
6,498 flops), ``compact-vt-mix`` (SLVT 9.8% of 56,291 cells, hold buffers
6.71% of cell area), ``compact-four-state`` and ``compact-latency-fault``,
``make compact-check-views``, and each fault target failed its bad input as
it should (``compact-check-views-fault`` among them).

Against release 1.2
===================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2 (signoff-tag-sum)
     - release 2.0 (signoff-compact)
   * - die
     - 193.86 × 96.93 µm, 18,790.8 µm²
     - 177.12 × 88.56 µm, 15,685.7 µm²
   * - core
     - 18,167.4 µm²
     - 15,116.5 µm²
   * - utilization at floorplan, placed, final
     - 45.9%, 47.1%, 53.0%
     - 54.8%, 56.9%, 63.9%
   * - cells
     - 55,633
     - 56,291
   * - cell area
     - 7,683.3 µm²
     - 7,720.5 µm²
   * - wire, M2 / M3 / M4 / M5 / M6 / M7
     - 102.2 / 144.4 / 125.6 / 26.4 / 49.2 / 0.5 mm
     - 84.5 / 131.1 / 113.9 / 28.5 / 58.8 / 0.9 mm
   * - wire in all
     - 448.3 mm
     - 417.7 mm
   * - setup at SS, hold (worst corner)
     - +2.3 ps, +2.5 ps
     - +1.1 ps, +6.3 ps
   * - worst slew (limit 320 ps)
     - 298.3 ps at SS, 298.8 ps at FF
     - 318.5 ps at SS, 291.4 ps at FF
   * - port registers from the mean arrival (limit 44.45 ps)
     - 39.3 ps at SS
     - 43.6 ps at SS
   * - IR drop, VDD and VSS
     - 1.68%, 1.02%
     - 1.38%, 0.91%
   * - power in the workload, leakage
     - 47.7 mW, 0.91 mW
     - 47.2 mW, 0.91 mW
   * - SLVT share of cells
     - 10.9%
     - 9.8%
   * - hold buffers
     - 6.56% of cell area
     - 6.71% of cell area

The worst slew is the single-load scan-in net of chain 15, 1.5 ps under the
limit, and the port-register figure is ``u_passthru.u_stage2.valid_out_reg``,
0.9 ps inside the window. Both are margins that a rebuild's spread can cross.

Margins of the repair targets
=============================

Rebuilds of release 1.1 that all signed off spread by 2.3 ps of setup (+2.3
to +4.6 ps), 2.9 ps of hold (+0.3 to +3.2 ps) and 32 ps of worst slew (283.9
to 315.9 ps). The released flow's last repairs aim at 2 ps of setup and 1 ps
of hold, and split nets over 315 ps and swap drivers over 310 ps, against the
limit of 320 ps. Each of these targets leaves less margin than the spread, so
the verdict of a rebuild can turn on it: hold (1 ps of target against 2.9 ps
of spread) and slew (5 ps against 32 ps) most of all.

The derivative's flow aims further at each stage.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - release 1.1
     - release 2.0
     - spread seen
   * - setup, clock trees and global route
     - 0 ps
     - 8 ps
     -
   * - hold, clock trees and global route
     - 10 ps
     - 14 ps
     -
   * - setup, eco stage
     - 2 ps
     - 6 ps
     - 2.3 ps
   * - hold, eco stage
     - 1 ps
     - 5 ps
     - 2.9 ps
   * - net split after routing
     - 315 ps
     - 300 ps
     - 32 ps
   * - driver swap to SLVT
     - 310 ps
     - 295 ps
     - 32 ps

The slew targets leave 20 to 25 ps to the limit, short of the 32 ps spread,
and a single-load net is not split at all. The setup target is not reached
where a path is all SLVT, as on run compact-1's worst path.

The spread above comes from rebuilds that parted at the mirror step. Release
2.0's flow mirrors in an order of its own, and its three clean builds, at
three paths of different length, gave the same layout and figures (see Clean
three-level run). A rebuild on this machine therefore does not move the
margins. Rebuilds with another OpenROAD build or thread count were not
tried.

Clean three-level run
=====================

Run clean-three-levels is ``make signoff`` in one invocation on a fresh clone
of 4ad6274, beside the locked limits, with an empty HOME. Release 1.1 was
built at eight threads and release 2.0 beside it at six. It took 2 h 41 min
and printed ``make signoff: 38 passed, 0 failed``, with SIGNOFF PASS for djt
(29 passed), djt_tag_sum (31 passed) and djt_compact (30 passed). The steps
and verdicts are copied in ``runs/clean_three_levels.txt``.

.. code-block:: text

   PASS signoff/build (6205 s)
   PASS signoff/signoff-run (637 s)
   PASS signoff/tag-sum-signoff-run (650 s)
   PASS signoff/compact-build (8213 s)
   PASS signoff/compact-signoff-run (683 s)
   make signoff: 38 passed, 0 failed

Each level's figures equal those of its release run: setup +2.3 ps and hold
+2.5 ps for releases 1.1 and 1.2, and +1.1 ps and +6.3 ps for release 2.0,
with 56,291 cells, IR drop 1.38%, port registers 43.6 ps, SLVT 9.8% and hold
buffers 6.71%. The clone's release 2.0 DEF, GDS and views are the released
ones (``release_digest.py check``), and so are release 1.1's and 1.2's GDS
and views. Its ``final.odb`` files differ from the released ones in the
pin-access data alone (record Flow repeat, Databases after the global route).

The finish stage then gained its clear session (33c6b58). Run
clean-three-levels-clear is ``make signoff`` in the same clone at eae84dc,
where only release 2.0's finish, GDS and view stages ran again, and every
check and sign-off run was repeated. In 41 min it printed ``make signoff: 38
passed, 0 failed`` with the same verdicts and figures, and the clone's release
2.0 ``final.odb``, GDS and views matched ``runs/release_digest.txt`` file for
file.
