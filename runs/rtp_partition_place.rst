Partition placement
===================

1. Floorplan and scan
---------------------

The partition is placed on its own floorplan: the two histogram banks side
by side against the north edge of the core, the track store centred below
them across a 60 um channel, all three R0 with their pins toward the logic,
and every pin centred on the south edge.  Rows are cut 10 um around each
SRAM, and a hard blockage over the same area keeps the global placer out of
the keep-out.  ``scan_replace`` swaps every register for a scan flip-flop
after the floorplan, and the chains are stitched by location after global
placement.

.. image:: rtp_partition_placed.png

The picture shows registers in one colour for each unit (the solver blue,
the hit FIFO orange, the histogram green, the peak finder red) and the
unnamed logic grey.

2. Results
----------

The partition was placed three times, on three versions of its RTL.  The
third run also repairs setup once the placement is legal (see section 5).
The following table gives the runs at the slow corner, with ideal clocks
and placement parasitics.

=============================  ============  ============  ============
Figure                         place_1       place_2       place_3
=============================  ============  ============  ============
Cells without buffers (synth)  52,900        38,964        41,759
Registers                      9,396         7,234         8,816
Core (um)                      1800.96 x     1585.92 x     1680.00 x
                               1387.26       1220.94       1292.76
Placed cells                   74,672        55,020        54,679
Utilization, placed            53.9%         53.8%         51.4%
Setup WNS before repair (ns)   -1.779        -1.350        -0.724
Setup WNS, slow (ns)           (no repair)   (no repair)   -0.039
Setup TNS (ns)                 -971.1        -414.0        -0.348
Failing endpoints              > 2,746       1,620         18
Hold WNS, fast, ideal (ns)     -0.364        -0.075        -0.121
Scan chains                    2 x 4,698     2 x 3,617     2 x 4,408
=============================  ============  ============  ============

The third run meets the placed target of -0.36 ns.  Its core was sized from
a synthesis with 42,441 cells and 8,773 registers, and the RTL changed once
more before the run, which is why it lands at 51.4% rather than 54%.
``check_floorplan.py`` passes on it (utilization, keep-outs, orientations,
pin edge, layers, and every register on one of the two chains).

3. Paths by class
-----------------

``report_placed.tcl`` groups the endpoints with less than 0.5 ns of slack by
the units at their two ends.  In the third run only one class fails:
angle_solver to angle_solver, 18 endpoints, worst -0.039 ns, from a lane's
``r2_save_sum`` to its ``result_cosine``.  Every port class and every SRAM
read path has at least 0.33 ns of slack.

The following table lists the failing classes of the second run, whose RTL
the solver's owners have since changed.

===========================================  ==========  =========  ======
Class                                        Worst (ns)  TNS (ns)   Fails
===========================================  ==========  =========  ======
angle_solver to angle_solver                 -1.350      -401.0     1,589
peak_finder to peak_finder                   -0.688      -10.1      16
hit_fifo to hit_fifo                         -0.508      -1.0       4
histogram to histogram bank 0 (SRAM input)   -0.438      -0.9       6
histogram to histogram                       -0.334      -0.9       4
histogram to histogram bank 1 (SRAM input)   -0.025      -0.0       1
===========================================  ==========  =========  ======

The solver's worst path starts at a lane's phase register and ends in the
first stage of the lane's multiplier::

    Startpoint: u_angle_solver.g_lane[1].u_lane.o_phase[0]$_DFF_PN1_
    Endpoint: u_angle_solver.g_lane[1].u_lane.r1_nibble[17]$_DFF_P_
      0.38    1.43 v fanout29114/X (sg13g2_buf_1)
      ...
      0.19    7.77 v _48806_/Y (sg13g2_nand3_1)
             -1.35   slack (VIOLATED)

The phase register fans out through a buffer tree (about 1.4 ns) to the
operand multiplexers, and the multiplexed operands then pass the first
multiplier stage in the same cycle, about 40 cells deep.  The RTL should
register the decoded operand selects one cycle ahead, one copy for each
operand group, or give the operand multiplexer a pipeline stage of its own
ahead of the multiplier.

The other classes need smaller changes in the RTL:

- peak_finder, ``best_band`` to ``pending_word``: the background (three
  halves of the sideband sum), the comparison with the window sum and the
  clamped subtraction share one cycle.  The background should be registered
  a cycle before the signal is formed.
- hit_fifo, ``read_index`` to ``in_ready``: the ready register depends on
  the pop, which the pair sequencer derives from the head entry that
  ``read_index`` selects.  Ready should follow from the registered count and
  the push alone, with one entry of margin.
- histogram, ``scan_bank`` to the bank SRAM inputs: the bank select steers
  the address and enable multiplexers in front of both banks, and the SRAM
  inputs have a long setup time.  The multiplexed SRAM inputs should be
  registered next to each macro.

No path class into or out of a port fails.  The SRAM read paths meet
timing, because each SRAM output is registered next to its macro.

4. Fixes made on the way
------------------------

The first placement attempt stopped in the stitching hook with ``Empty
command name ""``: the partition has no ring flip-flops, and the empty list
of them came back as one empty element.  The hook now returns an empty list
unchanged.  Stitching then moved from the end of global placement to the
start of the resize step, so that a failing hook no longer costs the global
placement.

On a stand-in netlist during bring-up, ``test_si`` showed a setup path of
-18.6 ns into a scan input in func mode: the scan cells' setup arcs ignore
the scan enable that the case analysis holds low.  The SDC of both levels
now has a setup false path from ``test_si`` outside shift mode, with its
reason.

5. Setup repair at placement
----------------------------

The flow's placement step runs only ``repair_design``, and ORFS repairs
setup after the clock tree.  On the second run, ``repair_timing`` on the
legal placement (the ORFS step ``3_6_place_repair_timing``) took 345 s and
gave the following figures.

========================  ==========  ==========
Figure                    Before      After
========================  ==========  ==========
Setup WNS, slow (ns)      -1.350      -0.218
Setup TNS (ns)            -414.0      -1.8
Failing endpoints         1,620       33
Area                                  +1.1%
Buffers inserted                      956
========================  ==========  ==========

Setup repair is therefore part of placement now: ``place_repair.tcl`` runs
``repair_timing -setup`` and a detailed placement after the legalizer, so
that the placed database and the partition views carry repaired timing.
Hold waits for the clock tree.

6. Not done
-----------

Clocks are ideal, so hold figures carry no meaning yet.  No global route
was run, so there is no overflow figure.  The RTL classes of the second run
were diagnosed on paths that the third RTL may have changed; only the third
run's table is current.
