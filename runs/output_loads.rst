=========================
Output loads at the ports
=========================

Session output-loads read the loads at the output drivers of the release 1.1
database, the final layout and SPEF of run signoff-split, in func mode at SS
and FF. The integration notes said that OpenSTA adds no ``set_load`` to a net
with SPEF parasitics, so that sign-off and the models saw every output at
zero external load. Sign-off's setup report of run signoff-split, however,
shows the inverter that drives ``cfg_ack`` loaded with 4.43 fF, which is the
SDC's 4 fF and the 0.43 fF of its own net.

Order of commands
=================

Sign-off's timing session reads the Liberty views, the database and the SPEF,
sources the mode SDC, makes every clock propagated, selects OCV and then reads
the SPEF a second time. The sessions of this run were OpenROAD sessions at two
threads, with the flow's Liberty files of the corner and of the macros and
with ``build/djt/final.odb``, ``final.spef`` and the mode SDCs copied beside
them, in these orders:

1. Sign-off's order with the func SDC whole. Then, in the same session,
   ``set_load 0`` on every output, and the SPEF once more.
2. Sign-off's order with the SDC without its two ``set_load`` lines. Then the
   two lines, and the SPEF once more.
3. The two ``set_load`` lines ahead of the first ``read_spef``, then the SDC
   without them, with the SPEF read once.
4. The SDC whole after a single ``read_spef``, which is the order of the views
   session and of ``make check-views``.
5. The views session's order (SPEF, the SDC without driving cells, no source
   latency, ``write_timing_model``) with the SDC whole, with the SDC without
   the two lines, and with the SDC whole and a second ``read_spef`` before the
   model is written.

Order 1 repeats sign-off. Its setup and hold slack at SS agree with sign-off's
at all 582 timed outputs within 0.001 ps. Orders 2 (once the SPEF is read
again), 3 and 4 give exactly the same figures at all 582 outputs, so the SDC's
loads are part of sign-off's output timing and of the port slack in the
integration notes.

The loads are left out only when they are set after the delays have been
computed. OpenSTA then keeps each net's reduced model, and the driver sees the
larger of its own net and the new load as one lumped capacitance. The 12
outputs whose own net is larger than the load keep their zero-load timing
exactly, among them ``trk_ready``. In the same way ``set_load 0`` in order 1
changed no figure until the SPEF was read again, which then gave the figures
of order 2 without the loads at all 582 outputs. The lines below are from
order 2 at SS, first without the loads, then with the loads set after the
timing, and then after the SPEF is read again.

.. code-block:: text

   == no_set_load
      0.43   33.03   41.01  263.85 v _85423_/Y (INVx1_ASAP7_75t_R)
             33.03    0.05  263.90 v cfg_ack (out)
     16.24   77.48   54.22  648.07 v port_buffer_73011365/Y (BUFx2_ASAP7_75t_L)
             77.51    1.02  649.09 v trk_ready (out)
   == loads_after_timing
      4.00   75.18   83.54  306.38 v _85423_/Y (INVx1_ASAP7_75t_R)
             75.18    0.00  306.38 v cfg_ack (out)
     16.24   77.48   54.22  648.07 v port_buffer_73011365/Y (BUFx2_ASAP7_75t_L)
             77.51    1.02  649.09 v trk_ready (out)
   == loads_then_spef
      4.43   85.51   86.82  309.65 v _85423_/Y (INVx1_ASAP7_75t_R)
             85.53    0.77  310.42 v cfg_ack (out)
     20.25  128.34   71.86  656.99 ^ port_buffer_73011365/Y (BUFx2_ASAP7_75t_L)
            128.40    1.75  658.74 ^ trk_ready (out)

Loads at the drivers
====================

