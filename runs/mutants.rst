Surviving mutants of rtp_partition_signoff_4
============================================

The mutant check of the partition's sign-off run (``rtp_partition_signoff_4``)
changes one bit of the partition's RTL at a time and repeats the twelve runs
of the top-level testbench (``himlung_tb``) with the changed partition. A
mutant is caught when a run fails or hangs. The check passed its bars, and
four mutants survived.

======  =======  ===============================  ====================================================
Number  Set      Place                            Change
======  =======  ===============================  ====================================================
23      all      rtl/solver_lane.sv, line 89      Bit 0 of the next ``ahead_round`` of lane 1 stuck at 0
102     control  rtl/mbist_march.sv, line 108     Match of the ``ENABLE`` arm stuck at 1 for
                                                  ``second_op`` of the track store's controller
106     control  rtl/peak_finder.sv, line 132     ``step < 6'd32`` stuck at 1 in ``scan_read``
110     control  rtl/mbist_march.sv, line 108     ``ENABLE`` arm never taken for ``completed`` of the
                                                  track store's controller
======  =======  ===============================  ====================================================

1. Method
---------

The RTL of the units concerned was read (rtl/solver_lane.sv,
rtl/angle_solver.sv, rtl/mbist_march.sv, rtl/track_store.sv,
rtl/histogram.sv, rtl/peak_finder.sv, rtl/pair_sequencer.sv,
rtl/rtp_partition.sv, rtl/bist_control.sv and the SRAM wrappers), together
with tb/himlung_tb.sv and the BIST inputs of the partition bench in
tests/unit/partition. The mutated partition netlist that the command built
was read as well, to see how each mutant is inserted.

Four simulations were made, all with scratch copies outside the repository:

* the command's own logs of the surviving mutants' last runs (``test=workload``),
* the top-level testbench with a monitor added that folds the outputs of all
  four partitions into a signature in every cycle, built with the command's
  mutated netlist and run for all twelve tests with no mutant and with
  mutants 102, 106 and 110 (seed 1),
* a partition-level bench that drives only ``bist_start`` with three
  waveforms, on the same mutated netlist,
* the angle solver alone, with lane 1's mutation copied into its RTL and a
  pair offered in every cycle for 1,920 cycles.

2. Survivor 23, lane 1's round counter
--------------------------------------

Lane 1 (``OFFSET`` 12) leaves reset with ``ahead_round`` at 45. The first
update writes 46, whose bit 0 is already 0, and every later update writes
47 as 46, so the round stays at 46. The steps of the lane's four phases are
then fixed at 46, 10, 22 and 34. Step 0 never comes, ``start_next`` never
rises, and the lane never loads a context. The angle solver's
``pair_ready`` loses lane 1's slots, and the pair sequencer issues pairs in
the slots of lanes 0, 2 and 3 only, which is 12 pairs in a 192-cycle frame
instead of 16. Every pair still goes through a working lane, so every result
word is correct, and no check of the bench on values can fail.

The change is visible at the ports as throughput. The command's own run of
the mutant and the angle solver bench give the following figures.

=================================================  ===============  ===============
Measure                                            Design           Mutant 23
=================================================  ===============  ===============
Workload run, ``FIGURE cycles``                    61,997           82,436
Workload run, ``pairs_per_kcycle``                 310.9            233.2
Workload run, rate against plan                    0.933            0.699
Angle solver, starts of lanes 0 to 3 in 1,920      39, 40, 40, 40   39, 0, 40, 40
cycles
Angle solver, cycles with ``pair_ready``           159              119
=================================================  ===============  ===============

The run still passes because the workload run prints its rate but never
compares it with a limit.

The mutant is observable: the testbench lacked a case that fails the
workload run when the measured pair rate falls below a floor (section 6
gives the one now added). With the fixed workload of seed 2 at M = 4 and the
result port stalled as today, the run should fail when ``pairs_per_kcycle``
is below 300 (0.90 of plan). The design gives 310.9 and this mutant 233.2.
The floor cannot be the specification's goal of 0.98 (Himlung-RTP
specification, section 12.2), since the design itself measures 0.933. At the
partition's ports the same fault shows as a slower hit intake. With the hit
FIFO kept full and every hit inside one box of a seeded event, the design
takes one pair every 12 cycles (48 / M), and the mutant takes 12 in every
192 cycles.

