=========================
Currant-DJT design review
=========================

The plan was reviewed against the requirements before design work began. Each
finding was shown with a concrete failing case, and the Currant-DJT plan was
fixed as given in the table. R1 to R14 come from that review, and S1 and S2
from a second review of the revised plan. T1 to T8 come from a third review,
of the pass-through band and the power grid that replaced the first floorplan
after run signoff-first-pass. That review recomputed the band, the pin pitch
and the grid's drop with a resistor model of the straps. E1 to E10 come from a
fourth review, of the tag word of release 1.2 and of its engineering change on
the layout of release 1.1, made from the requirements and the plan alone. C1
to C5 come from a fifth review, of the plan's section for the compact
derivative of release 2.0. It was made from the requirements and that section
alone, and looked for the commonest failures of floorplan, power, congestion
and pins at the smaller outline. The last column names the testbench
run (``+test=NAME``), the check or the flow run (as named in the table of runs)
that shows the fix, and whether it has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With ``tag_ready`` low, issue stops in mid-region while the track link
       has already taken beats of region r+2. The lanes cannot stall, so those
       beats overwrite entries that the rest of region r still needs.
     - serious
     - A region takes its bank at its first beat, and the bank returns in the
       cycle after the region's last jet is issued. The last read then comes
       at least six cycles before the first write.
     - backpressure, seeds 1 and 2, passed. RTL assertion that the two
       gather reads of jet 15 come before any write to the handed-back bank.
   * - R2
     - The slot figure, taken at the track link over three regions, reads
       3P + D/2. At depth 48 a region period of up to 48 cycles passes, while
       four regions take up to 192 cycles.
     - serious
     - The figure runs from the first tag word of region r to that of region
       r+4, with both links always valid, after the first four regions.
     - workload, passed, 160 cycles at depth 72
   * - R3
     - Hold set in mid-region stopped both links at once. Idle rose, a new
       beam spot was written, and one region mixed two configurations.
     - serious
     - Under hold each link runs on to the later of the two links' last begun
       regions, and idle needs empty lanes and no partly filled bank.
     - hold, passed
   * - R4
     - A table read arriving during a beat takes the single SRAM port from that
       beat's track, or returns undefined data.
     - minor
     - Table reads are performed only while hold and idle are both set, and
       are refused with ``cfg_err`` otherwise.
     - regport, passed
   * - R5
     - Adding both beam-spot products gives 2 mm for a track through a beam
       spot at (1, 0) mm with phi0 of 90 degrees and d0 of 1 mm. The answer
       is 0.
     - minor
     - The correction is d0 − x_bs·sin(phi0) + y_bs·cos(phi0), for the
       convention d0 = x·sin(phi0) − y·cos(phi0).
     - corners, passed. The reference model's own tests
       (``model/test_djt_model.py``), no result recorded yet.
   * - R6
     - After a refused write, ``rst_n`` clears the core's acknowledge while the
       host still holds ``cfg_req``. The core then performs the write it had
       refused.
     - serious
     - The core side of the register port is reset by ``cfg_rst_n``,
       synchronised into ``clk``, and not by ``rst_n``.
     - reset_transfer, passed
   * - R7
     - The readies stay high through the reset synchroniser's cycles. Beats
       taken then are cleared, the next beat counts as the first of a region,
       and all later indices point at the wrong tracks.
     - serious
     - ``trk_first`` and ``jet_first`` mark each region's start, and after a
       core reset each link discards up to the next mark. The reset timing
       counts the synchroniser's cycles.
     - reset_traffic, passed
   * - R8
     - The pass-through has no ready, so clearing its valid flip-flops in a
       reset of this block alone drops the particle-flow block's words.
     - serious
     - The pass-through has no reset.
     - reset_traffic, passed. The four-state reset simulation, not run
       yet.
   * - R9
     - The SI arcs of SDFHx1 ignore SE. After stitching, ``scan_in`` reaches 16
       unconstrained endpoints and ``scan_out`` has no output delay in func
       mode.
     - serious
     - ``scan_in`` and ``scan_out`` are gated by ``scan_en`` in the RTL, and
       func-mode case analysis removes both paths.
     - signoff-first-pass: the constrained and sdc checks passed in func
       mode on the stitched, routed layout, and the scan shift simulation
       passed on its netlist (16 chains, 6,498 flops)
   * - R10
     - Flip-flop area was taken from SDFHx1's width instead of its area. The
       resulting outline would have started near 28% utilization.
     - serious
     - The area is counted from cell areas, and the outline is derived from it
       at 46% and replaced at the first synthesis.
     - place-depth-72, the first synthesis at depth 72. Cells of 6,462.8 µm²
       (flip-flops as SDFHx1) and macros of 1,872.6 µm² give a core of
       191.700 × 94.770 µm at 45.9%, and 47.2% after placement.
   * - R11
     - A 45 µm macro band and a 40 µm exclusive pass-through band on a 107 µm
       core left 22 µm for the store, crossbar and back end, near 70%
       utilization there.
     - serious
     - The macros take only the columns they stand in at the north edge. The
       pass-through corridor holds logic at reduced density, and only its two
       stage columns exclude other cells.
     - signoff-first-pass: 322 congested gcells at global route, over the two
       pass-through stage columns, and 1,547 router markers left in the west
       column. signoff-band, with the band of T1 to T8: no congested gcell, no
       marker, routing, drc and lvs passed.
   * - R12
     - M6 and M8 both run east-west, so without M7 the upper mesh met the M5
       and M6 straps nowhere. Sparse M5 straps could also miss a macro's M4
       supply pins.
     - serious
     - M7 straps join M6 to M8, and each macro gets an M5 grid joined to its
       pins.
     - signoff-first-pass: sign-off's grid and macros checks passed on the
       routed layout.
   * - R13
     - Fed over the whole M9 straps, the drop reads optimistically, and the
       chip's drop could take the rail past 2%.
     - serious
     - The block is one level and keeps the whole 2%. The analysis is fed at
       assumed bump points every 50 µm on each rail.
     - signoff-first-pass: the ir check with 7 VDD and 8 VSS bump points
       failed, 6.18% on VDD and 9.41% on VSS at the jet-list regfile.
       signoff-band, with the grid and the bump pads of T1 and T2: 1.68% and
       1.02%, passed.
   * - R14
     - The finding read the 96,000-cell ceiling as allowing three times the
       estimate, and proposed 48,000.
     - not adopted
     - The ceiling guards against gross error only, because synthesis
       settings alone move the count by half. The placed count is steered to
       the estimate through TRACK_DEPTH and reported against it.
     - placed cell count, 47,871 at depth 72 (place-depth-72). Sign-off's
       size check passed in signoff-first-pass (42,884 logic cells of the
       96,000).
   * - S1
     - The track link is in region 5 and the jet link in region 8 when
       ``rst_n`` pulses. The links resume at regions 6 and 9, each later jet
       is gathered from another region's tracks, and hold then waits for jet
       regions that never come, so idle never rises.
     - serious
     - Each link carries a 4-bit region number with its first beat or row.
       The oldest complete regions are paired by number and the one behind is
       dropped, so only the regions in flight are lost.
     - regions, passed at depth 72
   * - S2
     - Clock slew was limited to 60 ps at register pins at the typical corner
       only. A leaf built to 58 ps there is slower at SS, clock buffer and
       gate inputs had no limit, and nothing in ``make signoff`` measured it.
     - serious
     - The 60 ps limit holds at all clock-tree pins in both modes at SS and
       FF, and the trees are built to it at SS. A project script checks it on
       the final layout and fails ``make signoff``.
     - signoff-first-pass read 114.1 ps at SS on the routed layout, 28 of
       9,220 pins over. signoff-band, with the trees built to 48 ps and
       checked again at global route and in the ECO: 54.4 ps at SS and
       53.0 ps at FF, 0 of 9,292 pins over, passed.
   * - T1
     - With each rail's bumps on a 50 µm grid placed 25 µm from the jet-list
       regfiles, the M8 and M9 mesh alone drops 13.3 mV there, and M6 adds
       1.4 mV, over the 14 mV limit.
     - serious
     - The drop is stated for the bump map of ``signoff/djt_bumps.toml``, and
       the plan requires a pad of each rail within 35 µm of the regfiles. Any
       other map must be analysed again.
     - signoff-band, ir check with this map: VDD 1.68%, VSS 1.02%, passed.
   * - T2
     - "Every 50 µm on each rail in a checkerboard" admits several bump counts
       and no offset, and a pad needs a layer above M9 that the block does not
       own, so the chip team cannot hold the block to it.
     - serious
     - The integration notes list each pad centre by rail from the block's
       origin, the pad size and its landing on the M9 straps.
     - Integration notes, Power section, which lists the 15 pad centres.
   * - T3
     - With 990 hold cells inside the stage 1 column, its pin accesses rise to
       6.5 per µm², above the 4.9 of the corridor that failed to route.
     - serious
     - Not changed. The hold cells' pins connect on M1 to M3 beside their
       flip-flop, and the corridor failed on M4 and M6. The column is judged by
       the global router's congestion and the detailed router's markers in it.
     - band-48 and signoff-band: no congested gcell at global route, no
       marker after detailed routing; routing, drc and lvs passed in
       signoff-band.
   * - T4
     - The plan says the early input registers need no hold cells, while the
       band plans 990 of them on ``pf_in``. A stage 1 register clocked 44 ps
       late needs about 52 ps of delay at FF.
     - moderate
     - Port registers now states that the stage 1 registers, hung in groups of
       64 from their clock gates, stay near the mean and take hold cells in
       their column; only the link ingress registers stand early.
     - signoff-band: hold buffers 6.57% of cell area, hold met in both modes;
       ``pf_in_*`` registers within −2.9 and +11.4 ps of the mean at SS as
       built.
   * - T5
     - Pins every 95 nm, alternately on M4 and M6, are 2.97 M6 tracks apart,
       and some M6 pins meet the rows of the M6 supply straps.
     - moderate
     - Each pin is rounded to the nearest track of its layer, which keeps the
       pins on distinct tracks. The straps end at the core's edge, so an M6 pin
       in a strap's row is joined in the 1.08 µm margin. Not changed to skip
       strap rows.
     - signoff-band: no router marker, routing and drc passed.
   * - T6
     - M7 straps at a 5.4 µm pitch take 24% of the M7 tracks over the crossbar,
       and no budget counts it.
     - low
     - Stated in the plan. M7 carried 3.8 mm of signal wire in
       signoff-first-pass, under 1% of its capacity.
     - signoff-band: routing passed.
   * - T7
     - The band's depth rests on a macro halo that the plan did not state, and
       the band covers 51% of the core's height, not its south half.
     - low
     - The plan states the 2 µm halo, the rounding to rows and the 51%.
     - ``make check-floorplan`` (keep-outs, corridor depth 45 to 50 µm).
   * - T8
     - The macro grid's 0.12 µm M5 straps over a regfile drop 1.3 mV, over the
       1 mV budgeted for M5 and below, and the new mesh has about four straps
       of each rail where the old had one, not three.
     - low
     - The budget gives M5 and below 2 mV, and the wording is corrected.
     - signoff-band, ir check, passed.

   * - E1
     - A jet with one valid constituent of sig 10.0 (code 80) gives 80 in bits
       25:18 in release 1.1 and 5 in release 1.2, which a decoder of release
       1.1 reads as a max of 0.625. Nothing in the block tells the releases
       apart.
     - serious
     - The ports and registers document gives the tag word of both releases
       and says that no register tells them apart, so the chip must be told.
       The integration notes list each release's views. An identity register
       would need cells and is not part of the change.
     - Documents only, no test.
   * - E2
     - The metal-only claim rests on a database rebuilt from release 1.1's
       scripts. A rebuild that differs from the signed-off one would make the
       change against another base, and the plan's premises (which inverter
       drives which net) come from one build.
     - serious
     - The ECO script checks each premise on the database it starts from
       (each pin still on its released net, the new net driven, no net left
       without a load) and stops otherwise, and the plan script first checks
       that the layout netlist matches release 1.1's synthesis at every other
       register, macro and port input. No checksum of the released GDS is
       kept, so a rebuild is trusted to repeat the release run.
     - tag-sum-eco (premises held), sign-off frozen check against release
       1.1's final database (base_layers, placement, clock_tree: 0 changes).
   * - E3
     - The goals (no cell added, at most 16 nets rerouted) also pass a larger
       inverter, a Vt swap or a moved cell, and the plan's remedy of a larger
       inverter in the same place cannot keep the placement, since the larger
       inverters are wider.
     - moderate
     - The frozen table keeps base_layers, which fails on any changed master
       or place and on changed fill, besides placement, clock_tree, ports,
       pins, pin_order and outline. The plan's remedy is rewritten: a larger
       inverter gives up the metal-only change and the base layers.
     - signoff-tag-sum, frozen 7 of 7 and goals passed.
   * - E4
     - The plan gives no slack for the MIN_SUM compares at SS, whose sum
       inverters take the new wire, and a metal-only change allows no SLVT
       repair.
     - moderate
     - Measured. The worst pass bit (u_cut.tag[1]) reads 14.3 ps of setup at
       SS against 14.4 ps in release 1.1, and its path starts at the jet pT,
       not at sum. The tag bits 25:18 read 550.8 ps at SS.
     - signoff-tag-sum, slack check passed.
   * - E5
     - Hold from the sum flip-flops to the tag flip-flops is not analysed, and
       no hold cell may be added.
     - moderate
     - Measured. The worst of bits 25:18 reads 33.6 ps of hold at FF
       (u_cut.tag[24] from u_reduce.sum[10]) against 31.3 ps from max in
       release 1.1.
     - signoff-tag-sum, slack check passed.
   * - E6
     - Access to the tag flip-flops' D pins may need neighbouring wires taken
       up, which breaks the bound of 16 nets.
     - moderate
     - The 16 nets are routed in a session in which every other wire is an
       obstruction (eco/route_nets.py), so no other wire moves. Antennas are
       not judged on ASAP7.
     - signoff-tag-sum, nets_rerouted 16, routing and DRC passed.
   * - E7
     - The patch leaves out the ports and registers document, the integration
       notes and the re-issued views.
     - moderate
     - Both documents give release 1.2, and make tag-sum writes its GDS, LEF,
       Liberty at SS and FF, netlist, SPEF and SDC.
     - make check-views on both releases.
   * - E8
     - A mutant that ties bit 25 low survives every workload whose sums stay
       under 2048, and the plan names no directed case.
     - moderate
     - The patched model tests sums of 2047 and 2048 and a jet whose sum / 16
       differs from max, and the case generator stops unless every bit of the
       field takes both values and differs from max somewhere. Bit 25 is set
       in 16 mixed and 56 corner tag words.
     - signoff-tag-sum: bench, gate-level runs, coverage and mutants passed.
   * - E9
     - If a max inverter fed the tag flip-flop alone, moving the D pin would
       leave it dead.
     - minor
     - The ECO script counts each max net's loads after the move (8, 1, 1, 1,
       8, 8, 1 and 1) and stops at zero.
     - tag-sum-eco log.
   * - E10
     - Rounding down loses the low bits. A sum of 31 passes MIN_SUM = 24 but
       reads 2.0 in the field.
     - minor
     - The ports and registers document states that a field value f stands
       for 2f to 2f + 1.875. Rounding to nearest would need an adder.
     - Documents only.
   * - C1
     - The plan's VDD estimate at the jet-list regfiles, 1.9%, left 0.1
       points to the limit, and a remedy that would start only above it. The
       cells' density rises by 23%, not 20%, since the macros keep their area,
       which puts the estimate at 1.94%.
     - serious
     - The M7 straps of release 2.0 come every 2.7 µm from run compact-place-2
       on (compact-place-1 had release 1.1's grid), and the estimate was redone with the cells' density (Compact derivative,
       Power grid and IR drop).
     - signoff-compact, passed: VDD 1.38% at the high regfile, VSS 0.91%.
   * - C2
     - The track store and crossbar lose their 8.4 µm of height inside the
       band, where the bus takes 37% of the tracks across the band less the M6
       straps (31% in release 1.1), so gather wires and the
       bus meet on M4 under the regfiles.
     - serious
     - None in the floorplan. The bus runs straight from pin to pin, and the
       router is left to move gather wires to M6, which carried only the bus
       in release 1.1. The global route's overflow and the gather paths' slack
       judge it.
     - compact-place-2, compact-1 and compact-repeat-a, passed: 0 congested gcells at placement and global route. The block's setup slack in signoff-compact was +1.1 ps, and the gather paths' own slack was not listed.
   * - C3
     - Pins spread evenly at 78 nm land on M6 straps' rows, about one in eight
       on M6.
     - serious
     - As in release 1.1 (Pass-through band), an M6 pin that meets a strap's
       row is joined to its wire in the 1.08 µm margin outside the core, where
       no strap runs.
     - signoff-compact, passed: DRC and LVS, and 0 router markers.
   * - C4
     - The east stage column holds 3.4 bus bits a row instead of 2.85, next to
       the repair buffers of the outputs, where release 1.1's longest M7 detours
       were.
     - serious
     - None in the floorplan. The column keeps its 35% density and grows to
       17.7 µm. Detailed-route markers and M7 wire in the column judge it.
     - compact-repeat-a: 0 markers after the route and both ECO routes. M7 carried 0.9 mm of signal wire in all (signoff-compact). The M7 wire in the column was not measured.
   * - C5
     - The plan's first figures took the rows between the lane SRAMs and the
       regfiles from macro origin to origin (52.8 µm, not 44.4), the core less
       the macros as 83% of release 1.1's area (81%), and did not give the
       track store's depth.
     - serious
     - Fixed in the plan: 44.4 µm a side, 81% of the area, layer usage
       scaled by 1.13, and the store at 72 entries a bank.
     - Documents only. Placement of run compact-place-2 read M2 at 50.9% and
       M4 at 42.1% in its global route estimate, against 54% and 46%
       expected.

The testbench has ten runs of the twelve that sign-off allows: workload,
backpressure with seeds 1 and 2, regport, hold, reset_traffic, reset_transfer,
reset_random, regions and corners. Each run also checks the jet-list read to
tag word latency of every tag word, as given under Tag latency in the
Currant-DJT ports and registers document. All ten passed at depth 72 on the
RTL in ``signoff run --only design,bench,mutants,coverage``. Sign-off's design
and bench groups passed 14 of 14 items each, and the slot figure
(``bench_slot_cycles``) read 160 cycles.

Sign-off's coverage check measured 419 of 419 lines and 169 of 169 branches.
Its mutants check caught 29 of 30 mutants, and 20 of 20 in the control logic.
The survivor inverts the clock at the CLK pin of the clock gate of one store
entry (bank 1, entry 40). Sign-off reports it under another name of the clock
net (``u_passthru.u_stage1.gen_group[0].u_gate.clk``), but no pass-through gate
is changed. The entry is then written at the falling edge before its write
edge, with the same data, because the gate enable and the lane result are
registered. A gather register samples an entry only at a rising edge, and
never at the edge at which the entry is written, because the first read of a
region comes after its last write and the bank handoff puts the next write at
least six cycles after the last read. No port shows the change in a zero-delay
simulation. An assertion on the gated clock cannot catch it either, because
sign-off simulates each mutant on the design as Yosys reads it, without
assertions. It is a timing change, which only static timing can judge.


Reset tests
===========

The requirements name the reset cases below. The minimum length of each reset
is four cycles of its own clock, and the testbench applies every reset at that
length, except the core resets in the even rounds of reset_traffic, which last
until a register read has reached the core.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Case
     - Run
     - Coverage
   * - no port takes a transfer while the logic behind it is in reset
     - every run
     - The readies and ``tag_valid`` are checked low in every cycle in which
       the synchronised core reset acts, and the register port outputs while
       the register-port reset acts.
   * - ``rst_n`` alone, in mid-traffic
     - reset_traffic, reset_random, regions
     - Eight rounds of reset_traffic reset inside a track region, inside a jet
       region and at random points. Every third round of reset_random and
       each round of regions reset with traffic flowing.
   * - ``cfg_rst_n`` alone, in mid-traffic
     - reset_random, reset_transfer
     - Every third round of reset_random resets with a request in flight and
       checks that no tag word is lost. The second sweep of reset_transfer
       runs with the links at full rate.
   * - access in the first cycle after ``rst_n`` ends
     - reset_traffic, and every core reset
     - In the even rounds of reset_traffic a STATUS read waits through the
       reset, is taken by the core in its first cycle after it and reads
       hold and idle. After every core reset, beats and rows are offered and
       must not be taken, from the first cycle on.
   * - access in the first cycle after ``cfg_rst_n`` ends
     - reset_transfer, reset_random
     - A read armed during the reset starts on the ``cfg_clk`` edge that ends
       it, in each step of the second sweep and in every third round of
       reset_random.
   * - access in the first cycle after both end
     - reset_transfer, reset_random
     - The same read after both resets, in each step of the third sweep and
       in every third round of reset_random. Where the core reset ends last,
       the read waits and is performed in the core's first cycle.
   * - both resets together at minimum length
     - reset_random, reset_transfer
     - The power-up of reset_random releases each reset on the fourth edge of
       its clock. The third sweep of reset_transfer and every third round of
       reset_random overlap the two resets.
   * - resets from a random start state
     - reset_random
     - Twelve rounds at random times and link rates, each with a random
       request in flight, and the power-up at minimum length. The RTL runs
       start from zeros. Sign-off's gate-level check repeats every run from
       three random starts and from all ones, and has not been run with this
       testbench yet.
   * - resets in each cycle of a transfer between clocks
     - reset_transfer
     - The first sweep puts ``rst_n`` in each ``clk`` cycle of a register
       write and a register read, and six cycles past their end. The second
       puts ``cfg_rst_n`` and the third both resets in each of 13 ``cfg_clk``
       cycles, the core reset either ending first or ending last.
