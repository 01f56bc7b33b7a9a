================
Currant-DJT plan
================

Currant-DJT tags displaced jets for the Level-1 trigger correlator. One instance
serves one detector sector, and the chip carries six. The block takes two 96-bit
track words a cycle from the track finder and one 128-bit row per jet from the
jet finder. It computes a transverse impact-parameter significance for each
track, gathers each jet's 16 constituents from a track store, counts displaced
and prompt constituents, evaluates eight working points and sends one 32-bit
tag word per jet. The 513-bit particle-flow bus crosses the block from west to
east through two pipeline stages. The block is hardened flat in ASAP7 at
1.125 GHz (889 ps), with about 48,000 placed cells and six SRAM macros.

The ports, the link handshakes and the register map are specified in the
Currant-DJT ports and registers document. This plan gives the function, the
timing inside the block, the clocking and the floorplan.


Regions
=======

The unit of work is the region. A region holds TRACK_DEPTH tracks (D below),
sent as D/2 beats on the track link, and 16 jets, sent as 16 rows on the jet
link. Each instance serves four regions in a 150 ns event slot, which is
168 cycles of the core clock.

TRACK_DEPTH is a parameter of the top module ``djt``. It must be even and lie
between 48 and 72. It is set to 72 from the placed cell counts, because the
depth moves the block's size more than anything else. The same RTL placed
40,202 cells at 48, 46,399 at 64 and 47,871 at 72 (run record Track-store
depth), and 72 comes nearest the estimate of 48,000.


Track side
==========

Beat k of a region carries two track words. Word 0 goes to lane 0 and is stored
at entry 2k, and word 1 goes to lane 1 and is stored at entry 2k+1. Each lane
corrects d0 to the programmed beam spot, multiplies its magnitude by an inverse
resolution and writes a 20-bit result into the track-store bank that its region
holds. A word with its valid bit clear is processed and written like any other,
and its entry is marked invalid.

Track word
----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Format
   * - 0
     - valid
     - 1 marks a real track
   * - 3:1
     - quality
     - 3-bit unsigned, copied to the store
   * - 11:4
     - pt
     - 8-bit unsigned, LSB 0.5 GeV, copied to the store
   * - 24:12
     - d0
     - 13-bit two's complement, LSB 2\ :sup:`-7` mm
   * - 36:25
     - phi0
     - 12-bit unsigned, phi0 = code × 2π/4096. Bits 3:0 of the field (word
       bits 28:25) are not read.
   * - 48:37
     - eta
     - 12-bit two's complement, LSB 2\ :sup:`-9`. Bits 6:0 of the field
       (word bits 43:37) are not read.
   * - 63:49
     - rinv
     - 15-bit two's complement curvature (q/R), LSB arbitrary. Bits 9:0 of
       the field (word bits 58:49) are not read.
   * - 75:64
     - z0
     - 12 bits, not read
   * - 95:76
     - reserved
     - not read

The bits marked as not read are either a field that the block does not use or
the low bits of a field below its table address (see Tables). On both
``trk_word0`` and ``trk_word1`` they drive no logic and have no effect on any
output.

The impact parameter follows the convention d0 = x·sin(phi0) − y·cos(phi0)
for a track through the point (x, y).

Tables
------

Each lane has a sin/cos table and a resolution table, each a
fakeram7_256x32. Both addresses are formed from the word register.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Definition
   * - sin/cos address
     - phi0[11:4]. Entry i holds the sample at the angle 2πi/256.
   * - \|eta\| bin
     - (eta[11] ? ~eta[10:0] : eta[10:0]) >> 7, which is 0 to 15
   * - 1/pT bin
     - (rinv[14] ? ~rinv[13:0] : rinv[13:0]) >> 10, which is 0 to 15
   * - resolution address
     - {\|eta\| bin, 1/pT bin}, with the \|eta\| bin in address bits 7:4

Both bins take the one's-complement magnitude, so a negative value is not
incremented before the shift.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Table entry
     - Bits
     - Format
   * - sin/cos
     - 15:0
     - sin, 16-bit two's complement, LSB 2\ :sup:`-14` (16384 is 1.0)
   * -
     - 31:16
     - cos, in the same format
   * - resolution
     - 15:0
     - inverse resolution, 16-bit unsigned, LSB 2\ :sup:`-6` per mm
   * -
     - 31:16
     - stored and read back, not used by the lanes

Lane arithmetic
---------------

The beam spot is held in BEAM_X and BEAM_Y as x_bs and y_bs, each 16-bit two's
complement with an LSB of 2\ :sup:`-10` mm. The lane computes the following,
where ``>>>`` is an arithmetic right shift, which rounds towards minus
infinity::

    P   = x_bs * sin                      32-bit signed, exact
    Q   = y_bs * cos                      32-bit signed, exact
    p   = P >>> 14                        LSB 2^-10 mm
    q   = Q >>> 14                        LSB 2^-10 mm
    d0c = (d0 <<< 3) - p + q              20-bit signed, LSB 2^-10 mm
    m   = |d0c|                           18-bit unsigned
    S   = m * invres                      34-bit unsigned, LSB 2^-16
    sig = min(255, (S + 4096) >> 13)      8-bit unsigned, LSB 1/8

The widths hold all input values without overflow. Adding 4096 before the
shift rounds half up, so S = 12288 (1.5 LSB of the result) gives sig = 2, and
any result above 255 saturates at 255 (31.875).

The following worked case fixes the sign of the correction. A track through
the beam spot must have a corrected d0 of zero.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Quantity
     - Value
     - Code
   * - d0
     - 1 mm
     - 128
   * - phi0
     - 90 degrees
     - 1024, table entry 64 (sin 16384, cos 0)
   * - beam spot
     - (1, 0) mm
     - x_bs = 1024, y_bs = 0
   * - p and q
     - 1 mm and 0
     - 1024 and 0
   * - d0c
     - 0
     - 0
   * - sig
     - 0 for any inverse resolution
     - 0

Adding both products instead would give d0c = 2048 (2 mm).

Lane pipeline
-------------

A beat is accepted at a rising edge E of ``clk``. The store entry is written at
edge E+8 (LANE_LATENCY = 8). The lanes do not stall.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Stage
   * - E
     - word registered, table addresses formed from it
   * - E+1
     - both SRAMs sample their addresses
   * - E+2
     - SRAM outputs registered with no logic between
   * - E+3, E+4
     - beam-spot products
   * - E+5
     - corrected d0c
   * - E+6, E+7
     - magnitude and multiplication by the inverse resolution
   * - E+8
     - rounding, saturation and store write