3. Survivor 102, ``second_op`` of the track store's March controller
--------------------------------------------------------------------

The command expands the case's parallel multiplexer into a tree with the
``RUN`` arm outermost, so with the ``ENABLE`` match stuck at 1 the ``RUN``
arm still wins in ``RUN``. In every other state ``second_op`` is cleared in
each cycle instead of being held. The two differ only after a test is cut in
``RUN`` during the second operation of an element, from the second
``DRAIN`` cycle until the next ``ENABLE``, which clears ``second_op`` in the
design as well. Every ``RUN`` therefore starts and proceeds alike.

Outside ``RUN``, ``second_op`` reaches the SRAM's BIST write enable
(``a_write``) and BIST data (``a_write_data``), and the read check's
``expected`` pipeline. The read check uses ``expected`` only together with
``check_a``, which carries reads issued in ``RUN`` alone. The BIST pins are
selected only while ``bist_enable`` is high (``ENABLE``, ``RUN`` and
``DRAIN``), and in ``ENABLE`` and ``DRAIN`` the BIST memory enable is low.
The macro model then performs no access, and the wrapper's ``read_pending``
stays low. The change is thus confined to a RAM's pins while the RAM is
idle.

In simulation the partitions' output signatures were identical to the
design's in all twelve runs, and the partition-level traces of the three
``bist_start`` waveforms (spaced starts, cut tests, 40 random levels of 1 to
900 cycles) matched line for line.

The mutant is therefore equivalent or unobservable at the ports. It is
strictly equivalent, since the SRAM ignores the pins it changes.

4. Survivor 106, extra scan reads in the peak finder
----------------------------------------------------

With ``step < 6'd32`` stuck at 1 the peak finder also reads its bank at
steps 32 to 39 of every slot, at bins 0 to 7 of the same slot, which were
cleared at steps 1 to 8. A read at step n delivers its data at step n + 2,
and the window takes read data only at steps 2 to 33, so the data of the
extra reads (steps 34 to 41) is never used. The reads change only the
scanned bank's port A enable and address, and the value that its read data
register holds afterwards. No user of that register takes it without a
fresh read of its own two cycles before (the fill increment, the March read
check and the scan window alike). At step 32 the clearing write on port B
goes to bin 31 while the read is at bin 0, and from step 33 on port B is not
written, so no read meets a write at the same address.

A conflict could arise only if the scanned bank were also the fill bank
during those cycles. The pair sequencer sends an end-of-event marker only
while the peak finder is idle and no marker is outstanding, so a bank under
scan becomes the fill bank only after its scan has ended. In simulation the
partitions' output signatures were identical to the design's in all twelve
runs.

The mutant is therefore equivalent or unobservable at the ports. It is
strictly equivalent, and costs only the access power of eight reads per slot
whose data no output uses.

5. Survivor 110, ``completed`` of the track store's March controller
--------------------------------------------------------------------

Without the clear in ``ENABLE``, ``completed`` stays set from the first
finished test until the next core reset. ``done`` is ``completed`` in
``FINISH``, so the track store reports done for a later test that was cut,
once its controller stands in ``FINISH`` with ``bist_start`` high. The
partition's ``bist_done`` is the registered AND of the track store's done
and both bank controllers' done.

At the top's ports this cannot be seen. The three controllers of a
partition share ``bist_start``, and the BIST controller keeps it low after
every cut test for its release count and then for at least one ring frame
before a new request, much longer than a March controller's five cycles of
``DRAIN`` and ``GUARD_OUT``. All three controllers therefore start every
test together from ``IDLE``. A test cut before the track store completes is
also cut for the bank controllers, whose done stays low and masks the stale
``completed`` in the AND. The top's twelve runs gave identical signatures,
as did the partition bench with starts spaced as the top spaces them.

At the partition's ports ``bist_start`` is a plain level (Himlung-RTP
interface, section 1.2), and a low of one cycle separates the controllers,
since the track store's test (640 cycles of ``RUN``) ends long before the
banks' (2,816 cycles). The partition-level bench applied, after core reset,
``bist_start`` high for 700 cycles, low for 1, high for 100, low for 1 and
high for 3,200. The first low cuts the bank tests after the track store has
completed, the second cuts the track store's new test while the banks
restart. The design keeps ``bist_done`` low, because its track store
controller waits in ``FINISH`` without a completed test. The mutant raises
it 2,824 cycles after the last rise::

    design  cycle 4406 start 0 hit_ready 0 seed_ready 0 result_valid 0 done 0 fail 0
    mutant  cycle 4030 start 1 hit_ready 0 seed_ready 0 result_valid 0 done 1 fail 0
    mutant  cycle 4406 start 0 hit_ready 0 seed_ready 0 result_valid 0 done 1 fail 0

