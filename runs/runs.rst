====
Runs
====

Each row is one run of the flow, named by its record below. WNS and TNS are
setup at SS (0.63 V, 100 C) with 5% OCV and 27 ps uncertainty, and hold is the
worst of FF in func mode before routing and of every corner and mode in the
sign-off run. Clocks are ideal before the clock trees and propagated after
them. Overflow counts congested gcells, from the placement stage's estimate
before the clock trees and from the full global route after them. DRC counts
the detailed router's markers. Cells are standard cells without taps, fill and
macros, and area is their area in µm².

.. list-table::
   :header-rows: 1
   :widths: 20 20 9 9 9 8 8 8 9

   * - Run
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - place-nine-bit-store
     - placed (depth 64)
     - 31,898
     - −44.4
     - −175.9
     - −11.8
     - 0
     -
     - 4,378
   * - place-cuts-in-reduction
     - stopped in repair (depth 64, 72)
     -
     - −230, −253
     -
     -
     -
     -
     -
   * - place-depth-48
     - placed
     - 40,202
     - −4.9
     - −52.1
     - −11.6
     - 0
     -
     - 5,594
   * - place-depth-64
     - placed
     - 46,399
     - −1.0
     - −1.0
     - −11.9
     - 0
     -
     - 6,384
   * - place-depth-72
     - placed
     - 47,871
     - −25.7
     - −64.0
     - −11.9
     - 0
     -
     - 6,631
   * - cts-depth-72
     - clock trees
     -
     - −14.8
     - −71.7
     - 6.5
     -
     -
     - 7,644
   * - route-first-trees
     - detailed route, stopped in iteration 8
     -
     - −74.7
     - −936.8
     - −11.9
     - 297
     - 1,392
     -
   * - cts-ports
     - clock trees
     -
     - −26.3
     - −250.8
     - 4.9
     -
     -
     - 7,629
   * - cts-gate-balance
     - clock trees, not kept
     -
     - −53.5
     - −817.8
     - 6.7
     -
     -
     - 7,614
   * - place-corridor-32
     - placed, not kept
     - 47,773
     - −439.6
     - −4,223.3
     - −11.7
     - 0
     -
     - 6,613
   * - lane-beam-copy
     - clock trees, not kept
     - 48,765
     - −67.3
     - −2,016.1
     - 6.9
     -
     -
     - 7,724
   * - signoff-first-pass
     - global route, repaired
     - 55,406
     - −43.8
     - −664.2
     - 1.7
     - 322
     -
     -
   * - signoff-first-pass
     - routed, sign-off verdict OPEN
     - 55,406
     - −84.2
     - −876.8
     - −48.0
     - 322
     - 1,547
     - 7,702
   * - band-48
     - placed, first try (no column blockage)
     - 48,547
     - −289.1
     - −2,909.7
     - −11.8
     - 0
     -
     - 6,621
   * - band-48
     - placed
     - 48,491
     - −3.3
     - −9.2
     - −11.7
     - 0
     -
     - 6,612
   * - band-48
     - clock trees
     -
     - −37.3
     - −563.8
     - 6.4
     -
     -
     - 7,565
   * - band-48
     - global route, repaired
     -
     - −84.6
     - −1,583.0
     - 3.4
     - 0
     -
     -
   * - band-48
     - routed, ECO, partial sign-off
     - 55,910
     - −26.4
     - −177.6
     - 2.6
     - 0
     - 0
     - 7,676
   * - signoff-band
     - placed
     - 48,491
     - −3.3
     - −9.2
     - −11.7
     - 0
     -
     - 6,612
   * - signoff-band
     - clock trees
     -
     - −35.2
     - −112.7
     - 6.6
     -
     -
     - 7,600
   * - signoff-band
     - global route, repaired
     -
     - −24.9
     - −563.7
     - 2.8
     - 0
     -
     -
   * - signoff-band
     - routed, ECO, sign-off verdict OPEN
     - 55,667
     - +1.2
     - 0.0
     - +3.6
     - 0
     - 0
     - 7,688
   * - signoff-split
     - placed
     - 48,491
     - −3.3
     - −9.2
     - −11.7
     - 0
     -
     - 6,612
   * - signoff-split
     - clock trees
     -
     - −35.2
     - −107.6
     - 6.7
     -
     -
     - 7,600
   * - signoff-split
     - global route, repaired
     -
     - −23.2
     - −636.4
     - 3.5
     - 0
     -
     -
   * - signoff-split
     - routed
     -
     - −48.5
     - −709.4
     - 1.7
     -
     - 0
     -
   * - signoff-split
     - ECO, three nets split and routed again
     -
     - −41.3
     - −1,096.3
     - −0.7
     -
     - 0
     -
   * - signoff-split
     - ECO swaps, sign-off verdict PASS
     - 55,633
     - +2.3
     - 0.0
     - +2.5
     -
     - 0
     - 7,683
   * - route-all-trial
     - release 1.2, detailed route of the whole database
     - 55,633
     -
     -
     -
     -
     - stopped (DRT-1231)
     -
   * - eco-tag-sum
     - release 1.2, 8 pins moved and 16 nets routed, sign-off verdict FAIL on
       record alone
     - 55,633
     - +2.3
     - 0.0
     - +2.5
     -
     - 0
     - 7,683
   * - clean-tag-sum
     - release 1.1 from a fresh clone, stopped in the ECO stage
     - 55,633
     - −39.2
     - −640.8
     - −3.2
     - 0
     - 0
     -
   * - signoff-tag-sum
     - both releases, sign-off verdicts PASS and PASS
     - 55,633
     - +2.3
     - 0.0
     - +2.5
     -
     - 0
     - 7,683
   * - clean-tag-sum-2
     - both releases from a fresh clone, sign-off verdicts PASS and PASS
     - 55,633
     - +2.3
     - 0.0
     - +2.5
     -
     - 0
     - 7,683
   * - clean-tag-sum-eco-fix
     - release 1.1 of clean-tag-sum's clone, continued with the fixed ECO
       stages, sign-off verdict PASS
     - 55,640
     - +2.9
     - 0.0
     - +0.3
     -
     - 0
     - 7,685
   * - clean-tag-sum-3
     - both releases from a fresh clone of e1e08dc, another layout of release
       1.1, sign-off verdicts PASS and PASS, make signoff 24 passed
     - 55,636
     - +4.6
     - 0.0
     - +3.2
     -
     - 0
     - 7,685
   * - compact-place-1
     - release 2.0 placed, 177.12 × 88.56 µm, release 1.1's grid
     - 49,209
     - −10.0
     - −48.7
     - −11.9
     - 0
     -
     - 6,659
   * - compact-place-2
     - release 2.0 placed, M7 straps every 2.7 µm
     - 49,219
     - −5.0
     - −39.0
     - −11.6
     - 0
     -
     - 6,663
   * - compact-1
     - clock trees on compact-place-2
     -
     - −30.4
     - −908.5
     - +11.2
     -
     -
     - 7,637
   * - compact-1
     - global route, repaired
     -
     - −37.8
     - −714.1
     - +9.7
     - 0
     -
     -
   * - compact-1
     - eco stage with twelve setup passes
     -
     - −0.8
     - −0.8
     - +6.1
     -
     - 0
     -
   * - compact-repeat-a
     - release 2.0 from a fresh clone, eco stage at 3e692c5
     - 56,291
     - +1.1
     - 0.0
     - +6.3
     - 0
     - 0
     - 7,720
   * - compact-repeat-b
     - release 2.0 from a fresh clone at a longer path, same DEF, GDS and
       views as compact-repeat-a
     - 56,291
     - +1.1
     - 0.0
     - +6.3
     - 0
     - 0
     - 7,720
   * - compact-repeat-a-signoff
     - sign-off of compact-repeat-a's build before the eco stage's leaf swap,
       verdict FAIL (1 of 13,488 endpoints at −0.1 ps)
     - 56,291
     - −0.1
     - −0.1
     -
     -
     - 0
     -
   * - signoff-compact
     - sign-off of compact-repeat-a's build, verdict PASS
     - 56,291
     - +1.1
     - 0.0
     - +6.3
     -
     - 0
     - 7,720
   * - compact-repeat-b-clear
     - compact-repeat-b's build rerun from the finish stage with the clear
       session, and its sign-off, verdict PASS
     - 56,291
     - +1.1
     - 0.0
     - +6.3
     -
     - 0
     - 7,720
   * - clean-three-levels
     - ``make signoff`` on a fresh clone of 4ad6274, release 1.1
     - 55,633
     - +2.3
     - 0.0
     - +2.5
     - 0
     - 0
     - 7,683
   * - clean-three-levels
     - the same run, release 2.0
     - 56,291
     - +1.1
     - 0.0
     - +6.3
     - 0
     - 0
     - 7,720
   * - clean-three-levels-clear
     - ``make signoff`` again in that clone at eae84dc, release 2.0 rebuilt
       from its finish stage
     - 56,291
     - +1.1
     - 0.0
     - +6.3
     -
     - 0
     - 7,720
   * - clean-floorplan-final
     - ``make signoff`` on a fresh clone of 56519ae, release 1.1, floorplan
       and scan check on the final database
     - 55,633
     - +2.3
     - 0.0
     - +2.5
     - 0
     - 0
     - 7,683
   * - clean-floorplan-final
     - the same run, release 2.0
     - 56,291
     - +1.1
     - 0.0
     - +6.3
     - 0
     - 0
     - 7,720

