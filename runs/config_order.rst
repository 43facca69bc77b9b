Configuration in event order and the seed port's boundary
==========================================================

1. Failures
-----------

Four bench tests, written from the rules of the specification, sections
4.2 and 7.2, and of the interface, sections 2.1 and 3, failed on the RTL of
release 1.3 (commit ``8e1ad44``). Each watches only the top's ports. The
bench printed::

    config_ahead: 0 of the 15 seed words of event 7 taken in 8000 cycles, seed_ready low in 8000 and hit_ready high in 8000 of them; with the seeds kept one event ahead of the hits, traffic must go on through a configuration update
    config_boundary, event 2: first seed word taken 3068 cycles before U took B, so it must keep configuration A, but it gave the results of B: track 3 gives 06100000 (bin 1, signal 0) where A gives 87200009 (bin 18, signal 9)
    config_boundary_queued, event 2: first seed word taken 72 cycles before U took B, so it must keep configuration A, but it gave the results of B: track 0 gives 01300007 (bin 19, signal 7) where A gives 0100000a (bin 16, signal 10)
    seed_bank: 14 seed words taken with no hit EOE offered, 2 of them from event 2; both filter banks are held after the 12 words of events 0 and 1, so seed_ready must stay low until the hit EOE of event 0 releases one
    status_after_update: the status read right behind the update returned configuration loaded 1 (status 0001), captured at the edge at which U took B; every update of U must clear it

2. Causes
---------

The seed loader applied a committed configuration by draining: it stopped
the framing at the next event boundary and sent the configuration word only
when no event was in flight, counting every seeded event until its last
result had left. A host that keeps its seeds one event ahead sends the hits
of the last seeded event only after the next event's seeds, so the drain
never ended (``config_ahead``). The boundary was taken from the framing
state behind the two-entry port register, so an event whose first words
waited there for a filter bank was not counted as begun and was given the
new configuration (both ``config_boundary`` cases). The port register's
accept had no term for the filter's banks, so it took the first words of a
third event while both banks were held (``seed_bank``). In the ring node,
the status capture that S loads on the update edge carried configuration
loaded from before the update cleared it (``status_after_update``).

A partition held one configuration word, which every unit read at once, so
the drain was the only safe point for a change while events were in
flight.

3. Changes
----------

The configuration now travels in event order. The seed loader frames the
words as the port takes them, stops the port at its own event boundary while
a committed configuration waits, and sends the configuration word behind
the last word of the events begun before. It never waits for events in
flight, and a continuous seed stream holds a configuration back by one
event at most. The same framing stops the port at a boundary while no
filter bank is left for another event, counting the events whose first word
has been taken but not yet started. Each partition's track store keeps the
word as its next configuration, tagged with the write half of its arrival,
and makes it active once that half is the read half and the last marker has
been seen and scanned. Until then the pair sequencer issues no pair and
sends no marker. A second word waits in the holding register. BIST makes the
newest word active at once. The ring node's capture shows configuration
loaded cleared on the update's own edge. The window filter reports both
banks' idle bits, and the result merger's retired-event output left with
the drain. The specification, sections 4.2, 5.1, 7.2 and 14, the interface,
sections 2.1 and 3, and the design review's row S3 describe the change.

The partition changed, so both levels are laid out again (section 6).

5. Partition input timing
-------------------------

The first layout run of the changed partition (``rtp_partition_cts_3``)
missed setup by 1.86 ns after the clock tree, on paths from ``hit_valid``
into the hit FIFO's bank empty flags and the pair sequencer's ``active``.
The path ran through the FIFO's push adder into head valid and on to the
sequencer's issue, a path that the earlier netlist did not have, and setup
repair had strung 24 rebuffer cells along it. Global route repair made
1140 moves without changing the worst slack (-2.140 ns with the 0.3 ns
margin), and the run was stopped there. ABC had formed head valid
(``count != 0``) from the adder's sum, sharing the adder, once the logic
around it had changed.

