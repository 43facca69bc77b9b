Top closure from its own stages
===============================

Release 1.2 reached SIGNOFF PASS at the top through six ECO rounds on the
routed database (``himlung_rtp_eco`` to ``himlung_rtp_eco6_2``).  Every
cause that those rounds repaired was made in an earlier stage.  This record
moves each fix to the stage that makes the cause, and rebuilds the top from
synthesis with the partition's database and views unchanged
(``rtp_partition_eco_5``).  The runs named here are listed in
``runs.csv``.  Arrivals and slack are at the slow corner (1.08 V, 125 C)
unless a line says otherwise.

1. Plan
-------

The following table lists each cause that a round repaired, the stage
where it belongs and the change made there.  All changes were decided
before the first run and went into it together.

=========================================  ===============  ==================================================
Cause (round that repaired it)             Stage            Change
=========================================  ===============  ==================================================
No repair at global route, after a crash   Global route     The stock repair of the stage runs again
in incremental routing (all rounds)                         (``SKIP_INCREMENTAL_REPAIR = 0``).  Should the
                                                            crash return, repair stays on placement
                                                            estimates and a complete global route follows.
Hit broadcast driven through               Placement and    ``sg13g2_buf_1`` and ``sg13g2_inv_1`` are
``sg13g2_buf_1`` and ``sg13g2_inv_1``      every repair     barred from every repair of the top
repeaters at 0.84 to 1.24 ns of slew                        (``dont_use.tcl``), and placement buffers the
(``eco4``, ``eco5``)                                        long nets with the fitted wire values below.
Capacitance misses of 620 to 639 fF on     Placement and    Wire resistance and capacitance per micron are
nets routed longer than estimated          clock tree       fitted to sign-off's extraction of
(``eco2``, ``eco3``)                                        ``himlung_rtp_eco6_2`` (run record "Wire
                                                            estimates of the top"), and the electrical
                                                            margins (25%) and the setup margin (0.3 ns)
                                                            come from that correlation.
Supply via stacks that leave the trunk     Floorplan        ``pdn_trim.tcl`` clears the via stacks within
no Metal4 track to the partitions'                          8 um of each partition's clock pin inside the
clock pins (``eco6``)                                       spine, with the pins found from the partition
                                                            instances, and also removes the channel's strap
                                                            pair, which global routing used to remove.
Top clock leaves 0.748 ns ahead of the     Clock tree       The tree is balanced on the fitted clock wire
partitions' latest sinks (``eco6``)                         values, the trunk takes its rule in the stage,
                                                            and the stage prints the flat skew and
                                                            insertion it expects.
Design repair counting antenna diodes      Global route     The partition pin diodes are added after the
toward the fanout limit (``eco6``)                          stage's repair, with incremental routing.
=========================================  ===============  ==================================================


2. Runs
-------

The first run (``himlung_rtp_stage_1``) carried the changes of the plan.
Its global route stage repaired without a crash, with no overflow and
-0.14 ns at global route, but two causes were still open in it.  Global
placement's timing-driven repair, which keeps its buffers, had put 3592
``sg13g2_buf_1`` in the netlist, because the bar on them was read only by
the later stages.  And both partition pin nets of the trunk again ran on
Metal2 in the spine, now without a via stack in the way::

    clk_east_pin: 28.56 um on Metal2 from (3508.80, 1360.80) to (3508.80, 1389.36): below Metal4
    CLOCK TREE FAIL

The global routes showed the cause.  A plain global route of the clock
tree database, without repair, gave ``clk_east_pin`` a Metal2 guide from
the trunk buffer to the south partition's pin (3506.4, 1360.8 to 3513.6,
1440.0), so the router takes these pin nets on the signal layers, and
Metal2 is the lowest vertical layer.  The second run
(``himlung_rtp_stage_2``) reads the repeater bar in global placement too,
and ``place/unblock.tcl`` blocks Metal2 in each pin column across the
spine, 14.4 um wide (two global routing cells), except 10.8 um either side
of the trunk buffer, with a placement blockage under it.  Its guides for
both pin nets are on Metal4 from the buffer to the pins.

The second run's routed base is the input of the ECO stage.  Sign-off's
extraction of it (``himlung_rtp_new2_timing``) left setup at -0.010 ns on
one endpoint and hold at -0.009 ns on two, with every electrical and clock
check passing.  The ECO stage went through three versions of its script,
each run once from the same routed base:

- ``himlung_rtp_eco_1``, hold margin 0.03 ns: setup passed, and one queue
  SRAM data input (``u_hit_queue.u_coordinate_sram.u_macro/A_DIN[16]``)
  read -0.002 ns of hold at the fast corner.
- ``himlung_rtp_eco_2``, hold margin 0.06 ns: the same input read -0.001
  ns.  A session that repeated the round's hold repair on the same base
  read that input at +0.085 ns afterwards, although no cell had been added
  on its path.  The repair had put delay cells on other loads of its
  driver (``u_window_filter.out_y[1]``), so that net was estimated, more
  heavily than its extraction once routed.
- ``himlung_rtp_eco_3``: ``eco/edits.tcl`` first gives each macro input
  under the hold margin on sign-off's extraction a delay cell of its own at
  the pin (21 inputs), and the repair follows.  Sign-off's extraction of
  the result passes setup (+0.254 ns), hold (+0.059 ns at the fast corner),
  electrical and clock checks (``himlung_rtp_eco_timing``).

Each version replaced the one before on the routed base, so the top is
closed by one ECO stage.

3. Clock tree
-------------

