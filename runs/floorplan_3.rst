Outline floorplan
=================

The partitions widened to the outline of the specification, section 10.2,
and the top shrank around them.  The runs named here are listed in
``runs.csv``.  Global routes were judged at the fifth iteration of the
router's overflow loop, from ``congestion-5.rpt`` and the layout pictures.
Overflow figures below are the sum over the reported gcells, and the
report holds at most 20,000 gcells, so the two worst figures are lower
bounds.

1. Partition
------------

``rtp_partition_place_5`` placed the new 1919.04 x 1323.00 um core at
44.9% before the clock tree (the first routed partition: 47.8% placed,
57.6% final).  Its global route (``rtp_partition_grt_2``) had no overflow,
with Metal2 at 49% and Metal3 at 54% of their derated tracks.

2. Top
------

Each run below was placed with the partition views of
``rtp_partition_place_5`` (the outline and pins are those of the final
partition).

=====================  ===================================================  =============
Run                    Floorplan                                            Overflow
=====================  ===================================================  =============
``himlung_rtp_grt_6``  369 um column, SRAMs stacked on the column's east    >35,700
                       side, signals up to TopMetal1, density 0.70
``himlung_rtp_grt_7``  the same with signals up to TopMetal2, density 0.60  >51,400
``himlung_rtp_grt_8``  SRAMs against the west edge either side of the       >27,600
                       spine
``himlung_rtp_grt_9``  SRAMs at the column's north and south ends           17,300
``himlung_rtp_grt_10`` 170.10 um spine, first 400 um of spine kept free     17,400
``himlung_rtp_grt_11`` 452 um column (die 4380.96 um wide), 151.20 um       460, left at
                       spine, first 400 um of spine kept free               the end
``himlung_rtp_grt_12`` 452 um column, spine kept free up to the channel     0
=====================  ===================================================  =============

Most of the first runs' overflow lay over the partitions next to the
spine, in gcells that have no tracks at all there except one of TopMetal2
in two: nets between the column and the partitions' pins detoured across
the partitions because the spine's west half was full.  The layout
pictures showed why.  The window filter did not fit into a 369 um column
beside the queue SRAMs and spread along the spine up to about 2.4 mm from
the west edge, with the seed loader, the queue logic and the dispatcher
beyond it, right where the west partitions' 400 pins each open onto the
spine.  A congested net list (for example ``test_mode`` from the south
pins to the four partitions, and repair buffer chains from the south of
the column to the spine's middle) confirmed that routes were crossing
partitions.

Turning TopMetal2 back on for signals (it carries the horizontal routes
over the partitions) and moving the queue SRAMs to the column's ends, so
that the column keeps its full width where the spine meets it, halved the
overflow.  A taller spine did not help, because the placer filled it too.
What routed was a wider column and a spine kept free of cells during
global placement: the die takes the largest width that the outline's area
goal allows (4380.96 um, 12.55 mm2, 1.529:1), and a placement blockage
over the spine from the column to the plain channel is removed after
global placement (``flow/himlung_rtp/place/unblock.tcl``), so that the
tree and repair buffers may still stand there.  The column then holds the
window filter on its whole height, the queue and dispatcher at the spine's
west end, and the seed loader and the ring at its ends.

With TopMetal2 in use again, the TM2.bR markers of the first pass (signal
wires 2.66 um from a 6 um supply strap, where the deck wants 5 um beside
lines wider than 5 um) are removed at their cause: the top's TopMetal2
straps are now 4.8 um wide, which the rule does not cover.

3. Left open
------------

- The die is 1.529:1, not 1.5:1, and the top's own area is 1.96 mm2
  against the 1.80 mm2 of the plan, so the top's own utilization lands
  under 52% (see the README for the final figure).  The 1.5:1 die with a
  369 um column did not route.
- The Metal1 pin shapes off the 5 nm grid that the first top DRC reported
  (4,096 at x 3868.809 um) lie inside the kit's 64x64 SRAM GDS: the
  kit's cell holds 571 zero-area Metal1 pin shapes at 1 nm coordinates,
  which the partition's run does not check inside a kit macro and the
  top's run reaches through the partition's GDS.  The partitions'
  origins are on the placement grid (x 10.08 + k x 0.48 um).