The records:

* `First placement <place_first.rst>`_ (place-nine-bit-store)
* `Track cuts and the reduction stage <place_track_cuts.rst>`_
  (place-cuts-in-reduction)
* `Track-store depth <place_depth.rst>`_ (place-depth-48, -64 and -72)
* `First clock trees <cts_first.rst>`_ (cts-depth-72)
* `Function checks at depth 72 <function_checks.rst>`_ (testbench, coverage
  and mutants)
* `Route of the first trees <route_trial.rst>`_ (route-first-trees)
* `Clock slew and port-register balance <cts_ports.rst>`_ (cts-ports,
  cts-gate-balance)
* `Corridor depth and beam spot copy <closure_trials.rst>`_
  (place-corridor-32, lane-beam-copy)
* `First full sign-off run <signoff_first_pass.rst>`_ (signoff-first-pass)
* `Pass-through band, upper grid and closure <closure_band.rst>`_ (band-48)
* `Release sign-off run <signoff_band.rst>`_ (signoff-band)
* `Net split on the routed layout and sign-off <signoff_split.rst>`_
  (eco-split-incremental, signoff-split)
* `Release 1.2: tag word change in metal alone <eco_tag_sum.rst>`_
  (route-all-trial, eco-tag-sum, clean-tag-sum, signoff-tag-sum,
  clean-tag-sum-2, -3 and -4, clean-tag-sum-eco-fix, sessions mirror-probe and
  eco-crash-probe)
* `Output loads at the ports <output_loads.rst>`_ (session output-loads)
* `Flow repeat <flow_repeat.rst>`_ (flow-repeat-a to -c4, -m, compact-repeat-a
  and -b, compact-repeat-b-clear, sessions odb-pin-access, odb-stage-paths and
  odb-strip)
* `Release 2.0: the compact derivative <compact.rst>`_ (compact-place-1 and
  -2, compact-1, compact-repeat-a and -b, compact-repeat-a-signoff,
  signoff-compact, clean-three-levels and clean-three-levels-clear)
* `Floorplan and scan check on the final database <floorplan_final.rst>`_
  (clean-floorplan-final)

``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote,
for djt in runs signoff-split and signoff-tag-sum (the same figures), for
djt_tag_sum in run signoff-tag-sum and for djt_compact in run signoff-compact.
Later runs are compared with them.
