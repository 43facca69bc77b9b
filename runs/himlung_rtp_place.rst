Top placement
=============

1. Floorplan
------------

The die is 4099.20 x 2732.94 um (1.5:1).  The four partitions stand in a
2 x 2 array against the north, south and east edges of the core, the north
row R0 and the south row MX, so that both rows face the 79.38 um spine with
their pin edges.  The plain channel between the partition columns is 20.16
um wide and holds no rows, and the east margin is 10.08 um.  The column west
of the array is 648.48 um wide, so the two queue SRAMs stand upright (R90
west, R270 east) at the west end of the spine, 100.8 um apart with the queue
logic between them.  The hit pins sit at the middle of the west edge, the
seed pins on the north edge above the column, the result pins on the east
edge at the spine, and ring, scan, reset and ring clock pins on the south
edge under the column.  ``core_clk`` is at the foot of the channel.

.. image:: himlung_rtp_placed.png

The picture shows the partitions and SRAMs grey and registers in one colour
for each unit.  The window filter (blue) fills most of the column, the seed
loader (green) lies under the seed pins, and the ring node and BIST control
(brown, pink) lie near the south edge.  The dispatcher (red) and the result
merger (violet) spread along the spine.

The partitions enter as views of the placed partition: its abstract LEF and
one Liberty model for each corner, each written in a session of its own.

2. Detailed placement failures
------------------------------

The first two runs stopped in detailed placement.  ``repair_design`` places
its buffers along the Steiner tree of each net, and the nets from the column
to the partition pins cross the south partitions, so the buffers start on
top of a partition.  The legalizer moved them up to 627 um to the spine and
the column::

    max displacement          626.8 u
    [INFO DPL-0311] Found 110 overlaps between adjacent cells.
    [WARNING DPL-0201] Placement check failure during legalization.
    Error: detail_place.tcl, 38 bad optional access

The second run added hard placement blockages over every macro and its
halo, a legalizer window of 800 x 1600 um and a wider gap between the queue
SRAMs.  The legalizer then placed every cell (no placement failures, 614 um
at most), but ``improve_placement`` again reported overlaps (214) and
stopped with the same error.  The third run turns ``improve_placement`` off
at the top (``ENABLE_DPO = 0``) and completes.

3. Results
----------

The third run placed the top around partitions of 1606.08 x 1243.62 um
without setup repair.  The fourth run uses the current partition (1700.16 x
1315.44 um, with its own placement repaired) and repairs setup after the
legalizer.  The following table gives both at the slow corner, with ideal
clocks and placement parasitics.

=================================  ==============  ==============
Figure                             place_3         place_4
=================================  ==============  ==============
Die (um)                           3884.16 x       4099.20 x
                                   2589.30         2732.94
Placed cells                       27,381          27,479
Cell area (um2)                    541,602         543,563
Own utilization (target 52%)       38.1%           34.9%
Setup WNS, slow (ns)               -1.774          -1.627
Setup TNS (ns)                     -149.7          -6.1
Top registers on chains            5,527           5,527
=================================  ==============  ==============

``check_floorplan.py`` passes every rule but utilization on the fourth run:
die aspect, keep-outs, the rows and orientations of the partitions, the
20.16 um channel with no cell in it, upright queue SRAMs in a 648.5 um
column, pin edges, layers, and eight chains that each start at a
partition's scan output and take up every top register.  The utilization
miss follows from the partition's size (see the synthesis record).

4. Paths by class
-----------------

The following table lists the classes of the fourth run with less than
0.05 ns of slack.

=============================================  ==========  ========  =====
Class                                          Worst (ns)  TNS (ns)  Fails
=============================================  ==========  ========  =====
bist_control to partitions 3, 1, 0, 2          -1.627      -6.0      4
result_merger to partitions                    -0.036      -0.1      4
core_reset_sync to partitions 1 and 3          -0.008      -0.0      2
hit_dispatcher to partitions 1 and 3           0.005       0.0       0
seed_loader to seed_loader                     0.023       0.0       0
=============================================  ==========  ========  =====

Every class inside the top now meets timing.  In the third run the result
merger's own arbitration missed by 1.77 ns, spread over 700 um of the thin
spine; its RTL has changed since, and the fourth run repairs setup.

``bist_start`` goes from the BIST control in the south half of the column
(410, 624 um) to all four partitions in one cycle, about 3.5 mm of wire to
partition 3 through five buf_16::

    0.39    0.39 ^ u_bist_control.bist_start$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    ...
    0.02    2.13 ^ u_partition_3/bist_start (rtp_partition)
   -3.59    3.46   macro clock tree delay
   -2.96    0.50   library setup time

The wire takes 1.74 ns of the 3.635 ns that the partition's budget leaves
outside it, but the partition's view puts 6.55 ns of clock tree and setup
against the pin (section 6).  Whether the class still fails on a view taken
after the partition's clock tree is not known yet.  A register for
``bist_start`` at the spine, like the hit and seed broadcast, removes the
question at small cost and is recommended to the RTL owners.  The other
partition inputs carry the same view and pass narrowly.

5. Power grid
-------------

pdngen cuts the core grid's TopMetal1 straps over the partitions, but in
the third run it kept two straps that overlapped a partition's west or east
edge by up to 2.9 um, inside the partition's TopMetal1 obstruction.  The
TopMetal1 pairs now sit 2 um apart at a 45.6 um pitch, with their offset
chosen so that one pair falls in the middle of the plain channel, and
``pdn_trim.tcl`` removes any strap that still reaches within 1.8 um of a
partition (none in the fourth run).  ``check_power_grid`` finds every shape
of VDD and VSS connected and no unconnected instance.  At the queue SRAMs,
pdngen reports 40 places where a TopMetal1 strap overlaps a Metal4 supply
pin too narrowly for a via (PDN-0110); each pin is connected elsewhere.

The sign-off feed points are five taps for each rail on the TopMetal2
straps nearest the north and south edges, at a tenth, three tenths, half,
seven tenths and nine tenths of the die width.  The following table gives
them.

====  ============================================  ==============
Rail  x (um)                                        y (um)
====  ============================================  ==============
VDD   409.92, 1229.76, 2049.60, 2869.44, 3689.28    47.34, 2687.34
VSS   409.92, 1229.76, 2049.60, 2869.44, 3689.28    23.34, 2711.34
====  ============================================  ==============

6. Caveats
----------

The partition views come from the placed partition, before its clock tree.
Its clock pin then loads the top with the whole unbuffered clock net
(3.06 pF), and the model's clock tree path includes the SDC's driving cell
on ``core_clk``.  Every path into a partition carries that clock tree delay
and a setup of about 3 ns, and the top's hold figure (-3.3 ns from a
partition output) is an artefact of the same model and of ideal clocks.
The next pass takes the views from the partition's clock tree, written from
an SDC without a driving cell on the clock.  Hold is not repaired at either
level yet.

Both Liberty views first carried the same library name, and the timer read
the second as a duplicate (STA-1140).  The flow now renames each view's
library after its corner.

The fourth run was started from the floorplan step directly in ORFS, on the
views of the partition's third run, because the partition's RTL had
changed again after that run.  Taking the flow through ``make place`` would
have synthesized and placed the partition once more first.
