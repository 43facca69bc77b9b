Top clock branch balancing
==========================

The figures below were measured on the clock tree database of the earlier
floorplan (4388.64 x 2925.72 um die, 779.52 um column), at the slow corner
with placement parasitics.  Arrivals are the late arrivals at the register
clock pins, as the clock tree stage's delay chain measures them, and the
target is that chain's target: the mean arrival at the partitions' clock
pins plus the middle of the partition view's clock tree path.

1. Cause
--------

The tree builder runs without insertion delays, so it does not balance
clock-gated branches against ungated ones.  On the database the top's own
registers spread from 3.263 to 4.988 ns around a target of 4.209 ns.  The
earliest are ungated registers on the main tree (``u_seed_loader.closing``),
and the latest are the queue SRAM capture registers, whose gate sits beside
the SRAM while the builder left the gated tree's buffers at the gate and the
registers 1.2 mm away::

    u_hit_queue.u_coordinate_sram.b_read_data[21]$_DFF_P_/CLK   at 4.751  slew 0.399
    clkbuf_3_6_0_u_hit_queue.u_coordinate_sram.b_capture_clk/A   at 4.371  slew 0.156
    u_hit_queue.u_coordinate_sram.u_b_capture_gate.u_cell/CLK   at 3.379  slew 0.473

Eighteen clock nets were over the fanout limit of 8: the ring clock's root
buffer (32 loads) and the roots of 17 gated trees (16 loads each).  The
worst slew at a register, SRAM or clock gate pin was 0.650 ns.  Long wires
behind weak drivers add to it; the coordinate SRAM's capture gate
(``sg13g2_slgcp_1``) drives its first tree buffer over 440 um.

2. Fix
------

The clock tree stage now runs a branch step after the trunk and the delay
chain and before the timing repair.  It works on the placed tree, measures
after every change and uses no coordinates of the floorplan.  Its steps are
as follows:

- Nets over 8 loads are split into groups of nearby loads, each behind a
  buffer like the net's driver.
- Loads over the slew limit get a buffer: beside a weak driver (a clock gate
  or a small cell), and otherwise halfway along the wire or at the group of
  far loads.  The limit is 0.15 ns at register, SRAM and clock gate pins and
  0.25 ns at the inputs of the tree's own buffers.
- When the latest branch lies more than 0.18 ns past the target, cells of
  the delay chain ahead of the tree are taken out.  If it still lies past
  the 0.25 ns band once the chain is used up, both partition branches are
  delayed instead.
- Each early load of the tree is delayed as a whole where one delay brings
  all its sinks within 0.18 ns of the target, and is searched further down
  otherwise.  Loads of one net that can share a delay share one chain
  (``sg13g2_dlygate4sd1_1`` to ``sd3_1`` and ``sg13g2_buf_2``, behind a
  ``sg13g2_buf_8`` where a group, a macro or a large buffer is fed).
- Chains are built in rounds.  The first round builds 60% of each chain,
  later rounds complete them with the delays measured on the placed cells,
  and a chain that pushes its latest sink past 0.18 ns loses its outer
  cells.
- The ring clock's branches are brought up to its latest branch in the same
  way, since the ring clock has no partition to meet.
- New cells are placed off the macros, partitions and placement blockages,
  then legalised.

3. Results
----------

The step was run on the database, and the figures in the following table
come from that run.  A full clock tree stage from the placed database of
the same floorplan added the same cells and reached the same figures
within 0.005 ns.

=====================================  ==========  ==========
Quantity                               Before      After
=====================================  ==========  ==========
core_clk registers, first (ns)         3.263       4.032
core_clk registers, mean (ns)          4.211       4.207
core_clk registers, last (ns)          4.988       4.388
core_clk target (ns)                   4.209       4.209
Earliest register to target (ns)       -0.946      -0.177
Latest register to target (ns)         +0.779      +0.179
ring_clk registers, first (ns)         0.806       1.749
ring_clk registers, last (ns)          2.031       2.045
Worst clock pin slew (ns)              0.650       0.137
Worst slew at tree buffer inputs (ns)  0.770       0.247
Largest clock net fanout               32          8
=====================================  ==========  ==========

