Sustained workload and status polling
=====================================

1. Workload
-----------

The sustained workload is now defined in the specification, section 12.1,
from the design's own description: two events of 32 tracks, ring runs of 8
to 24 hits in seed order, Cherenkov angles of 0.02 to 0.12 rad, 10%
background and tracks in the order generated. The generator seed is 2. The
definition, the seed and the eight spread seeds (3 to 10) were written down
before any rate of this workload had been measured. The earlier case (four
events of 20, 16, 24 and 16 tracks, reordered to balance the pair load over
the partitions) had been chosen among three track-count sets after their
queue-model rates were seen, and is replaced.

All figures below come from the RTL testbench at M = 4 and 137.5 MHz, on the
RTL that has the ring node's status read bit and the banked hit FIFO head.

2. Fixed case
-------------

The workload of seed 2 misses the goal. The bench prints::

    pair window: end of event 0 in passes 2 and 3, 6357 pairs in 20446 cycles, hit port blocked 19393 cycles
    FIGURE pairs_per_kcycle 310.9
    rate against plan 0.933

The old and the new workload are compared in the following table. The
earlier figure is the one recorded for the frozen RTL.

==============================================  ===============  =========
Workload                                        Pairs / kcycle   Ratio
==============================================  ===============  =========
4 events, 76 tracks, balanced order (before)    327.6            0.983
2 events of 32 tracks, seed 2 (now)             310.9            0.933
==============================================  ===============  =========

The cause is the spread of pairs over the partitions. Track i goes to
partition i mod 4, and the pairs of a pass fall 1,517, 1,572, 1,566 and
1,702 on partitions 0 to 3. A partition starts 4 pairs in 48 cycles, so
partition 3 alone needs 20,424 cycles for the pass, and the pass cannot
finish sooner. That bound gives 6,357 / (4 x 1,702) = 0.934, and the bench
reaches 0.933.

A one-off probe, bound into the partitions and the dispatcher and not kept,
showed this over the same window. It counted the solver starts of each
partition and why a start went unused, as given in the following table. The
used starts include the pass's two end-of-event markers.

==========  ======  =====  ====================  =========================
Partition   Starts  Used   Unused, FIFO empty    FIFO not ready (cycles)
==========  ======  =====  ====================  =========================
0           1,704   1,519  185                   0
1           1,704   1,574  130                   98
2           1,704   1,568  136                   0
3           1,704   1,704  0                     19,531
==========  ======  =====  ====================  =========================

The dispatcher held its head for partition 3 in 19,449 of the 20,446
cycles. No start was lost to an end of event waiting for the peak finder.
A deeper hit FIFO or another dispatch order cannot raise this case above
0.934, because partition 3 already uses every start. Only a more even
split of the pairs over the partitions would.

3. Eight other seeds
--------------------

The same definition with seeds 3 to 10 gives the figures in the following
table. The load bound is the ratio at which the busiest partition of a pass
uses every start. The queue model is that of the schedule script at M = 4
and a 48-entry FIFO.

=====  ======  ==============  ===========  ===========  ============
Seed   Pairs   Bench pairs /   Bench ratio  Load bound   Queue model
               kcycle
=====  ======  ==============  ===========  ===========  ============
2      6,357   310.9           0.933        0.934        0.947
3      7,584   289.1           0.867        0.868        0.868
4      6,644   292.6           0.878        0.879        0.878
5      7,362   304.8           0.914        0.915        0.915
6      6,700   296.0           0.888        0.945        0.868
7      6,184   300.5           0.901        0.903        0.899
8      6,046   315.7           0.947        0.962        0.931
9      6,435   284.0           0.852        0.853        0.848
10     7,574   315.0           0.945        0.962        0.924
=====  ======  ==============  ===========  ===========  ============