The mutant is observable at the partition's ports only: the testbench lacked
a case that drives ``bist_start`` as above and expects ``bist_done`` to stay
low until ``bist_start`` falls (the mutant raises it about 2,820 cycles after
the last rise). The case must be a partition-level one, since the top never
produces this waveform. The partition bench in tests/unit/partition already
drives ``bist_start`` and could hold the case, but it is not one of the
benches of the mutant check. The design's own behaviour here, a test that
never reports done while the request stays high, is not addressed by the
specification's section 7.3, which describes only requests from the top.

6. Summary
----------

======  =====================================  ===================================================
Number  Conclusion                             Test
======  =====================================  ===================================================
23      Observable at both levels, as          The workload measurement fails below 0.90 of plan,
        throughput only                        300.0 pairs per kcycle at M = 4 (``workload`` in
                                               the partition's list, ``status_poll`` in the top's)
102     Equivalent at the ports                None
106     Equivalent at the ports                None
110     Observable at the partition's ports,   ``bist_start`` with one-cycle lows on a further
        not at the top's                       partition beside ``dut``, at the end of ``bist``
======  =====================================  ===================================================

Two checks were added to ``himlung_tb`` for 23 and 110. The partition's
whole run with them (``rtp_partition_signoff_5``) passes its mutant check
with 102 and 106 as the only survivors.

The workload measurement now fails when ``pairs_per_kcycle`` is below 0.90
of the plan rate, which is 300.0 at M = 4. It is a regression floor under
the design's 0.933 and not the goal of 0.98, which stays a listed miss. Both
levels reach it: the partition through its ``workload`` run, the top through
``status_poll``, which measures the workload twice.

The waveform of section 5 reaches a partition only at its own ports, and the
bench cannot drive the port of ``dut.u_partition_0``. The design check
rejects any reference into ``dut``, and the partition's list already holds
the twelve runs that it allows. A trial with a ``force`` on that port and a
thirteenth entry, ``+test=bist_restart``, failed the design check on both
counts (``bench/inside`` and ``bench/runs``). The bench therefore places a
further ``rtp_partition`` beside ``dut``, clocked only while the case runs,
and the case runs at the end of the ``bist`` run, which both lists hold.
``+test=bist_restart`` runs it alone. After a reset of that partition it
applies the waveform and expects ``bist_done`` to stay low throughout, and
then a full test to end in ``bist_done`` within 4,000 cycles. Since the
command's bench build names the mutated netlist after the partition's module
(section 7), the further copy carries each mutant, as the four in ``dut`` do.