Work may move between stages, but the total of eight cycles must not change,
because the bank handoff and the region period are derived from it. No logic
stands between the SRAM outputs and their registers, because the macro's
clock-to-output delay takes more than a quarter of the period (see Memories).

Track store
-----------

The track store has two banks of D entries in flip-flops. Each entry has the
following layout.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Source
   * - 7:0
     - sig
     - lane result
   * - 15:8
     - pt
     - track word
   * - 18:16
     - quality
     - track word
   * - 19
     - valid
     - track word

Lane 0 writes only even entries and lane 1 only odd ones, so no entry needs a
write multiplexer. Each entry of each bank is clocked through a separate
clock gate, enabled by its write.

A region takes the free bank when its first beat is accepted, and the banks are
used in order of filling. A bank returns to the track side in the cycle after
its region's last jet is issued, or when pairing drops its region.


Jet side
========

Jet row
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 7k+6:7k
     - constituent index k (k = 0 to 15), 7-bit unsigned
   * - 127:112
     - jet pT, 16-bit unsigned, LSB 0.25 GeV

An index of D or more marks an empty slot and is never a valid constituent.

Jet-list buffer
---------------

The jet-list buffer is two fakeregfile_64x64 side by side, the low one holding
row bits 63:0 and the high one bits 127:64. Its 64 rows form four slots of 16
rows, used as a ring, and jet k of the region in slot s is held in row 16s+k. A
region takes a slot when its row marked ``jet_first`` is accepted. The slot is
released in the cycle after the region's last jet is issued, or when pairing
drops the region. A slot is written only after it has been released.

Region numbers and pairing
--------------------------

Each region arrives with a 4-bit number (``trk_region`` and ``jet_region``),
and each bank and ring slot keeps the number of its region. A track region is
complete when its last beat is accepted, and a jet region when its 16th row is
accepted. Pairing compares only complete regions. The oldest complete track
region is compared with the oldest complete jet region, at most once per
cycle. A jet region is compared from the cycle after its 16th row is accepted,
and a track region from the cycle after edge E\ :sub:`last`\ +5, where
E\ :sub:`last` is the accept edge of its last beat. No comparison is made
while a region is being gathered.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Comparison
     - Action
   * - numbers equal
     - the pair is gathered
   * - (jet − trk) mod 16 in 1 to 8
     - the track region is behind and is dropped, and its bank is released
   * - (jet − trk) mod 16 in 9 to 15
     - the jet region is behind and is dropped, and its slot is released

A dropped region produces no tag words. After a core reset the two links may
resume at different regions, and pairing then drops the unmatched ones, so only
the regions in flight are lost.

The gather of a track region starts no sooner than its last entry is written.
That entry is written at edge E\ :sub:`last`\ +8, where E\ :sub:`last` is the
accept edge of the region's last beat, and the first gather read falls in the
cycle that ends two edges after issue. The first jet of the pair is therefore
issued at E\ :sub:`last`\ +7 at the earliest.

Jet pipeline
------------

A jet is issued at edge I, when the regfiles sample its row address. The
pipeline after issue does not stall.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Stage
   * - I
     - jet-list read issued
   * - I+1
     - row register (16 indices and the jet pT)
   * - I+2
     - gather A, constituents 0 to 7, registered
   * - I+3
     - gather B, constituents 8 to 15, registered, and constituents 0 to 7
       qualified against the track cuts and the thresholds
   * - I+4
     - constituents 8 to 15 qualified, and counts, sum and maximum of 0 to 7
   * - I+5
     - reduction complete
   * - I+6
     - cut network, tag word registered
   * - I+7
     - tag FIFO output, ``tag_valid``

The jet-list read to tag word latency is 7 cycles. The limit is 10 cycles,
fixed by the correlator's latency budget. The gather selection must complete in
one cycle, so extra pipeline stages cannot absorb the crossbar's wire delay.

Qualifying the constituents against the track cuts and the thresholds takes a
stage of its own, because in one cycle with the maximum tree the cut compares
missed the period by about 230 ps at placement (run record Track cuts and the
reduction stage).

The gather crossbar has eight ports. Each port selects any entry of the bank
being gathered in one cycle, and the bank select is made once per entry and
shared by the eight ports. A jet occupies the ports for two cycles, so jets of
a region are issued on alternate cycles. Without backpressure, jet j is
issued at G+2j, where G is the issue edge of jet 0. The first jet of the next
gathered region is issued no sooner than G+P, with the region period P given
under Throughput.

A jet is issued only when the tag FIFO, which is five words deep, has a free
place for each jet in flight. The issue stage keeps five credits for this,
spends one at each issue and gets one back when a tag word is taken. With
``tag_ready`` low, issue stops. Track filling then stops once both banks are
held, and ``jet_ready`` falls once the ring is full. Nothing is dropped.

Bank handoff
------------

The gather of a jet issued at edge I reads the store in the cycles that end at
I+2 and I+3. A bank is returned in the cycle after its last jet is issued, and
a beat accepted at E writes at E+8, so the handoff is safe when

    I\ :sub:`last` + 3 < E\ :sub:`first` + LANE_LATENCY

where I\ :sub:`last` is the issue edge of the region's last jet and
E\ :sub:`first` the accept edge of the first beat of the next region that fills
the same bank. Since E\ :sub:`first` ≥ I\ :sub:`last` + 1, the first write
lands at least six cycles after the last read. In steady state the last jet of a
region is issued at G+30, its last read ends at G+33, the next beat into the
bank can be accepted at G+31 and its first write lands at G+39.

Stated at the store, the rule is that no write lands in a bank that has been
handed back while a read of the region that held it is still due. An RTL
assertion checks it in the form built, that the two gather read cycles of
jet 15 come before any write to the handed-back bank.

Reduction and cut network
-------------------------

A constituent is valid only when all of the following hold:

* its index is below D
* the valid bit of its store entry is 1
* the entry's quality is at least MIN_QUALITY
* the entry's pt is at least MIN_TRACK_PT

MIN_QUALITY and MIN_TRACK_PT are held in TRK_CUTS, in the formats of the
quality and pt fields of the track word. Both reset to 0, which passes every
entry. An index repeated within a jet row counts each time.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Quantity
     - Bits
     - Definition
   * - n_disp
     - 5
     - number of valid constituents with sig ≥ DISP_THR
   * - n_prompt
     - 5
     - number of valid constituents with sig < PROMPT_THR
   * - sum
     - 12
     - sum of sig over valid constituents (at most 4080)
   * - max
     - 8
     - largest sig among valid constituents, 0 if there is none