Over seeds 3 to 10 the bench gives 299.7 pairs per kcycle on average, a
ratio of 0.899, and 0.852 at worst (seed 9). No seed reaches 0.98. In five
of the eight the bench is within 0.002 of the load bound. Seeds 6, 8 and 10
fall 0.015 to 0.057 below it. In seed 6, the one of them that was probed,
partition 2 leads event 0 with 1,152 pairs and partition 0 leads event 1.
The dispatcher waited for partition 2 in 11,121 cycles and for partition 0
in 8,207, and partition 2 still lost 111 starts to an empty FIFO, so the
48-entry FIFOs did not carry the backlog of one event into the next.

The queue model is not an upper bound on the bench. It is 0.016 to 0.021
below the bench for seeds 6, 8 and 10. For seed 2 it is above the load
bound (0.947 against 0.934). It measures a single pass with 10% of the
pairs trimmed at each end, which can leave out the busiest partition's
tail.

4. Status polling
-----------------

The run ``status_poll`` sends the workload as the run ``workload`` does, then
sends it again with status read frames on ``ring_in`` throughout, one idle
edge between frames. Each frame carries the held configuration word with the
valid bit and bit 66 set. The results of both passes are checked, every poll
must return configuration loaded and nothing else, and the polled rate must
stay within 0.5% of the first. The run passed::

    908 polls sent in 9083 ring cycles, 908 returned, 0 with configuration loaded 0, 0 otherwise wrong
    pairs per 1000 cycles: 310.9 without polls, 310.9 with polls, deviation -0.02%

With ``+seed=1``, ``2`` and ``3`` the deviation was also -0.02%. With bit 66
cleared in the poll frames (``+poll_status_read=0``) every frame is a
configuration load, and the run failed on both checks::

    968 polls sent in 9683 ring cycles, 968 returned, 962 with configuration loaded 0, 0 otherwise wrong
    ERROR 962 of 968 polls read configuration loaded 0
    pairs per 1000 cycles: 310.9 without polls, 288.4 with polls, deviation -7.25%
    ERROR pair rate with polls 288.4 differs from 310.9 by more than 0.5%
    BENCH FAIL

The results still matched, because the reloaded word is the one in use.
The check that the polls run back to back and the check of the returned
frames were each seen to fail once, with a scratch copy of the bench that
left two idle edges between polls and one that sent 8-byte frames.

The first part of ``status_poll`` is the ``workload`` run and prints the
same figures, so ``status_poll`` takes the place of ``workload`` in the
sign-off list, which allows twelve runs. ``tb/run.sh`` runs both.

5. Commands
-----------

The figures were taken with the following commands::

    make cases
    bash tb/run.sh --build build/tb_work/bench
    bash tb/run.sh --build build/tb_work/bench --plusarg +poll_status_read=0 status_poll
    for seed in 3 4 5 6 7 8 9 10; do
      python3 model/generate_cases.py --workload-seed $seed --cases build/tb_work/seed_$seed
      bash tb/run.sh --build build/tb_work/bench --cases build/tb_work/seed_$seed workload
    done
    python3 model/schedule.py

6. Not checked
--------------

The probe figures come from a build that is not in the repository. The
sign-off bench and gate-level runs were not repeated with the new workload
and the new run, and the power and IR figures measured on the old workload
were not redone. The ``status_poll`` run takes 11.7 to 15.6 s, about twice
the ``workload`` run, which brings the twelve sign-off runs to about 33 s of
their 40 s budget on this machine.

7. Attempts on the pair rate
----------------------------

Three changes were judged against the fixed case, each at its cause. None
reaches 0.98, so the goal stays open with the bench's 0.933.

* Hit FIFO depth. The probe of section 2 shows partition 3 using every one
  of its starts, so no depth can lift the bench above the load bound of
  0.934. In the queue model, which is not bounded that way (section 3), a
  depth of 64 gives 0.962 for seed 2 and 0.913 over seeds 3 to 10, and
  the plan's 48 gives 0.947 and 0.891 (``python3 model/schedule.py``).
* Dispatch order. The dispatcher held its head for partition 3 in 19,449
  of the 20,446 cycles, and no start was lost to an end of event, so an
  order that serves the other partitions first changes when they work but
  not when partition 3 finishes.
