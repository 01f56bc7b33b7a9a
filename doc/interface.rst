===================================
Currant-DJT ports and registers
===================================

The ``djt`` block has two input links and one output link on ``clk``, a
pass-through bus on ``clk``, a register port on ``cfg_clk`` and scan ports.
This document gives what is seen at them. The data formats, the arithmetic and
the pipelines behind them are given in the Currant-DJT plan, which also gives
each reset's minimum length. D is the parameter TRACK_DEPTH.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``trk_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``trk_ready``
     - out
     - 1
     - ``clk``
     - the block can take a beat, registered
   * - ``trk_first``
     - in
     - 1
     - ``clk``
     - first beat of a region
   * - ``trk_region``
     - in
     - 4
     - ``clk``
     - region number, read only with ``trk_first``
   * - ``trk_word0``, ``trk_word1``
     - in
     - 96 each
     - ``clk``
     - two track words, word 0 to lane 0
   * - ``jet_valid``
     - in
     - 1
     - ``clk``
     - a row is offered
   * - ``jet_ready``
     - out
     - 1
     - ``clk``
     - the block can take a row, registered
   * - ``jet_first``
     - in
     - 1
     - ``clk``
     - first row of a region
   * - ``jet_region``
     - in
     - 4
     - ``clk``
     - region number, read only with ``jet_first``
   * - ``jet_row``
     - in
     - 128
     - ``clk``
     - 16 constituent indices and the jet pT
   * - ``tag_valid``
     - out
     - 1
     - ``clk``
     - a tag word is offered, registered
   * - ``tag_ready``
     - in
     - 1
     - ``clk``
     - the receiver can take a tag word
   * - ``tag_word``
     - out
     - 32
     - ``clk``
     - one per jet, registered
   * - ``pf_in_valid``, ``pf_in_data``
     - in
     - 1, 512
     - ``clk``
     - pass-through bus in
   * - ``pf_out_valid``, ``pf_out_data``
     - out
     - 1, 512
     - ``clk``
     - pass-through bus out, two cycles later
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1, 1
     - ``cfg_clk``
     - request and its direction (1 for a write)
   * - ``cfg_addr``
     - in
     - 10
     - ``cfg_clk``
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``, ``cfg_err``
     - out
     - 1, 1
     - ``cfg_clk``
     - acknowledge and error, registered
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, registered
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable and clock-gate test enable, 0 in func mode
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``cfg_clk``
     - chain inputs, each gated by ``scan_en``
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``cfg_clk``
     - chain outputs, each the AND of ``scan_en`` and the chain's tail

Scan chains 0 to 14 are clocked by ``clk`` and chain 15 by ``cfg_clk``.


Links
=====

Transfers
---------

A beat, row or tag word is transferred at a rising edge of ``clk`` at which
its valid and ready are both high. At any other edge the block ignores the
link's inputs, so a source may change or withdraw a beat that has not been
taken. Once ``tag_valid`` is high, it stays high and ``tag_word`` stays
unchanged until the word is taken, unless a core reset clears it.

Regions and framing
-------------------

A track region is the beat marked by ``trk_first`` and the D/2 − 1 beats that
follow it, and a jet region is the row marked by ``jet_first`` and the 15 rows
that follow it. ``trk_region`` and ``jet_region`` are read only with the first
beat or row. A source must set ``trk_first`` and ``jet_first`` only on the
first beat or row of a region. A link between
regions accepts beats or rows when its ready is high and discards any
that is not marked first.

The sources must number their regions consecutively modulo 16, with the same
number for a region's tracks and its jets. Counted without wrap, a source must
not send the first beat or row of region n before the block has taken the
first beat or row of region n − 7 on the other link. The block pairs regions by number and drops a region
that has no partner, as given under Region numbers and pairing in the
Currant-DJT plan. A dropped region produces no tag words.