Each check was seen to fail on a copy of the RTL with the change made by
hand: for 23, bit 0 of the next ``ahead_round`` held at 0 in the lane with
``OFFSET`` 12 only, and for 110, ``completed`` held in ``ENABLE`` by the
single-port controller only (the track store's). As in the command's build,
all partitions carried the change. Each configuration was run with
``signoff run CONFIG -j 4``, on the design from the project's root with
``--only design,bench`` and on each copy from its own root with
``--only bench``. The runs gave these lines:

============================  ==============================================================
Run                           Result
============================  ==============================================================
Design, partition             bench PASS, 15 of 15 items; design PASS, 14 of 14;
                              ``pairs_per_kcycle`` 310.9
Design, top                   bench PASS, 16 of 16 items; design PASS, 14 of 14;
                              ``pairs_per_kcycle`` and ``polled_pairs_per_kcycle`` 310.9
Mutant 23, partition          ``fail run/test=workload``: ``ERROR pairs_per_kcycle 233.2
                              below the floor of 300.0 (0.90 of plan)``
Mutant 23, top                ``fail run/test=status_poll``: the same line, and the same
                              for ``polled_pairs_per_kcycle``
Mutant 110, both levels       ``fail run/test=bist``: ``ERROR lone partition: bist_done high
                              2824 cycles after the last restart, with the track store's
                              test cut``
============================  ==============================================================

In each of the four failing runs of the command, the bench's other eleven
runs passed. The full test's check was seen to fail on a third copy, in
which the track store's controller never sets ``completed``:
``+test=bist_restart`` reported ``ERROR lone partition: no bist_done within
4000 cycles of a full test``. On the design it reports the full test done
after 2,825 cycles.

The gate-level check ran on a copy whose list held only ``workload``,
``bist`` and ``bist_restart``, with the synthesised netlist and, in
place of the routed one, the netlist of the placed database
(``3_4_place_resized``). All six runs passed from all four starts. The
mutant check itself was not run, since the command has no way to run
chosen mutants alone, and the top's gate-level check was not run.

7. Doubts and what went unchecked
---------------------------------

The equivalence of 102 and 106 rests on reading the RTL and on the twelve
runs with one seed. No formal proof was made. The command's own proof, with
the SRAM macros cut out, found a difference for 23 in its fifth frame and
stopped without a verdict for 102, 106 and 110. The partition-level case for
23 is derived from the angle solver bench and was not simulated at the
partition's ports. The floor of 300 pairs per kcycle was tried on the design
with ``+seed=1`` to ``+seed=8`` of the workload run, and every seed gave
310.9. The command's bench build defines the mutated netlist under the
partition's module name, so all four partitions carried each mutant in its
runs, although the configuration names ``u_partition_0``. The conclusions
above hold in either case.

8. Survivors of the top's run
-----------------------------

The top's whole run ``himlung_rtp_signoff_5`` passes its mutant check with
three survivors of its own set. For the top, the command flattens
``himlung_rtp`` and changes one place in one instance, so each of these
mutants sits in a single partition of ``dut``. The further partition beside
``dut`` is built from the unchanged RTL in this run and carries none of them.
The survivors are given in the following table.

======  =======  ===============================  ====================================================
Number  Set      Place                            Change
======  =======  ===============================  ====================================================
25      all      rtl/reset_sync.sv, line 26       Select of the reset bypass (``test_mode``) stuck at 1
                                                  in ``u_partition_2.u_reset_sync``
31      all      rtl/peak_finder.sv, line 55      ``initializing`` of ``u_partition_2.u_peak_finder``
                                                  stuck at 0
110     control  rtl/peak_finder.sv, line 150     ``push`` stuck at 1 in ``window_enable`` of
                                                  ``u_partition_3.u_peak_finder``
======  =======  ===============================  ====================================================

8.1 Method
^^^^^^^^^^

The RTL of the reset synchronizer, the peak finder, the partition, the hit
FIFO, the track store, the seed loader, the solver lane, the BIST controller
and the top was read, together with the command's list of mutants and its
logs of the three survivors' runs. Each of those runs ended in ``BENCH
PASS``.

Each mutant was then made by hand in a scratch copy of the RTL, in the named
instance only, and the copy of ``himlung_tb`` was given a monitor. It prints
every change of ``hit_ready``, ``seed_ready``, ``result_valid``,
``result_data`` and ``test_so`` at each rising edge of ``core_clk``, and of
``ring_out`` and ``ring_out_frame`` at each rising edge of ``ring_clk``. All
twelve runs were made with Verilator for the design and for each mutant,
with seed 1 and the command's plusargs, and the traces were compared line by
line. All 36 runs of the mutants ended in ``BENCH PASS``, as in the
command's check. The command's own mutated netlist was not used, so the
changes made by hand match the command's only as far as its description of
them shows.

8.2 Survivor 25, partition 2's reset synchronizer bypassed
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the select held at 1, partition 2 takes the top's synchronized core
reset directly instead of through its own two flip-flops. Its reset still
asserts together with the others', since both paths assert asynchronously,
but it releases two ``core_clk`` cycles before the other three partitions.
With ``test_mode`` high the design selects the same path, so the mutant
differs only in the functional mode.

The early release does not open the ports earlier. The top admits traffic
only once all four partitions have raised ``hit_ready`` after clearing their
banks, and no BIST start can reach a partition within those two cycles,
because the request synchronizer leaves reset showing a request and must
first see it low. The early release does move the solver's schedule,
however. Every lane of the angle solver runs its static 48-cycle frames
(Himlung-RTP specification, section 5.3) from its counters, which start at
the release of the partition's reset and never stop. Partition 2's lanes are
therefore two cycles ahead of those of the other partitions for as long as
the core reset stays released. The start slot that a pair finds, and so the
cycle in which its result leaves, change with them.

In simulation the result words and their order at the east port were the
same as the design's in all twelve runs, which is why the bench, which
checks values and order, passes. The timing at the ports differed in every
run, in ``hit_ready`` as well as in the result port. The first result words
after a core reset gave the following counts of ``core_clk`` cycles from the
rise of ``core_rst_n`` to the word's transfer.

================================  ===============  ===============  ===============
Run and reset                     Word             Design           Mutant 25
================================  ===============  ===============  ===============
``hits_first``, first reset       ``03300008``     1,160            1,158
``hits_first``, first reset       ``8550000a``     1,161            1,159
``core_reset``, second reset      ``03300008``     847              845
``core_reset``, second reset      ``8550000a``     850              846
================================  ===============  ===============  ===============

The mutant is observable at the top's ports, as timing only. The testbench
lacks a check of when results leave. A test that kills it runs the basic
case after a core reset, as ``hits_first`` does, and compares the number of
cycles from the rise of ``core_rst_n`` to each result word of the first
event with the numbers that the unchanged RTL gives (1,160 and 1,161 in the design above). The
specification gives no absolute result latency, so the reference has to be
taken from the RTL and recorded again whenever the pipeline is changed on
purpose. Such a check was not written into the bench. That it would fail on
the mutant follows from the traces above, but it was not run.

8.3 Survivor 31, partition 2's ``initializing`` held low
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The peak finder's own sequence reads its state directly, so the clear of
the banks runs as in the design. Only the three users of ``initializing``
see the change. During partition 2's clear of 256 addresses after a reset or
a BIST, its hit FIFO may raise ``hit_ready``, its track store may raise
``seed_ready``, and its pair sequencer is no longer held.

None of this reaches the top's ports. Partition 0 leaves reset on the same
edge as partition 2 and takes its BIST start from the same west column
register, and the March controllers follow the start alone. Partition 0 thus
clears its banks in exactly the same cycles as partition 2 and keeps its own
``hit_ready`` low throughout. The top holds ``partition_up`` at zero from
the start of a BIST until after the partitions' controllers have started,
and then admits hits at the west port only when every bit is set, so no hit
arrives before partition 2's clear ends. Reset or the BIST flush has emptied
the top's hit path and the partition's FIFO, so the sequencer has nothing to
issue. A configuration word goes to all four partitions, and the seed
loader counts it as sent only when every partition has taken it, so
partition 0 still sets that moment. Partition 2 merely loads its copy of the
configuration a little earlier, and nothing uses it before the clear ends.

In simulation partition 2's ``initializing`` stayed low while partition 0's
was high after every reset and every BIST, and the traces at the ports were
identical to the design's in all twelve runs.

The mutant is unobservable at the top's ports. At the partition's own ports
it is visible, since ``hit_ready`` would rise right after reset instead of
after the clear. In the top's run, however, only ``dut`` carries it, and the
bench may not reach inside ``dut``. No test at the top can kill it.

8.4 Survivor 110, partition 3's window enable held high
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``window_enable`` always high, the clock gate of the sliding window
passes every edge, and the window loads zeros in each cycle without
``push``. The design loads zeros only on entering a scan (``IDLE`` with
``start``, and ``EMIT``) and otherwise holds. A scan is entered only from
those two states, so both start it with a window of zeros. In steps 0 and 1
the design holds these zeros and the mutant loads zeros again. From step 2
both shift in the read data. The window reaches the result only through the
candidate registers, and ``best_update`` needs ``candidate_valid``, which
follows ``centre_valid`` and is set only in ``SCAN`` from step 3. Every value
that reaches ``best_sum``, ``best_background``, ``best_centre`` and the
result word is therefore the same. The mutant changes only the window's
contents outside a scan, which nothing reads, and the power of the gated
clock.

In simulation the mutant's enable was high where the design's would have
been low in 2,059 to 121,432 cycles per run, and the traces at the ports
were identical to the design's in all twelve runs.

The mutant is equivalent at the ports. It is the case of a power-saving
enable whose extra loads nothing uses. The command's proof gave no verdict
within its time, and no proof of our own was made.

8.5 Summary
^^^^^^^^^^^

The conclusions for the three survivors are given in the following table.

======  =====================================  ===================================================
Number  Conclusion                             Test needed
======  =====================================  ===================================================
25      Observable at the top's ports, as      Cycle counts from the rise of ``core_rst_n`` to the
        timing only                            result words of the first event, compared with
                                               those of the unchanged RTL
31      Unobservable at the top's ports,       None at the top
        visible at the partition's own ports
110     Equivalent at the ports                None
======  =====================================  ===================================================

The traces of section 8.1 and the cycle counts of section 8.2 were
simulated, with one seed. The arguments for 31 and 110, including the
lockstep of partitions 0 and 2 during their clears, were reasoned from the
RTL. The traces support them but show nothing beyond the twelve runs. That a
check of cycle counts would kill 25 follows from the traces, but no such
check was run. The test later added for 25 is described in section 8.6.

8.6 Test for survivor 25
^^^^^^^^^^^^^^^^^^^^^^^^

The testbench now checks that the four partitions keep in step after a
reset. Track 0 of the third event of the ``basic`` case is loaded into slot 0
of every partition, and the six hits of that event inside its box follow, so
the dispatcher sends each hit to all four. With the result port always
ready, the event is sent 48 times, and its first hit is taken once in each
phase of the 48-cycle solver frame, counted from the rise of
``core_rst_n``. Because the partitions are identical, leave reset on the
same edge and receive each hit in the same cycle, they hand their results
to the merger together. The following is checked for each sweep.

* Every word equals the case's result for the track, with slot 0 and its
  own partition, and bit 31 is set on the last word of each event.
* The partitions are served in round-robin order.
* The order and the spacing of the four words are the same in all 48 phases.
* The cycles from the first hit to the first word are not the same in every
  phase, which shows that the sweep moved the solver's start slot.

No cycle count is taken from a simulation. The bench is limited to twelve
runs, so the sweep runs at the end of the ``core_reset`` run, after its core
resets, and ``+test=partition_symmetry`` runs it alone after the first reset.
The sweep adds about 2.5 s to the run.

The mutant was made by hand in a scratch copy of the RTL, with the select
of ``u_partition_2.u_reset_sync`` held at 1 through a parameter set on that
instance alone. Both runs passed on the design, ``core_reset`` also with
``+seed=1`` to ``+seed=5``, and both failed on the mutant. The words of most
phases came from partitions 2, 3, 0 and 1 in successive cycles. The phases
in which partition 2 missed the start slot that the others took gave
partitions 3, 0, 1 and 2, with the last two words 6 to 10 cycles later
than in the other phases, as given in the following table.

==========================  =====================  ==============================
Run                         Phases that differed   Spacing of the four words
==========================  =====================  ==============================
``partition_symmetry``      9, 10                  +0, +1, +8, +9
``partition_symmetry``      21, 22, 34, 45, 46     +0, +1, +9, +10
``core_reset``              7                      +0, +1, +12, +13
``core_reset``              9                      +0, +1, +8, +9
``core_reset``              20, 21, 32, 33, 43,    +0, +1, +9, +10
                            44
==========================  =====================  ==============================

The first word's latency in the design depends on the event's history as
well as on the phase, so the check compares the patterns rather than the
latencies. An earlier version used track 0 of the first event (19 pairs) and
exposed the mutant only in phases 42 to 45. A sweep over one start-slot
spacing (12 cycles) would have missed it, so the sweep covers the whole
frame.

The command's mutant check on this bench (``m25_mutants``) caught 25 in the
``core_reset`` run, with 29 of 30 caught in the full set and 19 of 20 in the
control set. The survivors are 31 and 110, as before. The lock, design and
bench checks (``m25_bench``) passed, and the bench check took 47 s.

9. Survivor 8 of the balanced bench
-----------------------------------

With the balanced workload (Himlung-RTP specification, section 12.1) the
top's whole run ``himlung_rtp_signoff_7`` passes its mutant check (28 of 30
caught in the full set, 19 of 20 in the control set) with survivors 8, 31
and 110. Survivors 31 and 110 are those of section 8. Survivor 8 was caught
by the bench of release 1.1 and is new here.