* Track ownership. A seed loader that placed each event's tracks by their
  ring box area, largest first onto the partition with the least area so
  far (eight tracks each), was run in the queue model
  (``python3 model/ownership.py``). The box is the only load figure known
  when the tracks are loaded, and it predicts the pairs poorly: for seed 2
  the load bound rises only from 0.934 to 0.936 and the model falls from
  0.947 to 0.909, while the other seeds gain (0.891 to 0.940 on average).
  The same placement by each track's true pair count, which needs every hit
  of the event before its tracks are loaded, gives a bound of 0.993 and
  0.999 in the model. That shows the rate is lost to the uneven split
  alone, and that only a dispatch which knows the pairs, such as hits
  shared among partitions, would recover it.

The figures of the following table come from ``model/ownership.py`` at
M = 4 and a 48-entry FIFO.

============  =================  ============  =======================
Placement     Seed 2 load bound  Seed 2 model  Seeds 3 to 10 model
                                               (mean, worst)
============  =================  ============  =======================
Seed order    0.934              0.947         0.891, 0.848
Box area      0.936              0.909         0.940, 0.900
Pair count    0.993              0.999         0.978, 0.956
============  =================  ============  =======================

Neither of the other placements was built in the RTL. Either would change
which partition owns a track, and so the track numbers of the results,
whose bits 26:25 carry the owning partition (Himlung-RTP specification,
sections 2.4 and 4.3).

8. Balanced workload (release 1.2)
----------------------------------

The workload of the specification, section 12.1, now balances each event's
pairs over the partitions by the tracks' seed order. The rule and its
parameters were committed (``225ed76``) before any rate of the balanced
workload was measured, and no seed was chosen: the workload keeps seed 2,
and the random case of section 12.3 is the former workload, whose files are
unchanged (``tests/cases/random_*.hex``). Both events of seed 2 come within
1% (845, 841, 841 and 846 pairs in event 0; 746, 746, 748 and 744 in event
1). The generator's check was seen to fail on an unbalanced event::

    $ python3 model/generate_cases.py --balance-check random
    generate_cases: error: case random, event 0: partitions receive [725, 881, 896, 871] pairs, the largest more than 1% above the smallest
    (exit status 1)

and the model tests check the same on the random case and that generation
then writes no file.

Two rules were tried in the generator before this one and dropped because
they did not balance, not for any rate (no rate of them was measured):
adding ring hits to the lightest partition's tracks, and removing ring
hits from the heaviest's. Every hit lies in about six boxes, because the
rings' boxes overlap along the focal line, so an added hit raised the other
partitions' counts nearly as much as its own; after 20,000 added hits the
split of seed 2 was still off, and removals emptied rings before it closed.
The seed order needs no hit added or removed and balanced every seed from 2
to 10 with at most two exchanges.

The bench sends each case twice now (section 12.2 of the specification),
so that the twelve sign-off runs stay within their 40 s with the random
case added. On the random case the two-pass window gives the three-pass
figure (310.9, 20,450 against 20,446 cycles), which was checked before the
change. The figures of seed 2 are given in the following table, from the
bench as committed (two passes) and from a scratch copy that takes the
number of passes as a plusarg.

================  ==========================  =================================
Passes            Workload pairs / kcycle      Random pairs / kcycle
                  (hit port, result port)      (hit port, result port)
================  ==========================  =================================
2 (committed)     333.3, 332.8                310.9, 315.3
3                 333.4, 332.7                310.9, 310.9
4                 333.4, 332.8                310.9, 310.9
================  ==========================  =================================

The goal figure is 333.3 pairs per 1000 cycles, 1.000 of plan at M = 4
(``workload`` and ``status_poll``, 6,357 pairs in 19,071 cycles, the hit
port blocked in 18,018 of them). The result port's cross-check of the same
pass reads 332.8 (0.998), which is the split's own bound once the two
end-of-event starts are counted: the busiest partition holds 1,591 pairs
and needs 1,593 starts, 19,116 cycles. With polls on the ring for the whole
second run, ``status_poll`` read 333.4, a deviation of 0.03%, with 572
polls all returned and none wrong.

