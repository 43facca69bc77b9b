Global route repair crash
=========================

The top's global route stage stopped with a segmentation fault while
``repair_timing`` ran on the global routes (``top_final_4``).  The stage
has since run with ``SKIP_INCREMENTAL_REPAIR = 1``, so the top gets no
timing repair after global routing.  The runs below look for the trigger
with ``flow/himlung_rtp/repro/grt_repair.tcl`` and smaller scripts, all
from the same ``4_cts.odb`` and the same pre-global-route hook.

1. Crash
--------

The repair restored an earlier state (iteration 33 returns to the buffer
count of iteration 25), and the next parasitics update re-ran pin access
for the changed cells::

          30* |       3 |       4 |       22 |      0 |     4 |    +0.0% |   -1.270 |     -295.0 |       -8.9 |     45 | u_hit_queue.head_mask\[23\]$_DFF_P_/D
          33* |       2 |       4 |       15 |      0 |     4 |    +0.0% |   -1.046 |     -286.4 |       -8.3 |     45 | u_hit_queue.head_mask\[21\]$_DFF_P_/D
    Signal 11 received
     2# 0x00000000029706B8 in openroad.bin
     3# drt::FlexPA::updateDirtyInsts() in openroad.bin
     4# drt::TritonRoute::updateDirtyPAData() in openroad.bin
     5# grt::GlobalRouter::updateDirtyRoutes(bool) in openroad.bin
     6# est::EstimateParasitics::updateParasitics() in openroad.bin
     7# rsz::RepairSetup::repairSetup_Legacy(...) in openroad.bin

Read from the disassembly (the binary has no debug symbols), the unnamed
frame is the lookup in the pin access set of standard cells, which is
ordered by each cell's lower left corner.  The faulting load reads the
master of a cell stored in that set, so the set still held a cell that had
been deleted.  One of the runs below crashed in the same update at another
place: the design rule check of a new access pattern found an object in
the region query whose memory had been reused (vtable pointer
``0x000055e500000001``).  Both are uses of freed memory inside the
router.  The hook had passed ``check_placement`` and the legalizer placed
every cell, so the database is legal and the fault is the tool's.

2. Reproduction
---------------

The stage sequence was run five times.  The table lists them.  A run
marked perturbed had ``GLIBC_TUNABLES=glibc.malloc.perturb=170``, which
overwrites freed memory.

===============================  =========  =======  ===================================
Run                              Perturbed  Threads  Result
===============================  =========  =======  ===================================
flow stage ``top_final_4``       no         4        signal 11, iteration 33
stage sequence, present hook     no         4        completed, 8 min 40 s to 9 min
stage sequence, earlier hook     no         4        completed, same figures
``grt_repair.tcl``, ``crash``    yes        2        completed, same figures
routes read back from a file     yes        4        signal 11, iteration 70
===============================  =========  =======  ===================================

The earlier hook is the one committed next after the crashing run, which
destroyed the supply pins instead of rewriting them, and is probably the
one that run used.  It changed no figure.  The three
completed runs agree on every line of the repair: 41 endpoints, WNS -2.779
to -2.053 ns, 12 buffers removed, 20 inserted, 32 cells resized, 18 hold
buffers.  The flow stage had started at -1.550 ns on 45 endpoints, and the
cause of that difference was not found.  The fifth run read the global
routes back from a file (``write_global_route_segments``) instead of
routing again, which changed the repair's course (-2.704 ns at the start).
It crashed at iteration 70, after a restore at iteration 61 had taken the
repair from 25 removed and 24 inserted buffers back to 2 and 3.

Single changes were then tried on 20 cells at a time in incremental
routing, each followed by a route update, a journal undo
(``odb::dbDatabase_undoEco``) and another update.  The diodes got all
three changes at once and were undone before the first update.  Every
case was perturbed, with 2 threads, and every case completed.

============================================  ==================================
Cells                                         Changes tried
============================================  ==================================
partition pin diodes (``diode_*``)            buffer, move, resize, all undone
buffers within 12 um of a partition or SRAM   buffer, move, resize, remove
buffers more than 100 um from every macro     buffer, move, resize, remove
============================================  ==================================

The crash therefore needs the restores of ``repair_timing`` itself, and no
single cell kind was found to cause it.  It comes only through the pin
access update of incremental routing, and whether it strikes depends on
the heap.  The partition's stage not crashing says little for that reason.

3. Workaround
-------------

The ``avoid`` mode of the script routes, repairs on the global routes
without pin access, legalizes, and then runs pin access and a full global
route.  The incremental updates during repair then never reach the pin
access update.  It completed once, unperturbed, with 2 threads.  The table
compares it with the ``crash`` mode's repair.

=================================  =============  ============
Figure                             ``crash``      ``avoid``
=================================  =============  ============
Setup endpoints at the start       41             28
Repair WNS, start to end (ns)      -2.779/-2.053  -1.812/-1.206
Endpoints left in setup            11             11
Buffers removed / inserted         12 / 20        9 / 26
Cells resized                      32             30
Hold buffers                       18             22
``repair_timing`` time             350 s          3,366 s
Overflow after the full route      not routed     0
Hold after the full route (ns)     not routed     +0.057
=================================  =============  ============

The worst setup slack of the whole design after the full route is -2.228
ns (-9.290 ns before repair).  The repair's own table does not show that
path, and it was not looked into.  Without pin access the first global route differs
(-1.812 ns and 28 endpoints at the start), so the two columns start from
different routes.  The repair took ten times longer, probably because the
router legalized cells during repair ten times where the ``crash`` mode did
once.  The two runs shared four cores with a third, so the times are only
indicative.

4. Open points
--------------

- The trigger is not narrowed to a cell, net or setting.  Nets on the
  trunk rule and cells on a macro's pin area were not tried on their own,
  and the thread count was not varied with the rest held fixed.
- The ``avoid`` mode ran once and was not checked with perturbed memory.
  A perturbed run of the same sequence (routes read back) passed 130
  repair iterations without a crash in two hours and was stopped.
- The ``avoid`` mode is not a flow stage.  The stage still runs with
  ``SKIP_INCREMENTAL_REPAIR = 1``, and the repaired database was not
  routed in detail or signed off.
- Two further crashes came up on the way.  ``insert_buffer`` in a session
  with no ``detailed_placement`` yet stops with signal 8 in
  ``dpl::Opendp::pointOffMacro``.  ``remove_buffers`` of every buffer in
  incremental routing, perturbed, stops with signal 11 in
  ``grt::GlobalRouter::removeNet``.
- The runs used the top's ``config.mk`` as it stood in the working copy,
  which now passes ``-match_cell_footprint`` to both repairs.

5. Repair at global route again
-------------------------------

The top's global route stage repairs again since the top was rebuilt from
its own stages (``SKIP_INCREMENTAL_REPAIR = 0``, run record "Top closure
from its own stages").  Both runs of that stage, ``himlung_rtp_stage_1``
and ``himlung_rtp_stage_2``, completed their design and timing repair
under incremental routing without a crash, each on 8 threads.  The
trigger was not found, so the crash may return with another netlist or
heap.