A gap in the numbering is not supported. If a source skips a number, one
region can be left waiting for a partner that never comes, and STATUS.idle
then stays low until hold is cleared.

Readies
-------

Both readies and ``tag_valid`` are 0 during a core reset, over the cycles
given under Resets.

* ``trk_ready`` is high inside a region. Between regions it is high when a bank
  is free and hold does not stop the link.
* ``jet_ready`` is high inside a region, whose ring slot is reserved. Between
  regions it is high when a ring slot is free and hold does not stop the link.
* ``tag_valid`` is high while the tag FIFO holds a word.

CTRL.hold is 1 after a core reset, so both readies stay low until the host
clears it.

Tag word
--------

``tag_word`` carries one jet's result. Release 1.2 changes bits 25:18 alone,
from the largest significance among the jet's valid constituents to its
significance sum divided by 16 and rounded down. Both quantities are defined
under Reduction and cut network in the Currant-DJT plan, where sig has an LSB
of 1/8. A field value f of release 1.2 therefore stands for a sum from 2f to
2f + 1.875 in significance, and reaches 255 at the largest sum of 4080.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Bits
     - Release 1.1
     - Release 1.2
   * - 7:0
     - pass bit of working point k in bit k
     - pass bit of working point k in bit k
   * - 12:8
     - n_disp
     - n_disp
   * - 17:13
     - n_prompt
     - n_prompt
   * - 25:18
     - max, sig of the largest valid constituent (LSB 1/8)
     - sum bits 11:4, the sum of sig over valid constituents divided by 16
       (LSB 2)
   * - 29:26
     - jet index within its region
     - jet index within its region
   * - 31:30
     - region number, bits 1:0
     - region number, bits 1:0

MIN_MAX still selects on max in release 1.2, so the working points and every
register are the same in both releases. The block has no register that tells
the releases apart, so the chip must be told which release it carries. The
integration notes list the views of each.

Tag latency
-----------

The jet-list read to tag word latency of a jet is counted in ``clk`` cycles
from the edge at which the regfiles sample its row address (edge I of the jet
pipeline in the Currant-DJT plan) to the edge after which ``tag_valid`` is
first high with its tag word. Cycles in which the tag link is stalled
(``tag_valid`` high and ``tag_ready`` low) are not counted, because the
receiver holds the words then. With ``tag_ready`` high from the read on, the
latency is exactly the 7 cycles of the jet pipeline, and a stall of n cycles
delays a tag word by at most n cycles. The specification's limit is 10
cycles.

An assertion in the RTL, compiled only for simulation, measures every tag word
in every testbench run. It fails when a latency exceeds the bound
``DJT_TAG_LATENCY`` (7 unless the macro is defined) or the limit of 10, or
when the tag words leave in another order than their rows were read.
``make latency-fault`` builds the testbench with the bound at 6 and passes
only when the testbench fails on it.

Pass-through
------------

``pf_out_valid`` and ``pf_out_data`` repeat ``pf_in_valid`` and ``pf_in_data``
two cycles later, whatever the state of either reset. While ``pf_out_valid``
is low, ``pf_out_data`` holds the last valid word.


Register port
=============

Handshake
---------

The register port uses a four-phase handshake on ``cfg_clk``.

1. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable, and keeps them stable until ``cfg_ack`` rises.
2. The block raises ``cfg_ack`` with ``cfg_err`` and ``cfg_rdata`` valid.
3. The host lowers ``cfg_req``.
4. The block lowers ``cfg_ack``.

The next request may start once ``cfg_ack`` is low. The host must hold
``cfg_req`` low while ``cfg_rst_n`` is low. Every request is answered once,
unless a register port reset abandons it.

``cfg_err`` and ``cfg_rdata`` change only in the cycle in which ``cfg_ack``
rises. They keep their values after ``cfg_ack`` falls, until the next
acknowledge, unless a register port reset clears them.

Timing
------