The clock tree stage now prints the flat estimate of the partitions'
flip-flops (clock pin arrival plus the slow view's shortest and longest
clock tree path) beside the top's own registers.  The following table
compares it with the flat check on the routed base of the second run
(``make clock-tree``, slow corner).  The stage reads late arrivals on
placement parasitics, and the flat check reads arrivals midway between
early and late on extracted parasitics, so the two differ by about half
the 5% derate.

=======================  ====================  ====================
Figure                   Clock tree stage      Routed (flat check)
=======================  ====================  ====================
Top registers            3.352 to 3.682 ns     2.896 to 3.353 ns
Partition flip-flops     3.218 to 3.687 ns     2.985 to 3.489 ns
Skew                     0.469 ns              0.593 ns
Insertion                3.687 ns              3.489 ns
Trunk layers             rule from this stage  Metal4 and above
Leaf buffers after       none                  none
routing
=======================  ====================  ====================

The top's earliest registers still come about 0.3 ns earlier once routed
than the stage predicts, more than the derate explains, so the clock wire
fit (taken on nets of 500 um and more) overstates the short leaf nets of
the top's own tree.  The skew stays within 0.7 ns without a leaf buffer
after routing.

4. Repeaters
------------

The following table counts buffers, inverters and delay cells of the top
(``tests/closure/count_cells.py``), in the placed database and in the
hand-off.  Release 1.2's placed database is its routed base's
(``himlung_rtp_final_4`` flow), and its hand-off is ``himlung_rtp_eco6_2``.

==========================  ===============  ===============  ===============  ===============
Cells                       1.2 placed       1.2 hand-off     1.3 placed       1.3 hand-off
==========================  ===============  ===============  ===============  ===============
Buffers                     5732             8153             4526             6770
of them ``sg13g2_buf_1``    4416             4530             0                0
Inverters                   1548             1894             1548             1583
of them ``sg13g2_inv_1``    1516             1810             1516             1515
Delay cells                 0                537              0                367
==========================  ===============  ===============  ===============  ===============

The 1516 ``sg13g2_inv_1`` of the placed database come from synthesis,
where the bar does not apply.  No partition input is driven through an
``sg13g2_buf_1`` or ``sg13g2_inv_1`` in the new hand-off, against 17 in
release 1.2.

5. Power grid
-------------

The via stacks at the partitions' clock pins now go at the floorplan, by
the same rule as the sixth round's edit (216 supply shapes, found from the
four partition instances), and the channel's strap pair goes there too.
IR drop and current density were run again on the hand-off at the
balanced workload's gate-level activity (``make ir-em``, maps in
``runs/ir_em_top_VDD.png`` and ``runs/ir_em_top_VSS.png``).  The top's
worst drop is 0.687% (VDD), at the east trunk buffer in the cleared
column, against 0.750% in release 1.2, and both levels together read
0.908% at 1.25 times the workload.  The worst supply via of the top
carries 32.12% of its LEF limit in sign-off's current reports
(``make current-density``).

6. Sign-off and own checks
--------------------------

The top's whole run on the hand-off (``himlung_rtp_signoff_8``) gives
SIGNOFF PASS with 30 checks passed, DRC and LVS among them, and wrote the
record anew (``runs/signoff.csv``).  Its mutant check leaves survivors 31
and 110 only, as argued before.  Every own check passes on it and the
partition's ``eco_5`` except the top's utilization (``own_checks_eco_3``),
and the strict antenna deck finds 8 gate shapes of the top over 200, the
worst at 214.1, none above 220 (``strict_antenna_eco_3``).

7. Before and after
-------------------

The following table compares release 1.2's top (its routed base, the
flow of ``himlung_rtp_final_4``, and its hand-off ``himlung_rtp_eco6_2``)
with the rebuilt top (``himlung_rtp_stage_2`` and ``himlung_rtp_eco_3``).
Misses are sign-off's, at every mode and corner.

==================================  ======================  ======================
Figure                              Release 1.2             Release 1.3
==================================  ======================  ======================
ECO rounds on the routed database   6                       1
Buffers, inverters and delay cells  2421, 346 and 537       2244, 35 and 367
added after placement
Setup at the routed base            -0.926 ns, 15 misses    -0.010 ns, 1 miss
Hold at the routed base (fast)      -0.076 ns, 18 misses    -0.009 ns, 2 misses
Slew and capacitance misses at      0 and 27                0 and 0
the routed base (slow)
Setup and hold at hand-off          +0.357 and +0.035 ns    +0.254 and +0.059 ns
Slew and capacitance at hand-off    pass                    pass
Flat skew and insertion (slow)      0.663 and 3.648 ns      0.595 and 3.491 ns
Leaf buffers after routing          64                      0
Trunk layers                        Metal4 and above after  Metal4 and above from
                                    the sixth round         the routed base
Global route overflow               0                       0
Detailed route violations           0                       0
Sign-off DRC                        pass                    pass
Top's own utilization               44.6%                   44.0%
Column density                      61.7%                   61.5%
Top layout time                     about 2 h 25 min        42 min
==================================  ======================  ======================

Both times run from the partition's views to the top's handed-off GDS in
a clean checkout of the release (``clean_4c35ce6`` and ``clean_fe10045``),
with the partition's sign-off run beside the top's layout.

8. Not checked
--------------

- The clock wire fit, taken again on the rebuilt top (``wire_rc_2``),
  covers nets of 500 um and more only, so the 0.3 ns by which the clock
  tree stage places the top's earliest registers late is measured only by
  the flat check, and its cause in the short leaf nets was not fitted.
- The global route stage's own estimate uses the platform's layer values,
  which were not correlated.
- The per-endpoint setup margin comes from one layout (``himlung_rtp_eco6_2``)
  and 330 endpoints.
- The global route repair crash did not occur in two runs; its trigger was
  never found (run record "Global route repair crash"), so it may return.
- The sign-off bench time was not measured again.
