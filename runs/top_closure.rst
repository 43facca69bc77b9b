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