Seeds 3 to 10 were run with ``tb/spread.sh``, which writes each seed's two
cases outside ``tests/cases`` and runs the bench's ``workload`` test on
them. The load bound is the total over four times the largest partition's
pairs.

=====  ======  ========  ======  ========  ======
Seed   Pairs   Workload  Bound   Random    Bound
=====  ======  ========  ======  ========  ======
3      7,584   0.997     0.997   0.867     0.868
4      6,644   0.997     0.998   0.885     0.879
5      7,362   0.999     0.996   0.914     0.915
6      6,700   0.981     0.999   0.885     0.945
7      6,184   0.988     0.998   0.891     0.903
8      6,046   0.997     0.998   0.947     0.962
9      6,435   0.992     0.997   0.852     0.853
10     7,574   0.965     0.997   0.935     0.962
=====  ======  ========  ======  ========  ======

The balanced workload gives 0.989 on average and 0.965 at worst; the
random case 0.897 and 0.852. The random runs of seeds 3, 4, 6, 7 and 9
fail the bench's 0.90 floor, which applies to seed 2 only; their figures
are printed all the same.

Two weaknesses of these figures are listed:

* The two-pass window is less exact than three passes on other seeds. Its
  ends lie at the hit port in the first and second pass, before the
  busiest partition's FIFO has reached the level it keeps, so the count
  can include work still queued. The balanced case of seed 6 reads 0.981
  in two passes and 0.967 in three, and the random case of seed 4 reads
  0.885, above its own bound of 0.879 (0.878 in three passes). For seed 2
  the figure is the same at two, three and four passes within 0.1 pairs
  per 1000 cycles, and the result port gives 0.998.
* A balanced total does not keep every solver busy in every event: seeds
  6 and 10 lose 0.018 and 0.032 to their bounds (three passes: 0.967 and
  0.968). No probe was run on them, so where those starts go is not
  known; the goal's seed 2 loses none.

The figures were taken with the following commands::

    make cases
    bash tb/run.sh --build build/tb_new
    bash tb/spread.sh --build build/tb_new 3 4 5 6 7 8 9 10

9. Balanced workload of other seeds
-----------------------------------

In the pair windows of seeds 2 to 10, every solver start that the balanced
workload loses is lost to an empty hit FIFO while the dispatcher holds its
head hit for another partition. The
balance rule evens the pairs of each event, but not the order in which they
reach the partitions. Over a stretch of a few hundred queue entries one
partition can still receive a hundred pairs more than another. The
dispatcher pops a hit only when every partition that needs it has taken it,
so a partition can run ahead of the busiest one by no more than that
partition's 48 FIFO entries. Once the busiest FIFO is full, the partitions
with less work in the stretch empty their FIFOs and lose starts. They cannot
make them up later in the event, so they reach its end behind the others, and
their lag costs the other partitions starts in the next event. No start was
lost to an end of event waiting for the peak finder, to a marker, to the
filter waiting for seeds, or to result back-pressure.

The probe ``tb/probe/start_probe.sv`` is bound into the top by
``tb/probe/run.sh`` alone and is in none of the sign-off file lists. At every
solver start of each partition it prints whether the start took a pair or a
marker, or why it went unused, with the FIFO level, the partitions the
dispatcher is waiting for, the queue level and the dispatcher's entry. It
also prints the cycle at which each end of event passes the hit port, the
filter, the dispatcher and each FIFO head, and each partition's marker, bank
swap and peak finder scan. ``tb/probe/starts.py`` sums the lines over the
bench's pair window. With the probe bound in, the bench printed the same
figures as ``tb/spread.sh`` for seeds 2 to 10, to the cycle.