The load is the driver's total, its own net and the SDC's load at the port.
"Without" is order 2 before the loads are set, and "with" is order 1.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 12 12 13 13

   * - Ports
     - Load without, SS
     - Load with, SS
     - Later, SS
     - Later, FF
     - Setup slack without, SS
     - Setup slack with, SS
   * - ``tag_word``
     - 0.23 to 5.89 fF
     - 4.23 to 9.89 fF
     - 11.0 to 12.4 ps
     - 5.2 to 6.1 ps
     - 142.0 ps
     - 131.0 ps
   * - ``tag_valid``
     - 15.29 fF
     - 19.29 fF
     - 9.9 ps
     - 5.8 ps
     - 62.0 ps
     - 52.1 ps
   * - ``trk_ready``
     - 16.24 fF
     - 20.25 fF
     - 9.7 ps
     - 5.2 ps
     - 165.6 ps
     - 156.0 ps
   * - ``jet_ready``
     - 7.53 fF
     - 11.53 fF
     - 9.1 ps
     - 5.2 ps
     - 184.6 ps
     - 175.5 ps
   * - ``pf_out_data``
     - 0.16 to 10.70 fF
     - 10.16 to 20.70 fF
     - 25.7 to 31.7 ps
     - 12.8 to 18.2 ps
     - 210.7 ps
     - 183.0 ps
   * - ``pf_out_valid``
     - 5.58 fF
     - 15.58 fF
     - 70.8 ps
     - 30.6 ps
     - 219.4 ps
     - 148.7 ps
   * - ``cfg_ack``
     - 0.43 fF
     - 4.43 fF
     - 46.5 ps
     - 22.7 ps
     - 5,775.4 ps
     - 5,728.8 ps
   * - ``cfg_err``
     - 0.41 fF
     - 4.41 fF
     - 31.1 ps
     - 13.4 ps
     - 5,885.0 ps
     - 5,853.8 ps
   * - ``cfg_rdata``
     - 0.10 to 0.72 fF
     - 4.10 to 4.72 fF
     - 10.4 to 12.2 ps
     - 5.5 to 5.6 ps
     - 5,827.4 ps
     - 5,816.9 ps

The slack with the loads is the slack of the notes' Port timing table. The
worst output hold falls without the loads from 84.4 to 63.3 ps at SS and from
37.4 to 24.8 ps at FF, both on ``pf_out_data``. The 16 scan outputs carry no
timed path in func mode.

Hand-off views
==============

The models of order 5 with the SDC whole have the same 598 output pin groups
as ``views/djt_ss.lib`` and ``views/djt_ff.lib``. Only the 44 register port
inputs differ, which ``flow/views.tcl`` writes again after the model. Without
the two ``set_load`` lines, the clock-to-output tables of the 582 functional
outputs change and nothing else does. The model with the second ``read_spef``
is the same file, byte for byte, as the one without the lines. The pin
capacitances are the same in all of them, for example 0.4299 fF at
``cfg_ack``, whose rising table at SS, indexed from 0.72 to 46.08 fF, reads:

.. code-block:: text

   hand-off   values("276.51923,287.32651,303.62213,327.79422,366.65524,439.89636,586.46259");
   no loads   values("231.75439,242.56166,258.85733,283.02942,321.89041,395.13150,541.69781");

The hand-off tables are therefore indexed by load, as they should be, but
contain the SDC's load as well, so a chip that applies its own load counts
that part twice. The block's own clock-to-output at zero external load came
from a further session, in the views session's terms, with the SDC without
the two lines and with ``unset_timing_derate``.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Clock-to-output
     - Hand-off model, SS
     - No loads, SS
     - Block, SS
     - Hand-off model, FF
     - No loads, FF
     - Block, FF
   * - track link
     - 600.9 ps
     - 591.7 ps
     - 591.7 ps
     - 361.8 ps
     - 356.8 ps
     - 356.8 ps
   * - jet link
     - 582.3 ps
     - 573.6 ps
     - 573.6 ps
     - 352.7 ps
     - 347.8 ps
     - 347.8 ps
   * - tag link
     - 657.0 ps
     - 647.5 ps
     - 647.5 ps
     - 378.3 ps
     - 372.8 ps
     - 372.8 ps
   * - pass-through
     - 531.7 ps
     - 473.7 ps
     - 473.7 ps
     - 315.6 ps
     - 286.5 ps
     - 286.5 ps
   * - register port
     - 285.0 ps
     - 240.7 ps
     - 240.7 ps
     - 152.6 ps
     - 130.9 ps
     - 130.9 ps

``make check-views`` did not see this. Its block figures in run signoff-split
equal the hand-off model (285.0 ps at ``cfg_ack`` and 531.7 ps at
``pf_out_valid`` at SS), because its ``set_load 0`` comes after the SDC's
arrival query, as in order 1, and changes nothing. No view was written again
in this run.

Not checked: shift mode and the TT corner; the sign-off command's own copies
of the sequential Liberty files, in place of which the sessions read the
flow's (the slack agreed all the same); OpenSTA's source against the
behaviour seen here; any chip-level timing with either model and a chip's own
loads.