======  =======  ===============================  ====================================================
Number  Set      Place                            Change
======  =======  ===============================  ====================================================
8       all      rtl/hit_fifo.sv, line 69         ``read_bank[0]`` inverted in one term of
                                                  ``empty_banks`` in ``u_partition_3.u_hit_fifo``
======  =======  ===============================  ====================================================

The command's mutated netlist was read to place it: the term is the one of
bank 3 at a distance of two in the call made on a take, ``empty_banks
(next_bank, count_popped)``, whose queue count is ``count - 1``. On a take
that leaves one or two hits, the mutant flags bank 3 empty when the head
was not at bank 0, so bank 3's head copy loads the FIFO's input in the next
cycle, and leaves it flagged full when the head was at bank 0, so that bank
3's head copy misses a hit written in the next cycle. The input is the
partition's own spine register, which holds the last hit sent to that
partition, so the first case loses a hit only when a new hit is written in
the cycle after such a take, with the FIFO all but empty. In the balanced
workload every partition's FIFO stays deep, so neither case arises there,
and the random case now follows the balanced phases instead of starting
from a reset.

The run of the release 1.1 order was repeated on the command's mutant
bench (the random case sent first after the reset, ``+case_dir`` pointing
at a folder whose workload files are the random case's), and it failed in
event 0 (tracks 11 and 19 of partition 3 with wrong signals), so the fault
is visible at the ports.

Three directed first events were then tried in ``short_events``, the
run that starts with sparse traffic. A probe bound into the hit FIFOs of a
scratch build, and not kept, printed partition 3's pushes, takes, count,
head bank and empty flags. The first event (an 8-track event whose first
three hits go to partition 3, the first inside two of its boxes) makes the
command's mutant bench fail in event 2 of that run, with the results of
tracks 3 and 7 wrong, and pass with no mutant. The two events aimed at the
mechanism itself, with single hits spaced to place the FIFO's head at bank
0 or bank 2 before a held hit, passed on the mutant: the probe showed the
intended head positions and counts, but the spine register still held the
hit of bank 3 when the copy reloaded. The first event was kept, and the
case generator documents that it catches the fault two events later rather
than in itself. The confirming runs of the command are listed in
``runs.csv`` (``himlung_rtp_mut8``, ``rtp_partition_mut8``).

10. Survivor 101 of the configuration change
--------------------------------------------

With the configuration change and the six new bench tests, the top's
mutant check on commit ``95b36fa`` (``ci_95b36fa_mutants``) passes with
survivors 31 and 101. Survivor 31 is the argued one of section 8. The
sample is drawn from the changed RTL, so its numbers differ from the
earlier runs', and the earlier survivor 110 did not come up in it.

======  =======  ===============================  ====================================================
Number  Set      Place                            Change
======  =======  ===============================  ====================================================
101     control  rtl/seed_loader.sv, line 287     ``clear`` stuck at 0 as the condition of the framing
                                                  registers' clear branch, in the logic of
                                                  ``record_flagged``
======  =======  ===============================  ====================================================

The mutant leaves ``record_flagged`` uncleared by a BIST flush, while the
other framing registers are cleared. The register is read only on word 2
of a track record that is not skipped, and every such record writes it on
its word 0. A flush clears ``record_word``, so the first word taken after
it is a word 0, and the register is written again before it is read. The
mutant is therefore equivalent at the ports, and no test can catch it.

The partition's whole run on the changed RTL (``rtp_partition_signoff_8``)
passes its mutant check with survivors 101, 105 and 110 of its own sample.
Survivors 101 and 105 are the changes of section 8's 102 and 106 (the
``ENABLE`` arm of ``mbist_march`` and ``step < 6'd32`` in the scan read).
Survivor 110 is new.

======  =======  ===============================  ====================================================
Number  Set      Place                            Change
======  =======  ===============================  ====================================================
110     control  rtl/track_store.sv, line 218     ``bist_busy`` stuck at 0 in ``~bist_busy`` of
                                                  ``memory_enable``
======  =======  ===============================  ====================================================

The mutant lets a functional read or write enable the track memory while
BIST runs. BIST raises the partition's clear with its busy, which empties
the holding register and the pair sequencer on the next edge, so a
functional access can meet only the first busy cycle. That cycle is the
controller's guard cycle, with the BIST enable still low, so the access
goes to the functional port as it would have without BIST, and the March
test's first element writes every address afterwards. The mutant is
therefore equivalent at the ports by this reasoning. It was not proven
with a formal tool.
