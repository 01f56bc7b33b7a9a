===========
Flow repeat
===========

Clean checkouts of one commit do not always rebuild the same layout. The
place and clock-tree stages end with ``detailed_placement`` and
``optimize_mirroring``, and two builds from identical inputs can part at the
mirror step by one cell, after which every later stage differs.

Cause
=====

``optimize_mirroring`` (OpenROAD 26Q2) keeps a bounding box for each net in a
hash map keyed by the net's memory address. It sorts the boxes by
half-perimeter length alone, with an unstable sort, and then mirrors the cells
on the edges of those boxes greedily in that order, keeping each flip that
does not lengthen the cell's nets. Many nets have equal lengths, so their
order, and with it the greedy outcome, follows the addresses at which the
nets were allocated. The OpenROAD change "dpl: make optimize_mirroring
deterministic" describes the same fault and breaks the ties by net id. The
installed 26Q2 build does not have it. The same database and script give
both results when only the C library's allocator is tuned (sessions
flow-repeat-m below).

In a session of its own the step reads every net from the database in one
sequence, so the order repeats, whatever the folder, the size of the
environment, the thread count or address randomisation. In a stage, about
2,950 nets are made after the threaded global placement and during the
threaded repair (port buffers, ``repair_design`` and ``repair_timing``), and
the allocator places them where those steps left it. Two clones with equal
inputs then built different placements (flow-repeat-a and flow-repeat-b1),
and which of them a clone builds was not tied to the length of its path:
flow-repeat-b1, in the longer folder, rebuilt the released ``placed.odb`` byte
for byte, and so did flow-repeat-b2, in a folder as long as flow-repeat-a's.
Clean-tag-sum-2 and clean-tag-sum-3 also had folders of equal length and
different placements. Which earlier step moves the addresses in a run was not
isolated.

Fix
===

The compact derivative mirrors its cells again in a session of its own at the
end of the place and clock-tree stages, ``flow/mirror.tcl``, named by the
level's setting ``MIRROR_SCRIPT``. The session sets every movable cell back to
its row's orientation, which undoes whatever ``optimize_mirroring`` did in the
stage, and mirrors again by the tool's rules (nets with more than 100 pins,
supply and special nets left out, a flip kept when the summed box lengths of
the cell's nets do not grow), with nets of equal length taken in id order.
Ids are part of the database, and the cells' positions before the mirror step
were equal in every pair of runs, so the result is a function of the
placement alone. The script started from ``mirror_cells`` of sessions
flow-repeat-c1 to -c4, which replaced the tool's step inside the stage
scripts.

The base level leaves ``MIRROR_SCRIPT`` empty. Its stage scripts, the files
its stamps hash and its settings are then unchanged, so the released builds
are not rebuilt and their stamps were seen unchanged. The fix does not go into
releases 1.1 and 1.2, because on release 1.1's placement it mirrors 15,592
cells and gives clean-tag-sum-3's placement, not the released one (sessions
flow-repeat-m), so the release digests would no longer match. Release 1.1
therefore keeps the open item, now with its cause named.

Runs
====

