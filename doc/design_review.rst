.. ============================================================================
.. design_review.rst : design review findings and their coverage
.. ============================================================================

#########################
Himlung-RTP design review
#########################

==========
1 Findings
==========

The specification was reviewed before design work by reviewers who had no
part in it and worked only from it and the customer requirements. They
worked concrete cases through the design and its budgets and reported each
fault that they could show with a failing case. This gave thirteen findings
(R1 to R13). A second review of the specification added four cases (S1 to
S4). Every finding is fixed in the specification, and no requirement was
eased.

The findings are listed in the following table. M is the number of
multipliers in each angle solver. The last column names the testbench run,
flow run or script in which each case is tested. Whether each of them has
run, and with what result, is recorded in the README.

====  ========  ========================================  ====================================  ======================
Id    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ======================
R1    high      Event N+1 loads 20 tracks into the        A valid bit for each box, cleared     stale_boxes
                filter bank that held 32 for event N-1.   when a bank starts loading. A
                A hit inside stale box 27 reaches         last-track flag in seed word 0. An
                partition 3, pairs with a stale track     end-of-seeds word gives every
                and adds counts.                          partition its loaded count.
R2    high      The track store flips halves only on the  The write half flips on end of seeds  seed_race
                hit end of event. Seeds of event N+2      and the read half on the hit end of
                then land in the half still being read,   event. The partition's seed_ready is
                or overwrite unread tracks of N+1.        low while the write half holds an
                                                          unread event.
R3    high      An event shorter than the 256-cycle scan  The pair sequencer holds each end of  short_events
                ends, and the first increments of the     event until the peak finder reports
                next event land in the bank that has not  the other bank clear.
                yet been read and cleared.
R4    medium    The head hit waits for one partition's    The dispatcher delivers the head hit  workload
                full FIFO, and the other three            to each partition as it becomes
                partitions run dry behind it.             ready, with a sent flag for each.
                                                          The FIFO depth is set from the
                                                          sustained run.
R5    medium    Partition 3 still scans event N while     The merger completes event N from     merger_order
                partition 0 has results of N+1. A         all partitions first. Partitions
                round-robin merger interleaves the two    flag their last result and an empty
                events, and an event without tracks       event. The result word marks each
                gives no word at all.                     event's last word, and an empty
                                                          event gives one word.
R6    high      Gate simulation starts with SRAMs full    The peak finder writes zeros to both  core_reset, and the
                of ones, or a core reset in mid-event     banks after every core reset and      sign-off gate
                leaves partial counts, so the first       every BIST run, before the first      simulation from random
                results are wrong.                        pair.                                 and all-ones starts
R7    high      BIST starts while 40 hits are queued.     BIST is destructive. The ports drop   bist
                The March test overwrites the queue,      ready, memory enables are held low
                stale entries read as ends of event, and  for a cycle either side of each BIST
                pairs are lost on a disabled functional   enable change, and the datapath is
                port.                                     reinitialized afterwards.
R8    high      A ring reset 10 ns after a configuration  A four-phase handshake loads only on  ring_reset, core_reset
                strobe, or a core reset after             completion, with a
                configuration, leaves the core with       configuration-valid level held by
                reset values or a mix of bits while the   the ring. The core asks again after
                ring reports the load done.               its own reset and keeps seed_ready
                                                          low until every partition is
                                                          configured.
R9    medium    A 150 ns core reset ends while the        The core arms only after it has seen  core_reset,
                ring's BIST request is still high, and    the request low since its reset. The  both_resets
                the idle controller takes it for a new    minimum core reset covers four
                start.                                    ring_clk periods.
R10   high      The top was sized at 15 um2 a cell, but   Sizing counts every register as a     First synthesis and
                its 4,096 box flip-flops alone take       63.5 um2 scan flip-flop and adds the  floorplan, runs/
                260,000 um2 as scan cells. The top's own  growth from clock tree and repair.
                area is about 1.08 mm2, not 0.80.