``cfg_req`` reaches the core through a two-flop synchroniser in ``clk``. In the
cycle after the core sees the synchronised request, it captures
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and it performs the request in
the next cycle. A table read takes one more cycle, for the SRAM read. The
core's acknowledge then returns to ``cfg_clk`` through a two-flop synchroniser,
and ``cfg_ack``, ``cfg_err`` and ``cfg_rdata`` are registered in ``cfg_clk``
as it arrives. The core lowers its acknowledge once it sees the synchronised
``cfg_req`` low.

While the core reset is asserted, a request is neither captured nor performed.
It waits, and goes on as above once the reset ends.

Either clock may stop while neither reset pin is low. A request then waits,
and is answered once both clocks run.

Register map
------------

``cfg_addr`` is a word address and the data are 32 bits wide. Unlisted bits
read 0 and are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 42 14

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - CTRL
     - RW
     - [0] hold
     - 0x1
   * - 0x001
     - STATUS
     - RO
     - [0] idle, [1] hold
     -
   * - 0x002
     - INFO
     - RO
     - [7:0] TRACK_DEPTH
     - D
   * - 0x004
     - BEAM_X
     - RW
     - [15:0] x_bs
     - 0
   * - 0x005
     - BEAM_Y
     - RW
     - [15:0] y_bs
     - 0
   * - 0x006
     - DISP_THR
     - RW
     - [7:0] DISP_THR
     - 0
   * - 0x007
     - PROMPT_THR
     - RW
     - [7:0] PROMPT_THR
     - 0
   * - 0x008
     - TRK_CUTS
     - RW
     - [2:0] MIN_QUALITY, [15:8] MIN_TRACK_PT
     - 0
   * - 0x010 + 2k
     - WP_COUNT k
     - RW
     - [4:0] MIN_DISP, [12:8] MAX_PROMPT, [23:16] MIN_MAX of working point k
       (k = 0 to 7)
     - 0
   * - 0x011 + 2k
     - WP_SUM k
     - RW
     - [11:0] MIN_SUM, [31:16] MIN_PT of working point k
     - 0
   * - 0x200 + i
     - SINCOS[i]
     - table
     - entry i (0 to 255) of both lanes' sin/cos tables
     - none
   * - 0x300 + i
     - INVRES[i]
     - table
     - entry i (0 to 255) of both lanes' resolution tables
     - none

STATUS.hold reads CTRL.hold. The field formats are given in the Currant-DJT
plan.

Access rules
------------

A request is checked in the core cycle in which it is performed. A request
that is refused changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Performed
   * - read of a register
     - always
   * - write to CTRL
     - always
   * - write to STATUS or INFO
     - never
   * - write to any other register
     - only while CTRL.hold and STATUS.idle are both 1
   * - table read or write
     - only while CTRL.hold and STATUS.idle are both 1
   * - any unlisted address
     - never

A table write goes to both lanes' copies in the same cycle, and a table read
returns lane 0's copy. The answer depends only on the request and on whether
it was performed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Request
     - ``cfg_err``
     - ``cfg_rdata``
   * - read, performed
     - 0
     - the register or table entry
   * - write, performed
     - 0
     - 0
   * - any request, refused
     - 1
     - 0


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource in normal operation.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - register request against hold and idle
     - Judged by CTRL.hold and STATUS.idle in the cycle the request is
       performed. A refused request is not retried.
   * - hold set while a link is inside a region
     - The link finishes the region. Idle rises only once both links have
       stopped and the block is empty, and until then a request that needs idle
       is refused.
   * - hold set in the cycle a link begins a region
     - The region is finished on both links.
   * - hold cleared
     - Idle falls, and a later table access or configuration write is
       refused.
   * - read of STATUS while idle changes
     - Returns the value in the cycle the read is performed. Which side of the
       change it sees is free.
   * - table read during traffic
     - Refused. The lanes and the tag words are not disturbed.
   * - table write and lane read of one SRAM
     - Cannot meet. Tables are written only while idle, when the lanes are
       empty.
   * - both lanes' table copies
     - Written in the same cycle, so they are equal once written. An entry
       not written since power-up may differ between the copies, and a read
       returns lane 0's.
   * - read and write of one jet-list row in one cycle
     - Cannot happen, because a ring slot is written only after it has been
       released. The regfile model returns the old data in that case.
   * - gather read and lane write of one store bank
     - Cannot meet. The bank handoff rule of the Currant-DJT plan orders the
       last read before the first write, and an RTL assertion checks it.
   * - track and jet regions complete in the same cycle
     - Pairing makes at most one decision per cycle. The order is free and
       does not change the tag words.
   * - jet issue against a full tag FIFO
     - Issue waits. Nothing is dropped.