The counts exclude the clock gates, which are part of the tree.  There are
5306 core_clk sinks (registers and SRAM clock pins) and 238 ring_clk
registers.

The cells added are given in the following table.  They take 7,870 um2,
and six buffers of the delay chain ahead of the tree were taken out.

===============  =========================================  =====
Purpose          Cells                                      Count
===============  =========================================  =====
Fanout           sg13g2_buf_16                              38
Slew             48 sg13g2_buf_16, 52 sg13g2_buf_8          100
Branch delay     34 dlygate4sd3_1, 23 dlygate4sd2_1,        192
                 22 dlygate4sd1_1, 35 buf_8, 78 buf_2
===============  =========================================  =====

Legalisation placed every new cell (no placement failures, 15.1 um at
most, 2,578.3 um in all), and ``check_placement`` passed.  Before the new
cells were placed off the blockages, the legaliser carried cells that had
been placed over a partition up to 288 um.

The full stage then repaired timing as before.  Its own figures are given
in the following table, against those of the stage that built the
database.

==================================  ==============  ==============
Quantity                            Earlier stage   This stage
==================================  ==============  ==============
Setup endpoints failing at repair   256             188
Hold endpoints failing at repair    887             495
Hold buffers inserted               947             407
Worst setup slack at the end (ns)   -3.96           -0.36
Worst hold slack at the end (ns)    +0.05           +0.05
Stage run time                      2:13            2:48 to 4:01
==================================  ==============  ==============

The same stage was run on the placed database of the new floorplan
(4297.92 x 2865.24 um die, 369 um column, flow variant ``x1``) with that
variant's partition views.  It added 493 cells and ended at -0.52 ns setup
and +0.05 ns hold, with 470 hold buffers.  Its figures are given in the
following table.

=====================================  ==========  ==========
Quantity                               Before      After
=====================================  ==========  ==========
core_clk registers, first (ns)         3.236       4.213
core_clk registers, last (ns)          5.057       4.591
core_clk target (ns)                   4.385       4.385
ring_clk registers, first (ns)         1.767       2.421
ring_clk registers, last (ns)          2.840       2.736
Worst clock pin slew (ns)              0.831       0.150
Worst slew at tree buffer inputs (ns)  0.862       0.254
Largest clock net fanout               16          8
=====================================  ==========  ==========

4. Open points
--------------

- Nothing was routed, and ``tests/sta/clock_tree.sh`` was not rerun.  The
  earlier floorplan's routed database, whose tree differs from this one in
  places, reads the top's registers 0.82 ns earlier than the placement
  estimate of this database (mean 3.194 against 4.010 ns, midway between
  early and late), with 0.09 ns of scatter over the 1,363 leaf nets the two
  share.  A spread of 0.36 ns here therefore does not guarantee 0.7 ns of
  flat skew after routing.
- The target comes from the partition view.  Its clock tree path (2.48 to
  2.99 ns) lies about 0.25 ns above what the flat check measures inside
  the routed partitions, so the top may land that much late against them.
- Sign-off reads clock pin slew at the typical corner on extracted
  parasitics.  Only the slow corner with placement parasitics was measured.
- The wire from the ``core_clk`` pin to the trunk's first buffer reads
  0.787 ns of slew at placement (0.24 ns on the routed database) and was
  left alone, as it is part of the trunk.  The new floorplan's tree still
  ends at 0.254 ns at one buffer input after legalisation, just over the
  0.25 ns it was repaired to.
- The worst setup endpoint left after repair is a partition's reset pin
  (``u_partition_1/core_rst_n``, -0.36 ns).  Its cause was not looked
  into.
- The band is reported, not enforced.  The summary prints MISSED against
  each limit that is not met, which was seen once with the band set to
  0.10 ns.
- The step finds the trunk by the names the stage gives it (``clk_west``,
  ``clk_east``, ``clk_delay``) and the partitions by their master,
  ``rtp_partition``.