Working point k (k = 0 to 7) passes when all of the following hold:

* n_disp ≥ MIN_DISP\ :sub:`k`
* n_prompt ≤ MAX_PROMPT\ :sub:`k`
* sum ≥ MIN_SUM\ :sub:`k`
* max ≥ MIN_MAX\ :sub:`k`
* jet pT ≥ MIN_PT\ :sub:`k`

Tag word
--------

Release 1.2 changes one field of the tag word. Bits 25:18 carry the jet's
sum divided by 16 and rounded down (bits 11:4 of sum) in place of max. Since
sig has an LSB of 1/8, one step of the field is a significance of 2. The maximum still enters every working
point through MIN_MAX, and every other field, port, register and latency is
that of release 1.1. Release 1.2 is made as an engineering change on the
signed-off layout of release 1.1 (see Engineering change for release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Bits
     - Release 1.1
     - Release 1.2
   * - 7:0
     - pass bits, bit k for working point k
     - pass bits, bit k for working point k
   * - 12:8
     - n_disp
     - n_disp
   * - 17:13
     - n_prompt
     - n_prompt
   * - 25:18
     - max
     - sum bits 11:4 (sum / 16, rounded down)
   * - 29:26
     - jet index within its region (0 to 15)
     - jet index within its region (0 to 15)
   * - 31:30
     - region number, bits 1:0
     - region number, bits 1:0

One tag word is sent for each jet of a gathered region, in jet order within
the region and in order of gathering between regions.


Throughput
==========

With both links always valid and ``tag_ready`` high, each region takes exactly

    P = max(D/2, 32) + 4

cycles in steady state, which is 40 at D = 72. D/2 is the track link's beats per
region and 32 is 16 jets at two cycles each. The four further cycles cover the
bank handoff. The pacing rule of the jet pipeline (no region's first jet before
G+P) sets the period, and the other limits must stay below it:

* The bank of region r can take the first beat of region r+2 at
  G\ :sub:`r`\ +31. That region's last beat follows D/2 − 1 cycles later and
  its first jet 7 cycles after that, so
  G\ :sub:`r+2` ≥ G\ :sub:`r` + D/2 + 37. Pacing gives
  G\ :sub:`r+2` = G\ :sub:`r` + 2P, which is larger by 3 to 11 cycles over
  the whole range of D, least at D = 64. At D = 72 pacing gives 2P = 80
  against D/2 + 37 = 73, a margin of 7 cycles.
* The track link needs D/2 cycles and the jet link 16 cycles a region, both
  below P.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - D
     - P (cycles)
     - 4P (cycles)
   * - 48
     - 36
     - 144
   * - 64
     - 36
     - 144
   * - 72
     - 40
     - 160

The workload test prints ``FIGURE slot_cycles N``, the largest number of
cycles from the first tag word of region r to the first tag word of region r+4,
over all regions after the first four. It must read 4P, which is 160 at
D = 72, and the specification's limit is 168. The figure is taken at the tag
link because at the track link it would read 3P + D/2 and could pass a block
whose four regions overrun the slot.


Configuration, hold and idle
============================

Thresholds, track cuts, working points, beam spot and tables are loaded
through the register port while the block is held and idle. CTRL.hold resets
to 1, so the block waits for its configuration after a core reset. The tables have no
reset. They keep their contents through both resets and must be loaded after
power-up before hold is first cleared.

Each link keeps the number of the last region it began and whether it has begun
one since the core reset. A region number a is at or after t when
(a − t) mod 16 < 8. While hold is 1, the target is the later of the two links'
last begun region numbers, and a link that is between regions stops (its ready
low) in either of these cases:

* no link has begun a region since the core reset
* the link's last completed region is at or after the target

A link inside a region always finishes it. A link that has begun no region
while the other has keeps accepting until it completes one at or after the
target. The target is evaluated each cycle, so a region begun just as hold
is set is finished on both links.

STATUS.idle is 1 when hold is 1 and all of the following hold:

* both links are stopped between regions
* the lanes are empty
* no bank is filling or waiting
* the jet-list buffer holds no region
* the jet pipeline and the tag FIFO are empty

All regions are then whole, so no region can mix two
configurations. Idle is 1 in the first cycle after a core reset ends. Clearing
hold lets both links accept again.

Hold and idle have one limitation. They rely on the sources numbering their
regions consecutively modulo 16. If a source skips a number, one region can be
left waiting for a partner that never comes, and STATUS.idle then stays low
until hold is cleared. The block does not detect or report the skip.


Resets
======

All resets in the RTL are synchronous, because the scan cell has no
asynchronous reset. Each reset pin is asynchronous and is brought into each
clock domain that it resets through a two-flop reset synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Pin
     - Synchronised into
     - Minimum low time
     - Resets
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - links, lanes, store control, jet-list control, jet pipeline, tag FIFO,
       configuration registers (to their reset values, hold 1)
   * - ``cfg_rst_n``
     - ``cfg_clk`` and ``clk``
     - 4 ``cfg_clk`` cycles
     - ``cfg_ack``, ``cfg_err`` and ``cfg_rdata`` (to 0) in ``cfg_clk``,
       and the core side of the register port in ``clk``

The first sample of a reset pin after it falls can resolve either way. A low
time of four cycles is therefore seen by at least three samples, and the
synchronised reset is asserted for at least three cycles. One is enough,
because all registers that the reset clears are cleared at the same edge. A
``cfg_rst_n`` pulse of 40 ns is seen by at least 44 samples of the core-side
synchroniser. The edges at which each reset reaches the ports are given under
Resets in the Currant-DJT ports and registers document.

Neither reset touches the tables, the jet-list contents or the pass-through.
``rst_n`` leaves the ``cfg_clk`` domain alone, and ``cfg_rst_n`` leaves the
``clk`` domain alone apart from the core side of the register port.

* ``rst_n`` alone loses the regions in flight and returns the configuration
  registers to their reset values. It does not reset the core side of the
  register port, so a request in progress is only delayed and is answered once.
  After the reset each link discards beats or rows up to the next one marked
  first, so the framing survives, and pairing by region number restores the
  match between the links.
* ``cfg_rst_n`` alone abandons a register request in progress and leaves the
  rest of the core running.

The same document gives the outcome at the ports for a reset in each cycle of
a register transfer and for a request in the first cycle after each reset.


Pass-through
============

``pf_in_valid`` and ``pf_in_data`` are registered in stage 1 beside the west
edge and again in stage 2 beside the east edge, so ``pf_out_*`` follows
``pf_in_*`` by exactly two cycles. The data flip-flops are clock gated by the
valid bit in groups of 64 (eight gates per stage), and the two valid flip-flops
are not gated. ``pf_out_data`` therefore holds the last valid word while
``pf_out_valid`` is low.

None of the pass-through flip-flops has a reset. The bus has no ready, so
clearing it during a reset of this block alone would lose the particle-flow
block's words on their way to the sorter. Both resets leave it running, and
``pf_out_valid`` is known two cycles after ``pf_in_valid`` is.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Mode func
     - Mode shift
     - Use
   * - ``clk``
     - 889 ps
     - 10 ns
     - core, links, pass-through
   * - ``cfg_clk``
     - 10 ns
     - 10 ns
     - register port, asynchronous to ``clk``

Clock uncertainty is 27 ps for setup and 8 ps for hold. Setup is met at SS
(0.63 V, 100 C) with OCV, and hold at SS and FF.

Each clock has a separate tree. The SRAM and regfile clock pins join the ``clk``
tree after it is built.

Port registers
--------------

A register on a port path must be clocked within 44 ps (5% of the core
clock period) of the mean clock arrival at both corners. The ingress
flip-flops in the north, the tag flip-flops in the south and both pass-through
stages hang from balanced branches. The ingress registers of the track and
jet links are placed on the early side of that window, which gives their hold
check against a zero minimum input delay its margin without hold cells. The
stage 1 registers hang in groups of 64 from their eight clock gates and stay
near the mean, so their inputs take hold cells, which stand inside the stage 1
column.

The beam spot registers in ``u_cfg`` are not port registers, but they are held
to the early side in the same way. They hang on the ungated register tree,
which arrives late, and both lanes capture their products on gated stage
clocks, which arrive early (run band-48 read 170 ps between them).

Clock slew
----------

The slew on the clock trees must be at most 60 ps at every pin of the tree
(buffers, clock gates, any muxes and register and macro clock pins), in both
modes and at both corners. The trees are built to 48 ps at SS, where slews
are largest, which leaves 12 ps for routing. After the global route, each
clock buffer or gate whose load pins read over 52 ps with global-route
parasitics steps up a size, and after the detailed route the ECO stage swaps
any driver still over 55 ps with extracted parasitics for its SLVT twin. The store alone puts 2D clock gates on the ``clk`` tree (144 at
D = 72), so the gates' inputs and outputs are checked along with the leaves.
The flow's clock-tree, route and ECO stages set the limit on clock paths,
which the SDC and its views do not carry, and a script of the project reads the
slew at each such pin on the final layout at each corner and mode and fails
``make signoff`` where one is over.

Crossings
---------

All configuration state lives in the ``clk`` domain, and only the register
handshake and the resets cross between the clocks.

* ``cfg_req`` enters ``clk`` through a two-flop synchroniser. ``cfg_write``,
  ``cfg_addr`` and ``cfg_wdata`` cross as held data, captured in the core
  under a clock gate that the synchronised request enables.
* The core's acknowledge enters ``cfg_clk`` through a two-flop synchroniser.
  ``cfg_err`` and ``cfg_rdata`` cross as held data, captured in ``cfg_clk``
  registers on its rising edge, so ``cfg_ack``, ``cfg_err`` and ``cfg_rdata``
  all come from ``cfg_clk`` registers.
* The resets cross as given under Resets.


Scan and clock gating
=====================

All flip-flops are scanned. Yosys maps to non-scan flip-flops, and the flow
swaps them for SDFHx1 by an odb script after floorplan and stitches 16 chains
by location after global placement, because OpenROAD's scan_replace does not
work on this kit. Chains 0 to 14 are on ``clk``, about 430 flip-flops each at
D = 72, and chain 15 is on ``cfg_clk``. No chain crosses a clock domain or ends
on a synchroniser's first stage.

The SI setup and hold arcs of SDFHx1 are not conditioned on SE. Each
``scan_in`` bit is therefore gated by ``scan_en`` through a kit AND2 cell
instance in the RTL, and each ``scan_out`` bit is the AND of ``scan_en`` and
its chain's tail, which is tied low in the RTL until the flow stitches the
chains. In func mode, case analysis with ``scan_en`` at 0 removes both paths.
In shift mode ``scan_en`` is 1 by case analysis and both clocks run at
100 MHz.

Clock gates are instantiated in the RTL behind a wrapper around
ICGx1_ASAP7_75t_L (pins ENA, SE, CLK and GCLK), whose test enable SE is
``scan_en``. Synchronisers and reset synchronisers are also behind wrappers.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 28

   * - Instance
     - Macro
     - Size (µm)
     - Contents
   * - ``u_lane0.u_sincos.u_ram``
     - fakeram7_256x32
     - 8.36 × 42
     - sin/cos table, lane 0
   * - ``u_lane0.u_res.u_ram``
     - fakeram7_256x32
     - 8.36 × 42
     - resolution table, lane 0
   * - ``u_lane1.u_sincos.u_ram``
     - fakeram7_256x32
     - 8.36 × 42
     - sin/cos table, lane 1
   * - ``u_lane1.u_res.u_ram``
     - fakeram7_256x32
     - 8.36 × 42
     - resolution table, lane 1
   * - ``u_jetlist.u_low.u_rf``
     - fakeregfile_64x64
     - 8.36 × 28
     - jet rows, bits 63:0
   * - ``u_jetlist.u_high.u_rf``
     - fakeregfile_64x64
     - 8.36 × 28
     - jet rows, bits 127:64

Each macro sits behind a wrapper, and the names above are the macro instances
inside the wrappers. The SRAMs read synchronously, with the data valid after
the edge that sampled the address, and a write replaces the whole word. The kit's simulation model of the SRAM ORs a written word into the old
one, and the design must not rely on that.

The SRAM Liberty is typical-only, with 218 ps clock-to-output, or 240 ps with
the 10% derate that sign-off applies to such a view. Timing figures through the
SRAMs are therefore estimates.

The kit's Verilog model of the regfile has the wrong ports, so the project
writes a model. It reads on ``rclk`` when ``ren_in`` is high, registered, and
writes on ``wclk`` when ``wen_in`` is high, under ``wmask_in``.


Floorplan
=========

Size
----

The first estimate of the size was made from the kit's cell sizes at D = 64,
before any synthesis.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Item
     - Cells
     - Each (µm²)
     - Area (µm²)
   * - flip-flops as SDFHx1 (1.35 × 0.27 µm)
     - 6,500
     - 0.3645
     - 2,370
   * - crossbar, lanes, control and buffers
     - 41,500
     - about 0.1
     - 4,150
   * - SRAMs, 256x32
     - 4
     - 351.1
     - 1,404
   * - regfiles, 64x64
     - 2
     - 234.1
     - 468
   * - total
     - about 48,000
     -
     - 8,392

The estimated flip-flop count is the store's 2 × D × 20 = 2,560 at D = 64,
the pass-through's 2 × 513 = 1,026, about 340 ingress registers for the two
track words, the jet row and the link controls, and about 2,600 in the lanes,
jet pipeline, tag FIFO, configuration registers and register port.

Utilization counts cells and macros over the core area. At the starting
utilization of 46% the estimate gave a core of 8,392 / 0.46 = 18,240 µm², or
191 by 95.5 µm at 2:1 with the long side east-west.

The first synthesis at D = 72 (run place-depth-72, record Track-store depth)
measured the figures below. At this depth the store holds 2 × 72 × 20 = 2,880
of the 6,498 flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Item
     - Estimate
     - Measured
   * - flip-flops
     - 6,500
     - 6,498
   * - standard-cell area, flip-flops as SDFHx1 (µm²)
     - 6,520
     - 6,462.8
   * - macro area (µm²)
     - 1,872
     - 1,872.6
   * - core needed at 46% (µm²)
     - 18,240
     - 18,120.6
   * - die (µm)
     -
     - 193.860 × 96.930
   * - core (µm)
     - 191 × 95.5
     - 191.700 × 94.770
   * - starting utilization
     - 46%
     - 45.9%
   * - placed cells
     - about 48,000
     - 47,871
   * - placed utilization
     -
     - 47.2%

The core needed is (6,462.8 + 1,872.6) / 0.46 = 18,120.6 µm². The floorplan
script works on the unrounded areas, so recomputing from the rounded figures
gives 18,120.4. The die is exactly 2:1, and the core of 18,167.4 µm² lies
inside a 1.080 µm margin. Placed utilization counts cells, taps and macros over
the core.

RTL freeze
----------

The RTL is frozen at TRACK_DEPTH = 72, and the outline with it. The die is
193.860 × 96.930 µm (18,790.9 µm²) and the core 191.700 × 94.770 µm
(18,167.4 µm²), the outline that 46% starting utilization gives for the cell
and macro areas above. A later change to the RTL needs a reason from a report,
a review finding or a failing test, and is recorded with it.

The locked cell ceiling of 96,000 is twice the estimate, because synthesis
settings alone move the count by half. The placed count is steered to about
48,000 through TRACK_DEPTH.

Placement
---------

Placement follows the data flow from north to south, and the pass-through
crosses from west to east along a separate band.

* North edge. The lane 0 SRAM pair stands at the west end, the jet-list pair in
  the middle and the lane 1 pair at the east end, each flush with the north
  edge. Lane and jet-list logic fills the north between the pairs.
* Centre. The track store and the crossbar lie between the lanes and under the
  jet list.
* South of centre. The gather ports, reduction, cut network and tag FIFO lie
  over the tag pins, and the register port and configuration registers at the
  south-west.
* South band. The pass-through crosses the block in a band between the core's
  south edge and the lane SRAMs, where logic stands at reduced density.

The SRAMs are 42 µm tall, 44% of the core's height, and their pins are M4 stubs
on one long edge. They therefore stand upright (R0 or MY, never rotated), and
each macro's pin edge faces standard-cell rows, not another macro or the
block edge. The two macros of a pair either abut or stand at least 14 µm apart,
so that the rows between them are long enough to get taps.

As built in run place-depth-72, every macro is flush with the north edge of
the core. The lane 0 SRAMs stand at the west end, the sin/cos table at
x = 1.08 µm and the resolution table at x = 27.44 µm, both MY and 18 µm apart.
The two regfiles abut in the middle, the low one R0 and the high one MY. The
lane 1 SRAMs stand at the east end, both R0.

Pass-through band
-----------------

The 513 bus wires cross the block on M4 and M6 in a band along the south edge.
The band reaches from the core's south edge up to 2 µm below the 2 µm halo of
the lane SRAMs, rounded down to a row, which leaves it 48.6 µm deep (180 rows,
51% of the core's height). Stage 1 is a column beside
the west edge and stage 2 a column beside the east edge, each as tall as the
band. Only the columns exclude other cells. Between them, a soft placement
blockage holds logic to at most 70% density.

A first layout with a 25 µm corridor failed to route at the stage 1 column (run
signoff-first-pass), because its budget counted only the bus wires. The budget
below counts what the column itself needs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 25 µm corridor
     - 48.6 µm band
   * - Stage 1 column (513 SDFHx1, 8 clock gates, 189 µm²)
     - 12.6 × 25.1 µm at 60%
     - 11.1 × 48.6 µm at 35%
   * - Hold cells on the ``pf_in`` inputs (990, 101 µm², run
       signoff-first-pass)
     - outside the column, so each input crossed it twice
     - inside the column, which then stands at 54%
   * - Pin accesses in the column (D, Q and SI of 513 flip-flops)
     - 4.9 per µm²
     - 2.8 per µm²
   * - The same with the hold cells' pins
     - 4.9 per µm², the hold cells standing outside
     - 6.5 per µm²
   * - M4 and M6 tracks across the band, less the M6 straps
     - 860
     - 1,670
   * - Share of those tracks that the bus takes
     - 60%
     - 31%
   * - Pin pitch on the west and east edges
     - 49 nm, on every track
     - 95 nm, alternately M4 and M6

The hold cells' pins connect on M1 to M3 beside their own flip-flop, while the
corridor failed on M4 and M6. The column is therefore judged by the global
router's congestion and the detailed router's markers inside it, not by its
pin density alone.

Each bus bit enters at the same height on the west edge as it leaves on the
east edge, so its wire runs straight. The pins are placed by the floorplan
script, evenly over the band, in bit order from the south. The buffers and
hold cells that the flow adds between a bus pin and its stage flip-flop join
that stage's column, so no input wire leaves the column before its
flip-flop. The column's own clock tree stays inside it. The bus may use M4 and
M6 only for its long runs, since M5 and M7 run north-south and carry the
crossbar and the supply straps. The pins are rounded to the nearest track of
their layer, which keeps them on distinct tracks, and an M6 pin that meets a
supply strap's row is joined to its wire in the 1.08 µm margin outside the
core, where no strap runs.

A deeper corridor with the old pin spacing was tried in run
place-corridor-32, and lost 400 ps on the lane 1 beam-spot products. The band
therefore limits logic density to 70% rather than 50%, so that the
configuration registers in the south-west keep their place near the lanes.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Use of the edge's tracks
   * - north
     - track link (word 0 above lane 0, word 1 above lane 1), jet link above
       the jet list
     - 334
     - 8% of 3,980 M5 tracks
   * - south
     - ``clk``, ``rst_n``, tag link, register port, scan
     - 149
     - 4% of 3,980 M5 tracks
   * - west
     - ``pf_in_valid``, ``pf_in_data``, within the band
     - 513
     - 29% of the 1,771 M4 and M6 tracks at the edge
   * - east
     - ``pf_out_valid``, ``pf_out_data``, within the band
     - 513
     - 29% of the 1,771 M4 and M6 tracks at the edge

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. The grid is built from
the following layers.

.. list-table::
   :header-rows: 1
   :widths: 15 20 25 40

   * - Layer
     - Direction
     - Straps (width, pitch of each rail)
     - Use
   * - M1, M2
     - east-west
     - 18 nm, every row
     - rails along the rows
   * - M5
     - north-south
     - 0.12 µm, 5.4 µm
     - joins the rails' via stacks to M6
   * - M6
     - east-west
     - 0.288 µm, 5.4 µm
     - spreads current between M5 and M7
   * - M7
     - north-south
     - 0.544 µm, 5.4 µm
     - joins M6 to M8, which both run east-west
   * - M8, M9
     - east-west, north-south
     - 1.8 µm, 6.0 µm
     - mesh under the bumps; the M9 straps are the block's supply pins

Over each SRAM and regfile, a macro grid of M5 straps at a 1.8 µm pitch is
joined to the macro's M4 supply pins. M1 to M4 are blocked over the macro, and
the M4 pins run across its whole width, so each M5 strap over it meets all of
them. The core's M6 and M7 straps pass over the macros.

IR drop
-------

The static drop must be at most 2% (14 mV) on each rail. The block is one
level, so it keeps the whole of that limit. The analysis is fed at the chip's
bumps, assumed every 50 µm on each rail in a checkerboard over the block. Each
bump is taken as a 16 µm square pad that lands on every M9 strap of its rail
beneath it. The chip's bump map must give at least this much, or the block's
drop figure no longer holds. For the analysis, 1.5 mW is added for each 256x32
SRAM and 2.0 mW for each 64x64 regfile. The sign-off command adds these to
the macros' own Liberty power, so they count 4.7 and 8.2 mW in the workload,
which overstates the macros' share.

The first grid had a 25 µm M8 and M9 mesh of 1.6 µm straps and M7 straps every
10.8 µm, and dropped 6.2% on VDD and 9.4% on VSS at the jet-list regfiles (run
signoff-first-pass, fed at one point for each bump). The segments of the
analysis's current report, ranked by ``scripts/ir_segments.py``, show where
the drop lies.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Segment
     - Drop
     - Cause
   * - M9 strap from the bump beside the regfiles to the next M8 crossing
     - 25 mV
     - 6.7 mA along 14 µm of a 1.6 µm strap
   * - other M9 straps between M8 crossings
     - 9 to 16 mV
     - 25 µm between crossings
   * - M7 strap over the regfiles
     - 9 mV
     - one strap of each rail over a macro 8.4 µm wide
   * - M6 straps beside the regfiles
     - 8 mV
     - 4.7 µm between M7 crossings
   * - M5
     - 2 mV
     -
   * - M1 and M2
     - under 1 mV
     -

The grid above therefore shortens the M9 and M8 segments from 25 µm to 6 µm,
puts about four straps of each rail on M8 and M9 where there was one, doubles
the M7 straps, and feeds each bump over its pad. Its budget is 8 mV in the M8
and M9 mesh, 3 mV in M6 and M7 and 2 mV in M5 and below, against the 14 mV
limit. The doubled M7 straps take 24% of the M7 tracks, against 12% before.
M7 carried 3.8 mm of signal wire in run signoff-first-pass, under 1% of its
capacity, so the loss costs the routing nothing.

Run band-48 read 1.68% (11.8 mV) on VDD and 1.02% (7.2 mV) on VSS with this
grid, both at the jet-list regfiles. Its largest segments were then M6 beside
the regfiles (2.0 mV), M5 over them (1.9 mV), M9 (1.6 mV), M7 (1.3 mV) and M8
(1.3 mV).

The drop depends on where the chip's bumps fall on the block. The figure
holds for the bump map of ``signoff/djt_bumps.toml``, whose pad centres the
integration notes list, with a pad of each rail within 35 µm of the jet-list
regfiles. Another map must be checked again.


Budgets
=======

Port budgets count from the mean clock arrival. The time left inside is the
period less the outside delay and the 27 ps setup uncertainty, before setup time
and OCV. Input hold is checked against a minimum delay of zero.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path (mode func)
     - Outside
     - Left inside
   * - ``trk_*`` and ``jet_*`` inputs
     - 400 ps
     - 462 ps to the first flip-flop
   * - ``trk_ready`` and ``jet_ready``
     - 400 ps
     - 462 ps from the clock
   * - ``tag_valid`` and ``tag_word``
     - 445 ps
     - 417 ps from the clock
   * - ``tag_ready``
     - 445 ps
     - 417 ps to the first flip-flop
   * - ``pf_in_*`` and ``pf_out_*``
     - 480 ps
     - 382 ps each way
   * - register port, on ``cfg_clk``
     - 4 ns
     - 6 ns
   * - gather port, store to gather register
     -
     - 862 ps through the selection and its select tree

In shift mode all ports are held to 4 ns, as the register port is. In func mode
the scan ports have no budget, because ``scan_en`` is held at 0 by case
analysis and gates them.

Every port that switches, all but ``clk`` and ``cfg_clk``, meets a BUFx2 at
its pin, placed by the flow after global placement. Hold is repaired in func
mode and then once more with the scan inputs freed from their case analysis
and given their shift-mode budget, so that both modes are repaired. Setup and
hold are repaired on global-route parasitics. The ECO then works on the
routed layout with extracted parasitics, in two stages. The first splits each
signal net whose load pins read over 315 ps (the kit's limit is 320 ps): the
loads fall into two clusters by location, the cluster farther from the driver
gets a BUFx4f of its own among its loads, only that cell is legalised, and
the detailed route runs again on the guides, the changed nets' from an
incremental global route. The global-route repair cannot see these nets,
because its estimate of a long net's wire is lower than extraction's (run
signoff-band: one repair buffer's 32 loads read 330 ps after routing). The
second stage swaps cells for their Vt twins, which have the same footprint and
pins, so that it routes no wire again. It swaps for SLVT the cells of each
path under 2 ps of setup at SS and the driver of each net whose pins read over
310 ps. A port register within 4 ps of its window's edge moves by its leaf
clock buffer (a late one's for SLVT, an early one's for RVT), or, once the
leaf is of that flavour, by the nearest branch buffer that feeds only port
registers and registers held early, all on the same side of the mean. Last,
each path under 1 ps of hold at FF slows down by the RVT twin of one buffer,
inverter or hold cell whose setup slack is at least 30 ps. Other cells are
not swapped for RVT, because the kit's RVT views at SS and FF differ in the
arcs of some cells (HAxp5, XOR2, XNOR2).

Scripts of the project measure the targets that the sign-off command does
not:

* SLVT cells at most 32% of all cells, for the chip's leakage budget
* hold buffers under 8% of cell area
* utilization and outline
* clock slew at the clock-tree pins, as given under Clocks
* scan shift through all chains
* a four-state simulation in which no control output is unknown after reset


Engineering change for release 1.2
==================================

Release 1.2 changes bits 25:18 of the tag word (see Tag word). It is made on
the signed-off database of release 1.1, which its own RTL and scripts still
rebuild and which stays signed off. The RTL, model, bench-case and testbench
changes stand as one patch, which the build applies to a copy of the sources.
The patched RTL is synthesised on its own, and its netlist is compared with
release 1.1's synthesis register by register to find what changed.

The plan of the change is computed from the netlists. A script simulates the
synthesis of each release and the routed netlist of release 1.1 on the same
256 random words, with each register, macro and clock-gate output and each
input port taking one word by name, and compares the inputs of every register,
macro and output port. Eight inputs change, the D pins of tag register bits
18 to 25 (``u_cut.tag``), and the routed netlist agrees with release 1.1's
synthesis at the other 14,598 (scan pins and scan outputs aside). For each
changed pin the script looks for a net of the routed netlist that already
carries the new function. Each has exactly one, the output of the inverter
after the QN pin of a ``u_reduce.sum`` flip-flop, which also drives the MIN_SUM
compares. The D pins leave the max nets, the outputs of the inverters after
``u_reduce.maximum``, which keep their compare loads, so no cell becomes dead.
The change is therefore made in metal alone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Plan
   * - cells added, removed, moved or resized
     - none
   * - nets rerouted
     - 16: eight sum nets that gain a load, eight max nets that lose one
   * - kept as in release 1.1
     - ports, pin shapes and order, outline, clock tree, placement, and the
       cells and fill of the base layers
   * - distance from each sum inverter to its tag register
     - 16.5 to 35.7 µm

The ECO script checks each premise on the database before it changes it: the
pin is still on its released net, the new net has a driver, and the released
net keeps at least one load. The max nets keep 8 loads (bits 0, 4 and 5) or 1
(the others). A detailed route of the whole database takes up and redraws
standing wires around the changed nets, so the 16 nets are routed in a session
of their own, in which every other wire is a routing obstruction and its
instance pins are left unconnected. Their new wires are then copied into the
database, where no other wire moves.

The eight sum inverters are INVx1 cells that already drive eight compare
inputs each, so the new wire slows the MIN_SUM compares. Should sign-off
timing of the changed layout miss, a larger inverter would be the first
remedy. The larger inverters are wider than INVx1, so that would move the fill
beside each one and give up both the metal-only change and the base layers.

The sign-off configuration of release 1.2 holds the same locked limits as
release 1.1, takes the patched synthesis for equivalence, and compares the
final layout with release 1.1's final database. Its own goals are no cell
added and at most 16 nets rerouted.


Compact derivative, release 2.0
===============================

Release 2.0 carries release 1.2's function, the frozen RTL with the tag word
of its patch, in an outline 16% smaller, so that the chip's sorter gains the
area. Clocks, modes, ports, budgets, uncertainty, OCV, layers, the Vt and
hold-buffer limits, the IR-drop limit and the pass-through's two cycles are
release 1.2's. The derivative is a new layout, built from synthesis by the
base's stage scripts with its own settings, at level ``djt_compact``.

Outline
-------

The outline comes from the method of release 1.1 (see Size), with 55%
starting utilization in place of 46%. The patched synthesis measures
6,409.0 µm² of standard cells, flip-flops counted as SDFHx1, and
1,872.6 µm² of macros.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.1
     - Release 2.0
   * - core needed (µm²)
     - 8,335.4 / 0.46 = 18,120.6
     - 8,281.6 / 0.55 = 15,057.5
   * - core height, rounded up to a row (µm)
     - 94.770
     - 86.400
   * - die (µm)
     - 193.860 × 96.930
     - 177.120 × 88.560
   * - die area (µm²)
     - 18,790.8
     - 15,685.7
   * - core (µm)
     - 191.700 × 94.770
     - 174.960 × 86.400
   * - starting utilization
     - 45.9%
     - 54.8%

The core's height solves (2h + 2m) h = A for the core needed A and the
1.080 µm margin m, and is rounded up to the 0.27 µm row. The die is exactly
2:1 with the long side east-west. Its area is 83.5% of release 1.1's, under
the limit of 15,770 µm². Taps, scan, clock trees and repair added 7 points of
utilization in release 1.1 (45.9% to 53.0%), so about 63% is expected at the
end.

Macros
------

The north row is kept. The SRAMs stand 42 µm tall, now 49% of the core's
height, so the band under them keeps 40.2 µm for the pass-through, and a macro
placed anywhere else would cut the band's M4 tracks, since the macros block
M1 to M4. The positions follow from the same rules as in release 1.1: lane 0's
pair at the west end 18 µm apart, lane 1's pair at the east end, the regfiles
back to back at the centre, all flush with the north edge of the core and
lowered to put their M4 pins on track.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - x (µm)
     - y (µm)
     - Orientation
   * - ``u_lane0.u_sincos.u_ram``
     - 1.080
     - 45.456
     - MY
   * - ``u_lane0.u_res.u_ram``
     - 27.440
     - 45.456
     - MY
   * - ``u_jetlist.u_low.u_rf``
     - 80.200
     - 59.472
     - R0
   * - ``u_jetlist.u_high.u_rf``
     - 88.560
     - 59.472
     - MY
   * - ``u_lane1.u_res.u_ram``
     - 141.320
     - 45.456
     - R0
   * - ``u_lane1.u_sincos.u_ram``
     - 167.680
     - 45.456
     - R0

The rows between a lane's inner SRAM and the regfiles shrink from 52.8 to
44.4 µm a side. The track store (72 entries a bank, 2,880 flip-flops) and the
crossbar under the regfiles lose 8.4 µm of height, all of it inside the band,
since the rows between the regfiles and the band keep their 18.2 µm. The
area left to standard cells, the core less the macros, falls to 13,244 µm²,
81% of release 1.1's 16,295 µm², so the cells stand 23% denser.

Pass-through band and pins
--------------------------

The band keeps its rule, from the core's south edge to 2 µm below the lane
SRAMs' halo, rounded down to a row. It is 40.23 µm deep (149 rows, 47% of the
core's height). The stage columns keep their density of 35% and therefore
grow wider, and the corridor between them keeps its soft limit of 70%.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Release 1.1
     - Release 2.0
   * - band depth
     - 48.6 µm
     - 40.23 µm
   * - stage 1 column (west)
     - 11.124 µm wide
     - 13.446 µm wide
   * - stage 2 column (east)
     - 14.634 µm wide
     - 17.712 µm wide
   * - corridor
     - 12.2 to 178.1 µm
     - 14.5 to 158.3 µm
   * - pin pitch on the west and east edges, alternately M4 and M6
     - 95 nm
     - 78 nm
   * - M4 and M6 tracks at the edge
     - 1,771
     - 1,466
   * - share of the edge's tracks that the bus takes
     - 29%
     - 35%
   * - share of the tracks across the band, less the M6 straps
     - 31%
     - 37%

Each bus bit still enters and leaves at the same height on its own track, so
its wire runs straight on one layer. An M4 pin falls every 157 nm, one in 3.3
tracks, and an M6 pin one in 2.5 tracks, so the pins stay on distinct tracks.
The north edge carries 334 pins on 9% of its 3,645 M5 tracks and the south
edge 149 on 4%, each in the same order and the same shares of the edge as in
release 1.1.

Power grid and IR drop
----------------------

The grid keeps its layers and widths (see Power grid), and the M9 straps
remain the supply pins. The M7 straps come every 2.7 µm instead of 5.4 µm,
for the reason given below. The bumps are assumed as before, 16 µm pads
every 50 µm on each rail's diagonal, centred on the block, which gives 15
pads, 7 of VDD and 8 of VSS, as on release 1.1. Their feed points on the M9
straps are written by ``make bumps`` at level ``djt_compact`` into
``signoff/djt_compact_bumps.toml``.

Release 1.1 dissipated 47.7 mW in the workload (run signoff-split), of
which 35.0 mW was the macros' Liberty power with the allowances of the
specification added. The cells' 12.7 mW stands in 81% of the area left to
them, so their density rises by 23%. Each pad then feeds the same current over
a smaller area, so the mesh (M7 to M9) drops a little less, while the local
grid (M1 to M6) carries about 23% more current per strap. Every 16 µm pad
covers at least two M9 straps of its own rail, whose pitch is 6 µm, wherever
the pad's centre falls.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rail
     - Release 1.1, run signoff-split
     - Expected, local part × 1.23
     - Limit
   * - VDD
     - 1.68% (11.8 mV)
     - 1.94% (13.6 mV)
     - 2.0%
   * - VSS
     - 1.02% (7.2 mV)
     - 1.2% (8.5 mV)
     - 2.0%

VDD is the budget at risk, with 0.4 mV to spare on release 1.1's grid. Its
worst point sat at the jet-list regfiles, where M6 beside them, M7 and M5 over
them carried 5.2 mV of release 1.1's drop. The sign-off command's IR check
needs routed wires for its power, so it cannot judge the grid before the
detailed route. The M7 straps are therefore doubled from the start, which
halves the M7 segments and the stretches of M6 between M7 crossings, about
1.6 mV of the expected drop. The doubled straps take 44% of the M7 tracks,
which M7's low signal use allows.

Routing resources
-----------------

The table gives the global router's usage of each layer in release 1.1 (run
signoff-split) and the estimate for release 2.0. Its wire is taken as release
1.1's scaled by the square root of the area ratio (0.92), over the 81% of the
resources that the cells' area keeps, which raises each layer's usage by a
factor of 1.13.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Layer
     - Direction
     - Release 1.1 wire
     - Release 1.1 usage
     - Release 2.0 usage, expected
   * - M2
     - east-west
     - 102.2 mm
     - 47.8%
     - 54%
   * - M3
     - north-south
     - 144.5 mm
     - 41.0%
     - 46%
   * - M4
     - east-west
     - 125.4 mm
     - 41.1%
     - 46%
   * - M5
     - north-south
     - 26.4 mm
     - 9.8%
     - 11%
   * - M6
     - east-west
     - 49.2 mm
     - 26.7%
     - 30%
   * - M7
     - north-south
     - 0.5 mm
     - 0.3%
     - under 1%

M7 carries signals only where a net needs a detour. In release 1.1, 166 nets
had 0.5 mm of M7 between them, the longest pieces (38 to 42 µm) at the east
stage column, where repair buffers of the pass-through's outputs meet the
column's M4 and M6 pins. Signals stay on M2 to M7, and M8 and M9 carry only
power.

Congestion
----------

Three places are expected to be crowded.

* The crossbar under the regfiles, which gathers eight store ports from the
  whole track store. It lost 8 µm of height and takes most of M2 to M4 there.
  The placer's routability mode and the global router's adjustment of 0.25 are
  the base's, and the global route's congestion map is read at placement.
* The track store between the lanes, whose 2,880 flip-flops fill most of the
  core's centre. At 63% final utilization, the store's rows hold more pin
  accesses per area than in release 1.1.
* The band. The bus takes 37% of the band's M4 and M6 tracks, and the
  corridor's 70% limit keeps the logic over the band no denser than in
  release 1.1. The stage columns keep their 35% density.

The floorplan is judged at placement and at global route by overflow, the
congestion map and the placed setup slack at SS, before the clock tree is
built.