Head valid now has a register of its own, and the FIFO forms every next
state for both values of the push from registers, with the push selecting
last. The worst slack from ``hit_valid`` in the synthesized netlist (ideal
clock, no wires, input delay 0) is given in the following table.

====================================  ==================  ===========================
Netlist                               Slack (ns)          Endpoint
====================================  ==================  ===========================
RTL of release 1.3                    4.52                ``bank_empty[1]``
Changed RTL                           3.00                ``head[28]``, and ``active``
Head valid registered                 3.97                ``bank_empty[3]``
Push selecting last (laid out)        5.87                ``count[5]``
====================================  ==================  ===========================

Every other input and output of the partition is within 0.2 ns of its
release 1.3 figure in the same measurement.

4. Bench
--------

The results of the bench on the changed RTL are given in the following
table. The new tests judge each event by the time at which its own first
seed word was taken: before U took B it must give A's results, after
configuration loaded read 1 it must give B's, and in between either, with
every track on the same one.

=======================  ============================  =====================================================
Test                     Release 1.3 RTL               Changed RTL
=======================  ============================  =====================================================
``config_ahead``         fails, seed port stalled      passes in 1.1 s; events 0 to 6 on A, 7 to 11 on B
``config_boundary``      fails, event 2 given B        passes in 8.1 s; event 2 begins after the update in
                                                       both cases (no bank was free) and gives B
``seed_bank``            fails, 14 words taken         passes in 0.4 s; 12 words until the EOE of event 0
``status_after_update``  fails, loaded reads 1         passes in 0.1 s
Earlier tests            pass                          pass, with the same figures (333.3, 333.4 and
                                                       310.9 pairs per 1000 cycles)
=======================  ============================  =====================================================

Note that in ``config_boundary`` the changed port no longer takes event 2's
first word before a bank is free, so event 2 begins after the update in
both cases, and its ``either`` window was not reached by this design. The
second case depends on the queue staying full long enough for the commit,
which holds at M = 4 with 32 tracks over every hit.

6. Layout
---------

Both levels were laid out again from synthesis with the flow of release
1.3, from commit ``b2ec838`` on 8 threads. The partition synthesized to
52,905 cells (52,652 before). Its stages gave setup +0.294 ns after the
clock tree repair (with the 0.3 ns margin), no global route overflow, and
hold within 0.15 ns of the margin after global route repair. Detailed
routing ended with no violation. The ECO stage read -0.676 ns of setup on
sign-off's extraction of the routed base, estimated +0.378 ns after its
repair, and routed every net again with three antenna rounds (88, 8 and 2
violations).

Sign-off of that layout (``rtp_partition_signoff_8``) failed on setup
alone. Ten endpoints in solver lane 0 miss, by up to 0.487 ns at the slow
corner, in the func and bist modes::

    fail setup/func/slow_1p08V_125C: -0.48702 ns (at least 0), u_angle_solver.g_lane[0].u_lane.r2_save_carry[4]$_DFF_P_/Q to u_angle_solver.g_lane[0].u_lane.r3_operand[0]$_DFF_P_/D; 10 of 18918 endpoints miss, by 2.531 ns in all

The path carries a row of 24 ``rebuffer`` cells (``sg13g2_buf_1``) between
an OR gate and the adder, 3.0 ns of the 7.27 ns period. Setup repair in the
clock tree stage already strung such rows (``rebuffer27323`` to
``rebuffer27338`` on a lane 3 path after the tree), and the ECO stage,
which repairs on the extraction and then routes again, kept them. The
netlist holds 339 ``rebuffer`` cells. Hold at the fast corner is +0.042 ns.

The top's flow removes such rows in its clock tree stage. A trial of the
partition's ECO stage that did the same before its repair, on a copy of
the build (235 ``rebuffer`` cells removed, then setup repair without new
buffers), estimated -0.454 ns after its repair, against -0.676 ns before
it, so it was stopped before routing and is not in the tree. The rows are
better kept from forming, in the clock tree and global route repairs,
than removed from the routed layout, and no such run has been made.