R11   high      A 1.5:1 die 1,630 um tall with two rows   The spine height is set first from    Top global route,
                of 800 um partitions leaves a 30 um       its wire count (70 to 80 um). The     runs/
                spine for about 210 wires and the clock   die height is two partitions plus
                trunk.                                    the spine.
R12   medium    A queue SRAM read reaches the dispatcher  Every SRAM output is registered next  Placed timing and hit
                register in one cycle. With 5.6 ns clock  to the macro. A queued hit takes one  latency script
                to output after derate, 0.9 mm of wire    more cycle, and the bypass keeps the
                and a multiplexer, the path is about      8-cycle latency.
                0.33 ns short at the slow corner.
R13   medium    At M = 5 a whole-cycle interval rounds    The solver starts M pairs in each     workload
                up to 10 cycles, 0.96 of the planned      48-cycle frame, so the average
                rate and below the 0.98 goal. M = 7       interval is 48 / M for every M from
                gives 0.974 to 0.981.                     4 to 8.
S1    high      Hits arrive before the seeds of their     The filter holds the hits, and        hits_first
                event and are compared with a bank that   hit_ready stays low, until the
                is not loaded yet, so their pairs are     event's bank is ready.
                lost.
S2    medium    Consecutive tracks loaded into one        Track i goes to partition i mod 4,    workload
                partition, with hits arriving in runs     and hit_fifo holds 48 entries.
                for each ring, fill that partition's
                FIFO while the others idle. The rate
                falls below the goal.
S3    medium    A configuration change during traffic     The change applies in event order.    config_change,
                gives the pairs of one event two mirror   Each partition makes it active when   config_ahead,
                geometries, and its results match         the first event after it is read and  config_boundary
                neither setting.                          the event before has left the solver
                                                          and the peak finder.
S4    high      An event without tracks has no track      A one-word empty-event marker (kind   merger_order (events
                word to carry the last flag. It cannot    1) frames it.                         A, B empty, C)
                be framed, and its hit end of event is
                taken against the next event's seeds.
====  ========  ========================================  ====================================  ======================

==================
2 Floorplan change
==================

After the first routed runs the partitions were widened to the outline of
the specification, section 10.2. The change was reviewed in the same way as
the specification, from the customer requirements and the implementation
plan alone, looking for failures against the budgets. Four findings (F1 to
F4) came out of it. Each is fixed in the specification or the flow, and none
eases a requirement. The findings are listed in the following table, with
the run or check that covers each.

====  ========  ========================================  ====================================  ======================
Id    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ======================
F1    high      The top's own area of 1.79 mm2 is a       The floorplan script reports the      floorplan script
                column of 1.14 mm2, a spine of 0.58 and   column's own density besides the      (column density), top
                a channel of 0.07. The spine and channel  own-area utilization. The column's    global route record
                hold about 0.05 mm2 of logic, so the      routability is judged at global
                column carries 0.66 to 0.71 mm2 of cells  route, movable logic goes into the
                and 0.19 mm2 of queue SRAM, 75 to 79%     spine, and a column that cannot
                locally, while the own-area average       route at that density is a listed
                reads 52% and passes.                     miss with its congestion map.
F2    high      The outline was sized from the M = 4      The specification states M = 4 (12    size check (sign-off
                synthesis. At M = 6 the solver contexts   cycles a pair, 45.8 million pairs a   size), workload run
                grow by half and the partition outline    second) as built, and the goal is     (FIGURE
                to about 3.0 to 3.3 mm2, outside the      taken at that M.                      solver_multipliers)
                band.
F3    medium    Die bands of 2.50 to 2.72 mm2 for the     The bands are 2% either way of the    die area goals of both
                partition and 11.9 to 12.8 mm2 for the    nominal outline (partition 2.55 to    levels, floorplan
                top admit corners that miss the targets.  2.66 mm2, top 12.1 to 12.6 mm2), and  script (utilization)
                A 2.72 mm2 partition in an 11.9 mm2 top   the floorplan script still measures
                leaves 0.84 mm2 of own area for 0.90 to   both utilizations.
                0.95 mm2 of content. A 2.50 mm2
                partition in a 12.8 mm2 top gives 34 to
                36% own utilization.
