Placed timing closure, first round
==================================

1. Partition
------------

The first placement of the M = 4 partition (``rtp_partition_place_2``) missed
by 1.35 ns with 1,589 failing endpoints, all in the solver lanes.  Each of
the lane's three stages failed on its own::

    r1_nibble        -1.35   context select fanout, operand mux, partial products
    r2_shifted       -0.70   final sum, rounding shift, saturation
    write-back       -0.69   coefficient add into the context registers

No rebalancing of three stages fits that, so each lane now has four stages
(operand select, carry-save partial products, carry-select product add and
shift, write-back) and therefore four contexts.  The schedule is counted one
cycle ahead from registers, so the start slots and the ready signals towards
the pair sequencer, hit FIFO and track store start at a flip-flop.  The hit
FIFO's read pointer became one-hot, the peak finder registers its window
sums, and the histogram increments each forwarding source before the select.
The cost is 1,642 flip-flops (8,876 in all) and 8.2% of synthesized area.

The following table compares the worst slack by class at placement (slow
corner, ideal clocks).

====================================  ==========  ==========
Class                                 place_2     place_4
====================================  ==========  ==========
solver to solver                      -1.350      -0.016
peak finder to peak finder            -0.688      above +0.5
hit FIFO to hit FIFO                  -0.508      +0.389
histogram to bank macro               -0.438      above +0.5
WNS / TNS (ns)                        -1.350 /    -0.016 /
                                      -414.0      -0.028
====================================  ==========  ==========

The clock tree (``rtp_partition_cts_1``) then added 204 balancing buffers,
and hold repair added 570 buffers to reach +0.050 ns of hold slack.  Setup
repair after the tree left five endpoints at the clock gate enables of the
hit FIFO entries::

    final |  0 |  52 |  5 |  0 |  4 | +0.0% |  -0.175 |  -28.4 |  -0.6 |  5 | u_hit_fifo.g_entry\[39\].u_gate.u_cell/GATE

The tree and the hold buffers took utilization from 51.5% to 58.3%, over the
54% target, so the partition core must grow by about 8% at the next
floorplan.

2. Top
------

The top's record of its first placements (``himlung_rtp_place.rst``) named
three causes: the merger's round-robin loop, ``bist_start`` crossing the die
in one cycle, and the partition views.  The merger now computes its next
grant from registered flags, ``bist_start`` passes a register for each
partition column, and the seed loader's data select no longer waits for the
partitions' ready.  The partition views were written from the placed
partition, whose unbuffered clock net put 3.59 ns of clock delay on every
partition pin.  They are now written from the partition's clock tree
(``4_cts``), one corner in each session.

====================================  ==========  ==========
Figure                                place_4     place_5
====================================  ==========  ==========
Setup WNS, slow (ns)                  -1.627      +0.024
Setup TNS (ns)                        -6.08       0
Hold WNS, ideal clocks (ns)           -3.315      -1.125
Worst class                           bist_start  merger grant
Own utilization                       34.9%       34.7%
====================================  ==========  ==========

``check_floorplan.py`` passes every rule on both levels but the top's
utilization::

    FAIL  utilization 34.7% of 2109425 um2 (target 52.0% +-5.0 points; cells 540352, SRAMs 192533 um2)

3. Not checked
--------------

The top has no clock tree yet, and its hold figure comes from ideal clocks
and is not repaired.  Neither level has been routed or timed at the fast
corner in ``shift`` or ``bist``.  The partition views are written from an
SDC that drives ``core_clk`` through a buffer, which counts that cell into
every arc of the views.