Every place run read the released ``scan.odb`` (or the compact level's, for
the fix) with equal stage stamps, and ran ``make place`` alone at the level's
thread count (8 for release 1.1, 6 for the compact level). Other work ran on
the machine beside them. Runs flow-repeat-c1 to -c4 ran on a working copy in
which the compact level still had release 1.1's power grid (M7 straps every
5.4 µm, as in run compact-place-1) and an earlier form of the fix
(``mirror_cells`` inside the stage scripts), so their figures are not those of
the released flow.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Run
     - Folder and session
     - Result
   * - (existing builds)
     - the release's and those of clean-tag-sum-2, -3 and -4
     - Stamps and inputs of synthesis to placement are equal (``synth.v``,
       ``scan.odb``, the SDC files). ``placed.odb`` is the release's but in
       clean-tag-sum-3. In the other two the clock-tree stamp and
       ``cts_tree.odb`` are the release's and ``cts.odb`` is not.
   * - flow-repeat-a
     - ``repeat/a/main``, release 1.1, place
     - 15,592 cells mirrored. ``placed.odb`` is clean-tag-sum-3's, one
       flip-flop from the release's.
   * - flow-repeat-b1
     - ``repeat/longer_path_name_b/main``, release 1.1, place
     - 15,593 cells mirrored. ``placed.odb`` and ``placed.def`` are the
       release's byte for byte.
   * - flow-repeat-b2
     - ``repeat/c/main`` (path as long as flow-repeat-a's), release 1.1,
       place
     - 15,593 cells mirrored. ``placed.odb`` and ``placed.def`` are the
       release's byte for byte.
   * - flow-repeat-m
     - 34 sessions of ``optimize_mirroring`` alone on the release's
       ``placed.odb``, with its mirrored cells set back to their rows'
       orientation
     - 15,592 cells mirrored in 31 sessions, in two folders, with a 5 kB
       environment variable or an empty environment, under ``setarch -R``,
       at 1, 2 and 4 threads, with ``detailed_placement`` first, and after
       four threaded timing updates that were each followed by 600 new nets.
       15,593 with ``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=8192`` (twice)
       or ``glibc.malloc.tcache_count=0``, which is the release's placement
       exactly.
   * - flow-repeat-m
     - 7 sessions of ``mirror_cells`` on the same database
     - 15,592 cells mirrored in each, under both allocator settings too.
       HPWL 346,477.7 µm after, as after the tool's own step in a session of
       its own.
   * - flow-repeat-c1
     - ``repeat/d/main``, compact level with the fix, place
     - 16,459 cells mirrored by ``mirror_cells`` in 10 s. WNS −10.0 ps and
       TNS −48.7 ps at SS, 0 congested gcells.
   * - flow-repeat-c2
     - ``repeat/longer_path_name_e/main``, compact level with the fix, place
     - ``placed.odb`` and ``placed.def`` equal to flow-repeat-c1's byte for
       byte. The logs differ in the global route's run time alone.
   * - flow-repeat-c3
     - ``repeat/d/main``, compact level with the fix, clock trees
     - 20,592 cells mirrored by ``mirror_cells``. Setup WNS −32.3 ps and TNS
       −259.0 ps at SS, hold WNS +12.4 ps at FF, in 1,647 s.
   * - flow-repeat-c4
     - ``repeat/longer_path_name_e/main``, compact level with the fix, clock
       trees
     - ``cts_tree.odb`` and ``cts.odb`` equal to flow-repeat-c3's byte for
       byte, and the logs equal, in 1,498 s.

   * - compact-repeat-a
     - ``ra/main``, a fresh clone, ``make compact``
     - The whole flow with the fix, from synthesis to the views. The mirror
       sessions reset 16,679 cells after the place stage and 20,753 after
       the clock trees.
   * - compact-repeat-b
     - ``repeat_compact_longer_folder/main``, a fresh clone at a path 25
       characters longer, ``make compact``
     - ``placed.odb``, ``placed.def``, ``cts_tree.odb`` and ``cts.odb`` equal
       to compact-repeat-a's byte for byte, although ``optimize_mirroring``
       in the place stage had mirrored one cell more (16,680). Every later
       stage's DEF, the final DEF, the netlists, the GDS and every view are
       equal too (``release_digest.py``, GDS without its dates and SPEF
       without its date line). From the global route on, the ``.odb``
       files differ in their bytes, with the same DEF written from each.

The folders are under ``/var/cache/djt-build``. In the release 1.1 runs the
logs part at the mirror step alone:

::

   flow-repeat-a:   [INFO DPL-0020] Mirrored 15592 instances
                    [INFO DPL-0022] HPWL after           346477.7 u
   flow-repeat-b1:  [INFO DPL-0020] Mirrored 15593 instances
                    [INFO DPL-0022] HPWL after           346477.8 u

and the fixed stage reports its own step:

::

   flow-repeat-c1:  place: 16459 cells mirrored, nets of equal length in id order
   flow-repeat-c2:  place: 16459 cells mirrored, nets of equal length in id order
   flow-repeat-c3:  cts: 20592 cells mirrored, nets of equal length in id order

Threads
=======

Each release 1.1 place session ran 16 threads: the main one, a pool of 8
(``-threads 8``) and 7 OpenMP workers (12 at the compact level's 6). Global placement kept 8 or 9 of them running, and
``repair_timing`` ran up to 9 at times. ``detailed_placement`` and
``optimize_mirroring`` run on the main thread, and in sessions of their own
their result did not change with the thread count. The three release 1.1
runs had the same thread count. Flow-repeat-a, the one that parted, took
828 s and ran beside probe sessions of 1 and 4 threads through its repair
steps, while flow-repeat-b1 and -b2 took 928 s and 920 s with only short
single-thread sessions beside them. One such run does not show that the load
moves the result. The allocator state that the threaded steps leave behind is
the likely link, and it was not shown.

Databases after the global route
================================

The two clean builds of the compact level write databases that differ in
their bytes from the global-route stage on (``route_global.odb``,
``routed.odb``, ``eco_routed.odb``, ``eco.odb``, ``final.odb``), while the DEF
written from each is the same, every wire included. A database read and
written again keeps its difference. The first differing bytes lie in the
libraries' part of the file, and the file sizes differ by 48 bytes.

Sessions odb-pin-access, odb-stage-paths and odb-strip, each run in a folder
under ``/var/cache/djt-build/odbrep`` with the compact level's settings, found
where the difference comes from:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Session
     - What ran
     - Result
   * - odb-pin-access
     - ``pin_access`` alone on the compact ``cts.odb``, then ``write_db``:
       twice at one thread, twice at six, and once at six in a folder with a
       longer path and a 3 kB environment variable
     - All five databases the same byte for byte, with 22,887 access points.
       The first pin access of the stage repeats; the thread count and the
       addresses do not move it.
   * - odb-stage-paths
     - The whole global-route stage (``flow/route_global.tcl``) on the same
       ``cts.odb`` at three threads, in two folders whose paths differ by 44
       characters; then ``pin_access`` once more and ``write_db`` again
     - The two ``route_global.odb`` differ from the same byte as the clean
       builds' (343,283) and the first holds 25,222 access points. The differing bytes
       there are the lists of access points that a cell master keeps for each
       of its pin-access patterns: the same 14 points, ids 24,067 to 24,080,
       split 6 and 8 between two patterns in one database and 8 and 6 in the
       other. These ids lie above the 22,887 of the first pin access, so they
       were made by the pin access of the cells that the stage's repair adds
       and resizes, whose patterns take their order from memory addresses.
       The second ``pin_access`` adds to the data and leaves the difference.
   * - odb-strip
     - The released 2.0 ``final.odb`` and compact-repeat-b's, both from the
       eco stage at 3e692c5: every access point destroyed in id order, then
       every pin's preferred points and every master's pin-access lists
       cleared and every pin-access index set to 0, then ``write_db``
     - 30,298 access points removed from each. The two databases are then
       the same byte for byte; before, 42.6 million bytes differed. Clearing
       the masters' lists first, which frees the points in the lists' own
       order, left 14 bytes different, in the freed slots.

So the final databases differ only in the pin-access data that the router
keeps with the masters and the instance pins, and every other object,
placement, wire and property is stored alike. That data is the router's own
cache: each detailed route runs its pin access again, and neither the DEF, the
GDS nor the views carry it.

The compact level's finish stage now ends in a session of its own,
``flow/clear_access.tcl`` (``ACCESS_CLEAR_SCRIPT``, unset at the base level),
which removes the data in odb-strip's order and writes ``final.odb`` again.
The DEF, netlist and parasitics are written before it and do not change.
Rerun from the finish stage at 33c6b58, compact-repeat-b's build and the
working tree's (compact-repeat-a's build with its eco stage rerun) wrote the
same ``final.odb`` byte for byte, and the same GDS and views as before:

.. code-block:: text

   clear_access: 30298 access points removed, pin-access patterns 0 to 3 in use
   release digest: PASS 2.0 final.gds
   release digest: PASS 2.0 views/djt.lef
   ...
   release digest: FAIL 2.0 final.odb: .../final.odb differs from the release

The last line compares compact-repeat-b's new database with the digest of
the one before the change. Run compact-repeat-b-clear, ``signoff run
signoff/djt_compact.toml`` on compact-repeat-b's rerun build, printed
``SIGNOFF PASS djt_compact: 30 passed`` with the same figures as run
signoff-compact (setup +1.1 ps, hold +6.3 ps, cell area 7,720.5 µm²). The verdict and
figures did not change without the access points. Release 2.0's digests in
``runs/release_digest.txt`` now name the database without them.

Run clean-three-levels (``make signoff`` on a fresh clone of 4ad6274, before
the clear session) built release 2.0's released DEF, GDS and views at a third
path. Rerun from the finish stage at eae84dc in run clean-three-levels-clear,
that clone wrote the released ``final.odb`` byte for byte, so release 2.0's
final database, GDS and views repeat in three clean clones at paths of
different length.

The same clean run also rebuilt release 1.1's released GDS and views, so its
place and clock-tree stages took the released mirror result this time. Its
``final.odb`` differed from the released one, and with the odb-strip session
applied to both (31,403 access points removed from each) the two were the same
byte for byte. Release 1.1 keeps its released database, with the pin-access
data in it, since the clear session would change its digest.

Not tested
==========

- A place stage at another thread count, or on an idle machine.
- ``make`` in release 1.1's build folder with a fix, which would rebuild the
  place stage and everything after it.
- An OpenROAD build with the upstream change.
- Other places where the tool orders by address. The same upstream change
  names buffer sizing in ``rsz`` among them. In the compact clean runs every
  stage's DEF was equal with the fix, and so was every log but the place
  stage's, whose ``optimize_mirroring`` count differed by one before the
  mirror session undid it.