F4    medium    A spine sized from its wire count (70 to  The spine keeps the 151.20 um that    top global route
                80 um) asks for about 50 um of tracks     routed. A thinner spine is tried      records
                and repeats the 79.38 um spine that       only with a global route that shows
                overflowed. At 75 um the column shrinks   it.
                to 290 um, against 274 um of upright
                queue SRAMs before their halos.
====  ========  ========================================  ====================================  ======================

=======================
3 Workload definition
=======================

After release 1.1 the released measurements were read against the
requirements' definition of peak draw (every solver busy). One finding came
out of it. It eases no requirement: the goal, its threshold and its figure
stay as they were. It is listed in the following table with the runs that
cover it.

====  ========  ========================================  ====================================  ======================
Id    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ======================
W1    high      The fixed random workload (2 events of    The specification, section 12.1,      bench runs workload
                32 tracks, seed 2) gives partitions 0 to  builds each event of the sustained    and status_poll
                3 1,517, 1,572, 1,566 and 1,702 pairs.    workload so that the partitions get   (FIGURE
                Partition 3 uses every start while the    the same pairs within 1%, by a seed   pairs_per_kcycle); the
                others lose 130 to 185 to an empty FIFO,  order fixed before any rate of it     generator's split check
                so the rate (0.933) is the split's bound  was measured; the generator checks    (model tests); FIGURE
                (0.934), not the partitions' rate, and    the split of every event. The random  random_pairs_per_kcycle
                the power, IR and EM figures taken from   case stays in the bench as a          in every top sign-off
                it lie below the peak that the            recorded figure beside the goal,      run; power, IR and EM
                requirements define.                      with its load bound and seed spread   on the balanced window
                                                          (section 12.3), and power, IR and EM
                                                          are taken on the balanced workload.
====  ========  ========================================  ====================================  ======================

=================================
4 Top flow and workload spread
=================================

After release 1.2 the top's layout flow and the spread of the sustained
workload over other seeds were read again. Two findings came out of it.
Neither eases a requirement, and the RTL, the partition and the targets
stay as they are. They are listed in the following table with the runs
that cover them.

====  ========  ========================================  ====================================  ======================
Id    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ======================
W2    medium    The top reaches SIGNOFF PASS only after   Each fix moves to the stage that      run record "Top
                six ECO rounds on the routed database.    makes its cause: the floorplan        closure from its own
                Global routing runs no repair (a router   clears the supply stacks at the       stages"; the top's
                crash), repair strings sg13g2_buf_1       clock pins, placement and the clock   whole sign-off run and
                repeaters on the hit broadcast (0.84 to   tree use wire values fitted to        every own check on the
                1.24 ns of slew), nets route longer than  sign-off's extraction with margins    rebuilt top
                estimated (capacitance 620 to 639 fF      taken from the fit, repair never
                against 600), supply via stacks keep the  uses the smallest repeaters, the
                trunk off Metal4 at the partitions'       tree is balanced on the fitted
                clock pins, and the top's leaves arrive   clock values, and global routing
                0.748 ns before the partitions' latest    repairs again, with the partition
                sinks. A rebuilt top depends on the       pin diodes added after its repair.
                sixth round's leaf buffers.               At most one ECO stage remains.
W4    medium    The balanced rule of section 12.1 gives   The cause is recorded in section      run record
                1.000 at seed 2, but seeds 6 and 10 of    12.3: a partition's FIFO runs empty   "Sustained workload
                the same rule reach 0.981 and 0.965       while the dispatcher holds its head   and status polling",
                against load bounds of 0.999 and 0.997.   hit for a partition whose 48-entry    section 9 (probe runs
                A balanced total per event does not       FIFO is full. A 96-entry hit FIFO     spread_w4 and
                keep every solver busy, and the goal      gives 0.994 or more at seeds 2 to     start_probe_1)
                holds at one seed only.                   10 in the queue model and follows
                                                          as a functional ECO. No RTL change
                                                          in this release.
====  ========  ========================================  ====================================  ======================