Resets
======

Each reset pin passes a two-flop reset synchroniser in each clock domain that
it resets. ``trk_ready``, ``jet_ready`` and ``tag_valid`` are 0 in every cycle
in which the synchronised core reset is asserted. ``cfg_ack``, ``cfg_err`` and
``cfg_rdata`` respond one edge later than their synchroniser, because they are
registers that the synchronised register port reset clears.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Pin
     - Outputs at 0
     - From
     - Until
   * - ``rst_n``
     - ``trk_ready``, ``jet_ready``, ``tag_valid``
     - the second or third ``clk`` edge after ``rst_n`` falls
     - the second or third ``clk`` edge after ``rst_n`` rises
   * - ``cfg_rst_n``
     - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - the third or fourth ``cfg_clk`` edge after ``cfg_rst_n`` falls
     - the next acknowledge after ``cfg_rst_n`` rises

A core reset alone
------------------

While the synchronised core reset is asserted, the links take nothing. Beats
and rows accepted before the reset took effect, and tag words not yet taken,
are lost with the regions in flight. After the reset each link discards beats
or rows up to the next one marked first. The configuration registers return to
their reset values, so the host must write them again before it clears hold.
No register shows that a core reset has happened, so the host must learn of
each one from whatever drives ``rst_n``, and must not clear hold in a request
that a core reset can meet.
The tables keep their contents.

The core side of the register port is not reset by ``rst_n``. A request meets
a core reset in one of these ways.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - When the core reset takes effect
     - Outcome
   * - before the core has seen ``cfg_req``, or while the request waits
     - The request is performed once after the reset ends, with hold and idle
       both 1, and answered once.
   * - in the cycle the core performs the request
     - The request is performed either wholly before or wholly after the
       reset, and which one is free. It is answered once.
   * - after the request was performed, while ``cfg_ack`` rises, is high or
       falls
     - The answer is unchanged. A register write that was performed is
       returned to its reset value, and a table write stays. A refused write
       is never performed.

A register port reset alone
---------------------------

``cfg_ack``, ``cfg_err`` and ``cfg_rdata`` are cleared at the edges given
above. Before those edges they can still change as in normal operation, so the
host must ignore them from the fall of ``cfg_rst_n`` on. A request in progress
is abandoned and gets no answer. A write in it may or may not have been
performed, and is never performed twice. The links, the configuration and the
tag words are not affected.

Both resets together
--------------------

A request in progress is abandoned as for ``cfg_rst_n`` alone. A register
write that was performed is returned to its reset value by the core reset, and
a table write may or may not have been performed. The core is reset as for
``rst_n`` alone. Either reset may end first. A request made after
``cfg_rst_n`` ends and before ``rst_n`` ends waits for the core reset to end.

The first cycle after a reset
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset that ended
     - Outcome of a request in the next cycle
   * - ``rst_n``
     - A register request is performed under the access rules with hold and
       idle both 1, so table accesses and configuration writes are accepted.
       A beat or row is not taken, because hold keeps both readies low.
   * - ``cfg_rst_n``
     - A register request is performed as in normal operation and answered
       once.
   * - both
     - As for each reset above.
