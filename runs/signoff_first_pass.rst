=======================
First full sign-off run
=======================

Run signoff-first-pass is ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone of the repository with an empty build folder. It took the frozen RTL
from synthesis to GDS and the hand-off views, ran ``signoff run`` on the
routed layout in both modes, and ran the project's own checks. It is the
first routed ``djt``, and it is not clean.

How the run went
================

The front end, clock trees and global route ran in the first invocation. The
run was stopped and started again three times, each time keeping the stages
already built, which ``make`` recognises by the content of their inputs:

* after the clock-tree stage, to take the cap on detailed-routing iterations;
* in the tenth detailed iteration, which had taken 20 minutes with 1,226
  markers left, to take the split of routing into a global stage and a
  detailed stage capped at eight iterations. The saved global route came from
  the same commands that the global stage now holds, so its stamp was written
  by ``make`` without running it again;
* once more when ``detailed_route`` refused its layer options.

The last invocation ran the detailed route (2,944 s on eight threads), finish,
GDS, views, ``signoff run`` (625 s) and the own checks.

Tool lines
==========

.. code-block:: text

   route: global route, 322 congested gcells
   route: repaired, setup at SS, WNS -43.8 ps, TNS -664.2 ps
   route: repaired, hold at FF, WNS 1.7 ps, TNS 0.0 ps
   route: detailed route, 1546 violations
   finish: 55406 cells besides macros, taps and fill
   finish: setup at SS, extracted, WNS -58.8 ps, TNS -519.6 ps
   finish: hold at FF, extracted, WNS 1.7 ps, TNS 0.0 ps
   gds: 198 cells, black boxes fakeram7_256x32 fakeregfile_64x64

   OPEN  slack   fail setup/func/SS: -0.084219 ns (at least 0), pf_in_data[2] to
                 u_passthru.u_stage1.gen_group[0].group_data[2]_reg/D; 69 of 13488 endpoints miss
                 fail hold/shift/SS: -0.047965 ns (at least 0), scan_in[13] to u_cut.tag[5]_reg/SI
   OPEN  clocks  fail port_skew/func/SS/clk: 0.057831 ns (at most 0.04445); 110 of 1350 port registers over
                 fail slew/func/TT: 92.56 ps (at most 60); 20 of 6498 pins over
   OPEN  ir      fail drop/VDD: 6.183 % (at most 2); fail drop/VSS: 9.4149 % (at most 2)
   OPEN  drc     188 markers in 9 rules; OPEN lvs 82 shorts; OPEN routing 1547 router markers

   clock slew: ss func worst 114.1 ps at clkbuf_0_u_passthru.u_stage2.gen_group\[3\].group_clk/A,
               28 of 9220 clock-tree pins over 60 ps, 0 unmeasured
   scan shift: PASS, 16 chains of 6498 flops in all, 7010 bits compared
   vt mix: PASS, SLVT 9.7% of 55406 cells, limit 32.0%
   hold buffers: PASS, 7.38% of cell area, limit under 8.0%

The checks lock, size, design, bench, coverage, mutants, gatesim, equiv,
rtl, structure, crossings, placement, macros, grid, power, parasitics,
corners, sdc, constrained, exceptions and goals passed. The verdict of this
run was SIGNOFF FAIL, because ``signoff/pending`` still held rows for checks
that now passed. The rows were then brought up to date, and ``signoff run``
was repeated on the same build (627 s), which gave:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN djt (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

Diagnosis
=========

* Routing, DRC and LVS. Every router marker, DRC marker and short lies in
  x = 0 to 20 µm and y = 0 to 30 µm, the west pass-through stage column,
  where 513 input pins on M4 and M6 and 513 stage outputs leaving east share
  25 µm of height. The global route had shown the same spot (322 congested
  gcells). The electrical misses (slew 508.6 ps, 26.25 fF at a hold cell)
  and the worst setup paths (``pf_in_data`` to the first stage) are the
  detours around it.
* Clocks. Port skew and clock slew both peak in group 3 of the east stage
  column, whose gate drives the root buffer of its subtree over a routed wire
  that the placement estimate had put under the limit.
* Hold in shift mode. The flow repairs hold in func mode only, so seven
  chain inputs from ``scan_in`` miss by up to 48 ps.
* IR drop. Fed at seven VDD and eight VSS bump points, the drop peaks at the
  jet-list regfile in the middle of the north edge, 6.2% on VDD and 9.4% on
  VSS against 2%.

Own checks mended in this run
=============================

* The clock-slew script first read 43.4 ps at SS and 23.6 ps at FF and
  passed, while sign-off read 92.6 ps at TT. ``extract_parasitics`` does not
  annotate the timer, so every wire had counted as ideal. The script now reads
  its extraction back through a SPEF. The repaired script reached the run
  while the check was in its fourth corner and mode, which then stopped on
  the missing setting, so the check's step counts as failed. Its fault target
  ran with the repaired script and passed. ``make check-clock-slew`` was then
  run on its own on the same layout and read 114.1 ps at SS.
* The scan shift testbench did not compile on the routed netlist, which holds
  fill cells with no model, and its fault target passed on that failure. The
  netlist now leaves physical-only cells out, and the fault target passes only
  when the simulation names chain 3.

Not run or not judged
=====================

The DRC deck ran on 40 of the die's 200 windows, as sign-off draws them.
Timing through the SRAMs rests on their typical-only models and is an
estimate. The hand-off views were built but not read back by any tool.