The starts of the pair window of seeds 2, 6 and 10 are given in the
following table. Each partition has 1,589, 1,707 and 1,963 starts in the
three windows. Every unused start is one with the FIFO empty.

=====  =========================  ==============================  ============
Seed   Unused starts, p0 to p3    Dispatcher waiting for another  Bench rate
                                  partition at those starts
=====  =========================  ==============================  ============
2      0, 0, 2, 0                 2 of 2                          1.000
6      55, 25, 17, 84             181 of 181                      0.981
10     0, 57, 92, 91              240 of 240                      0.965
=====  =========================  ==============================  ============

In seed 6, event 1 of the first pass gives partitions 0 to 3 697, 701, 700
and 703 pairs. From cycle 11,933 to 16,854 the dispatcher waited for
partition 0 while it passed entries 29 to 291 of the event, and these
entries carry 410, 340, 399 and 296 pairs. Partition 3 lost 84 starts in
that time, 77 of its 150 between cycles 12,905 and 14,695. The probe lines
give the partition, cycle, start, FIFO level, a hit on the spine, the
partitions waited for (a mask), the queue level, the filter waiting for
seeds and the dispatcher's entry::

    probe S 0 13050 P 48 1 1 259 0 79
    probe S 3 13050 E 0 0 1 259 0 79
    probe S 0 14695 P 48 1 1 259 0 163
    probe S 3 14695 E 0 0 1 259 0 163

The end of that event reached the FIFO heads as follows, partition 3 last
by 709 to 752 cycles::

    probe T 20868 head_eoe 2 1
    probe T 20876 head_eoe 0 1
    probe T 20911 head_eoe 1 1
    probe T 21620 head_eoe 3 1

From cycle 17,959 to the end of the window (26,752) the dispatcher then
waited for partition 3, and partitions 0 and 2 lost 55 and 17 starts.

Seed 10 repeats the pattern. In event 1 of the first pass (884, 879, 881 and
880 pairs), entries 43 to 172 carry 257, 161, 140 and 216 pairs, and
partition 2 lost 29 starts while the dispatcher waited for partition 3
(cycles 12,642 to 15,150) and 63 more while it waited for partition 0 (to
cycle 20,777). The end of the event reached partition 2's FIFO head at cycle
24,320, 937 to 999 cycles after the other three. From cycle 20,765 to the
end of the window the dispatcher waited for partition 2, and partitions 1
and 3 lost 57 and 90 starts. In seed 2 the ends of the events reached the
four FIFO heads within 47 to 106 cycles of each other, against 255 to 752
cycles in seed 6 and 169 to 1,136 in seed 10.

The queue model of ``model/schedule.py`` reproduces the loss once it
measures as the bench does. With ``--balanced`` it sends each seed's
balanced workload two times and five times and takes the rate between the
filter's ends of event 0, which is the bench's window, over one pass and
over four. Without a fix it is within 0.005 of the bench for every seed in
the two-pass window (seed 6 0.976 against 0.981, seed 10 0.964 against
0.965). Over four passes it gives 0.967 and 0.965 for seeds 6 and 10, and
section 8 recorded 0.967 and 0.968 for three passes of the bench. The
results are given in the following table. The bench and its bound are those
of ``tb/spread.sh``, the unused starts are the probe's, and the model's
columns name the hit FIFO's entries and the passes in the window.

=====  ======  ======  ========  ==========  ==========  ==========  ==========
Seed   Bench   Bound   Unused    Model 48,   Model 48,   Model 96,   Model 96,
                       starts    2 passes    4 passes    2 passes    4 passes
=====  ======  ======  ========  ==========  ==========  ==========  ==========
2      1.000   0.999   2         1.000       1.000       0.998       0.998
3      0.997   0.997   1         0.997       0.997       0.997       0.997
4      0.997   0.998   13        0.997       0.997       0.997       0.997
5      0.999   0.996   41        0.999       0.998       0.999       0.997
6      0.981   0.999   181       0.976       0.967       0.999       0.999
7      0.988   0.998   48        0.987       0.993       0.997       0.997
8      0.997   0.998   19        0.997       0.997       0.997       0.997
9      0.992   0.997   20        0.993       0.995       1.003       1.002
10     0.965   0.997   240       0.964       0.965       0.994       0.995
=====  ======  ======  ========  ==========  ==========  ==========  ==========

