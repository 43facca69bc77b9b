Hit latency to the solver
=========================

1. Measurement
--------------

The requirements ask that an uncontended hit reach any partition's solver
within 8 cycles of the west port. The latency test (``make latency``,
``tests/latency``) now times the edge at which each partition's solver
takes the pair (``pair_valid`` and ``pair_ready`` at the solver input),
counting the edge of the transfer at the west port as 0. The earlier test
timed only the load of the pair register in front of the solver, at one
phase of the solver's schedule, and reported 8.

The start slots of the four lanes repeat every 192 cycles (four contexts of
48 steps), at cycles 0, 51, 98 and 145 of each lane's period. The test sends
one hit from an idle datapath at each of the 192 phases, 35 cycles apart,
and checks at every edge that ``pair_ready`` keeps its 192-cycle pattern.
The run on commit ``b2ec838`` at M = 4 printed::

    phase  load  p0 p1 p2 p3
        0     8  11 11 11 11
        2     8   9  9  9  9
        3     8  20 20 20 20
       27     8  23 23 23 23
    LATENCY pair register worst 8 cycles over every phase and partition (limit 8)
    LATENCY M 4 worst 23 cycles at phase 27, partition 0, pair register worst 8 (built)
    LATENCY FAIL worst 23 cycles at phase 27, partition 0 (limit 8)

Every phase gives the same figure in all four partitions. The pair register
is loaded 8 cycles after the port at every phase, and the solver takes the
pair 1 to 15 cycles later, in the next start slot. With ``LATENCY_SWEEP=1``
the test also builds M = 5 to 8 from a run-time copy of the package. On
the solver of release 1.3, which is unchanged here, that gave a worst of
21, 19, 18 and 17 cycles.

2. Result
---------

The target is missed by up to 15 cycles. The miss is listed in
``signoff/pending`` (row ``own:latency:himlung_rtp``, worst 23 cycles), in
the specification, section 5.2, and in the integration sheet's known
limitations. Meeting it would need a solver that starts a pair in any
cycle, which the lanes' static schedule does not allow, and no RTL was
changed for it.

``make latency`` fails on the miss, and ``make latency-listed``, which CI
runs, passes only while the listed row names the measured worst figure. Run
without the row, it printed::

    latency: LATENCY FAIL worst 23 cycles at phase 27, partition 0 (limit 8), and signoff/pending lists no miss of 23 cycles

The test was also seen to give ``LATENCY FAIL worst 9`` with ``pair_ready``
forced high and a watchdog failure with it forced low, and ``LATENCY PASS``
with its limit raised to 23, in run-time copies that were then removed.

3. Not checked
--------------

The test uses one hit position and one track in slot 0 of each partition,
and cases follow each other 35 cycles apart, so earlier pairs may still be
inside the solver's contexts (the solver has no back-pressure, so this
does not move a start slot). It runs on the RTL only.