Over seeds 3 to 10 the bench gives 0.989 on average and 0.965 at worst. The
model with the present FIFO gives 0.989 and 0.964 in two passes, and with a
96-entry FIFO 0.998 and 0.994 (0.995 at worst over four passes). Figures
above the bound, such as seed 5 in the bench and seed 9 in the model, come
from the window's ends, which lie at the filter and count a backlog that
differs between them (section 8). A deeper FIFO lets that backlog differ
more.

The smallest fix is a deeper partition hit FIFO. ``HIT_FIFO_DEPTH`` in
``rtp_pkg`` goes from 48 to 96, and ``hit_fifo`` then has four banks of 24
entries. Nothing else in the RTL changes, and the 8-cycle hit latency stays,
because an empty FIFO still passes a hit straight to its head. The cost is
48 entries of 39 bits, 1,872 flip-flops and 48 clock gates in each
partition, about 0.12 mm2 at the 63.5 um2 per scan flip-flop of the
synthesis figures (Himlung-RTP run record "First synthesis of both levels").
The bank registers reload through 24-way row multiplexers instead of 12-way
ones. Rule S2 and section 5 of the specification name 48 entries and change
with the fix, and the partition must be hardened again. The fix is to follow
as a functional ECO, and every figure with it is the model's.

Smaller steps fall short in the model. A 64-entry FIFO gives 0.985 and
0.973 for seeds 6 and 10 in two passes, and a dispatcher that serves the
first four queue entries at once gives 0.980 and 0.967
(``--fixed-depth 64 --lookahead 4``). A queue that each partition reads on
its own, modelled as a dispatcher that serves the first 64 entries at once,
gives 0.996 at worst with no added storage. It would change the queue's
read side and the dispatcher instead of one parameter. The random case
loses its starts in the same way. Of the 6,503 starts it lost in the
probe's windows of seeds 2 to 10, 6,501 were empty FIFOs behind a head
held for another partition. Over four passes the 96-entry FIFO raises it
from 0.897 to 0.912 on average over seeds 3 to 10 (seed 6 0.885 to 0.941),
and no seed falls.

The following were not run or checked:

* The fix was not built or run in the RTL. Every rate with it is the queue
  model's.
* A 96-entry FIFO was not synthesized or timed. Its area is a count of
  flip-flops, and the 24-way row multiplexer's timing is unknown.
* The bench ran two passes. The three-pass figures above are section 8's.
* The probe ran at M = 4 only. The model gives the same balanced figures at
  M = 6 (``--multipliers 6``).
* The random case's losses at the other seeds were counted by the probe and
  not traced further.

``tb/run.sh`` built the bench and ran the workload test of seed 2 in
1 min 16 s, of which the test took 11.1 s. ``tb/spread.sh`` ran seeds 2, 6
and 10 in 17 s and seeds 3 to 10 in 34 s with four runs at a time, and
``tb/probe/run.sh`` built its bench and ran nine seeds in 2 min 3 s. The
model's tables take 24 s. The figures were taken with the following
commands::

    bash tb/run.sh --build build/w4/bench workload
    bash tb/spread.sh --build build/w4/bench --jobs 3 2 6 10
    bash tb/spread.sh --build build/w4/bench --jobs 4 3 4 5 6 7 8 9 10
    bash tb/probe/run.sh --build build/w4/probe --jobs 4 2 3 4 5 6 7 8 9 10
    python3 model/schedule.py --balanced
    python3 model/schedule.py --balanced --fixed-depth 64 --lookahead 4
    python3 model/schedule.py --balanced --multipliers 6
    python3 -m unittest discover -s model -p 'test_*.py'
