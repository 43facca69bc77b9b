Timing ECO on sign-off's extraction
===================================

This record covers the class "setup, hold and electrical misses after
routing" at both levels.  The runs named here are listed in ``runs.csv``.
Slack is at the slow corner (1.08 V, 125 C) unless a line says otherwise.

1. The gap between the flow and sign-off
----------------------------------------

The partition's ECO of the previous round (``rtp_partition_eco_2``) read
the routed base with the flow's own extraction, one typical SPEF, and found
its worst path at +0.01 ns.  Sign-off's whole run on the result
(``rtp_partition_signoff_3``) read the same path at -0.927 ns::

    slack  setup -0.927 ns on 70 endpoints (func and bist, slow)
           histogram BIST controller -> hit FIFO clear -> bank row pointers,
           through two hold delay cells of the tree stage (1.3 ns) and a
           sg13g2_buf_1 fanout buffer at 1.33 ns of slew

Sign-off extracts each corner on its own: it scales wire capacitance (slow
x1.12, fast x0.88 against typical, figures ``wire_capacitance_*`` of its
parasitics check: 786.5, 702.3 and 618.0 pF on the partition) and sets its
own cut resistances.  A repair on the flow's typical extraction therefore
closes paths that sign-off still sees failing.

The ECO stage now reads sign-off's extraction of the routed base.  The
stage's make rule runs ``signoff run signoff/LEVEL.toml -D variant=base
--only parasitics`` (about 3 minutes on the partition, 90 s on the top) and
hands its slow and fast SPEF to the ECO script, which reads them with
``read_spef -corner``.  With them the ECO's first report equals sign-off's
own figure: -0.665 ns on the top's routed base, the figure of
``himlung_rtp_base_1``, and -0.309 ns on the partition's routed base.

2. Partition rounds
-------------------

Each round started from the same routed base (``rtp_partition_route_5``,
rebuilt identically as ``rtp_partition_route_6`` in an empty build folder).
Each stopped or missed on a different cause::

    round                 cause                                              fix
    eco_3_timing          the SPEFs alone: nets that the repair made had     placement estimate first,
                          no parasitics, so repair put a sg13g2_buf_1 on     SPEFs read over it
                          235 fF (1.48 ns slew); sign-off -0.900 ns
    estimate, then        fillers removed after the estimate left it with    remove_fillers before
      fillers removed     deleted cells: EST-0104, repair stopped            estimate_parasitics
    record of nets        DRT-0206 on _21631_: a removed buffer's loads      touched nets from a record
                          moved to another net without new guides            of each cell (master, place,
                                                                             orientation, pin nets)
    under incremental     GRT-0703 at the first repair move                   repair with no global
      global routing                                                         route open
    insert_buffer         crash in odb::_dbBlock::makeNewName when the       -buffer_name and -net_name
                          SRAM output buffer had no name given               given
    incremental after     14 new buffer nets unrouted after detailed         every signal net rerouted
      the repair          routing (ODB-0232): the incremental route takes    from a whole global route
                          up only the nets that exist with guides when it
                          starts

Two more changes came from reading the reports of these rounds:

- The histogram bank SRAM output ``u_histogram.g_bank[0].u_bank.u_macro/
  A_DOUT[8]`` stays at 73 fF against the SRAM's 64 fF limit after
  repair_design, which resizes or buffers nets of standard cells only.  An
  SRAM output that the capacitance report still names after repair_design
  now gets a sg13g2_buf_4 at its pin.
- Unchanged cells are locked while the new and resized cells are legalized:
  the top's round before (``himlung_rtp_eco_2``) moved column cells up to
  597 um.  On the partition the largest move is now 31.2 um.

The round that landed (``rtp_partition_eco_4``)::

    before (sign-off SPEF)      setup -0.309 ns, hold +0.066 ns
    repair_design               3 resized, 6 buffers in 12 nets; 1 SRAM output buffer
    repair_timing -setup        33 buffers, 7 removed, 78 resized, 20 pin swaps (margin 0.5 ns)
    repair_timing -hold         6 hold buffers (margin 0.05 ns, setup margin kept)
    after repair (estimate)     setup +0.245 ns
    whole global route          727 nets touched, 65,467 rerouted
    detailed route              0 violations, 0 antenna misses
    flow's final report         setup +0.24 ns

Sign-off of the result (``rtp_partition_eco_4_timing``, ``signoff run
signoff/rtp_partition.toml --only parasitics,slack,electrical,clocks``)::

    setup  +0.073 ns (func and bist, slow); shift +0.701 ns
    hold   +0.039 ns (fast)
    electrical  28 of 28 items pass (the SRAM output included)
    clocks      15 of 15 items pass

The 0.17 ns between the ECO's estimate and sign-off is the cost of routing
every net again from its placement estimate; the 0.5 ns setup margin
covered it.

3. Top rounds
-------------

The top was rebuilt by ``make`` in an empty build folder on the views of
``rtp_partition_eco_4`` (``himlung_rtp_final_3``, 0 violations).  Sign-off's
extraction of it reads setup -1.536 ns and hold -0.058 ns, worse than the
previous base (-0.665 ns), with the worst path from the core reset
synchronizer to the result merger's port register.

The first round (``himlung_rtp_eco_3``) repaired on that extraction and
routed every signal net again from a whole global route::

    before (sign-off SPEF)      setup -1.536 ns, hold -0.058 ns
    repair_design               4 resized, 105 buffers in 105 nets; 1 queue SRAM output buffer
    repair_timing -setup        30 buffers, 1 removed, 152 resized (margin 0.5 ns)
    repair_timing -hold         91 hold buffers
    after repair (estimate)     setup +0.279 ns, hold +0.050 ns
    legalization                33,469 cells locked, largest move 25.9 um (597 um unlocked)
    detailed route              95, 4, 4, 0 violations over the antenna rounds

Sign-off of it (``himlung_rtp_eco_3_timing``)::

    setup       -0.919 ns on 2 endpoints: config_pending -> window filter clock gates of box 27
    hold        -0.045 ns on 1 endpoint (fast): hit queue write_pointer[4] -> mask SRAM A_ADDR[4]
    slew        5 pins, worst _24748_/B 2.607 ns (limit 2.507)
    capacitance 3 pins, worst u_seed_loader.part_data[51] 634.2 fF (limit 600)
    clocks      24 of 24 items pass

These nets were routed longer than their placement estimate.  Because
every net gets new wires in this mode, the extraction that the repair read
no longer holds after it.

A second round (``flow/himlung_rtp/eco2``, ``make eco2-himlung_rtp``)
repairs on sign-off's extraction of the first round and routes again only
the nets of the cells that it adds, resizes or moves.  A whole global route
gives every net guides, and detailed routing keeps the wires of the other
nets.  In ``himlung_rtp_eco2_1`` 894 nets were rerouted to 0 violations,
and sign-off (``himlung_rtp_eco2_1_timing``) reads::

    setup       +0.165 ns          hold        +0.049 ns
    electrical  29 of 29 items pass (with the pending rows removed)
    clocks      24 of 24 items pass
    parasitics  fail: clk_spine has no or partial parasitics (unrouted or open?)

The spine (``clk_spine``, four pins, among them the repeater
``wire22288`` of the base flow) was not among the touched nets, and its
cells did not move, yet its extraction is partial after this round and was
complete after the first.  Detailed routing may have ripped up and
rerouted part of it while it repaired its neighbours; this was not
confirmed.  One new cell also moved 626.7 um in legalization.  The eco2
variant is therefore not handed off, and the cause stays open.

4. Own checks on the first round
--------------------------------

``make -k handoff-check scan-flush gate-xcheck bist-gate flat-timing
clock-tree utilization latency ir-em`` on ``himlung_rtp_eco_3`` and
``rtp_partition_eco_4``:

======================  ================================================  ========
Check                   Result                                            Verdict
======================  ================================================  ========
Hand-off views          the top's flow and sign-off read the hand-off     pass
Scan flush              every chain of both levels                        pass
Four-state after reset  control outputs known                             pass
BIST on final netlists  clean run passes; planted faults named            pass
Hit latency             8 cycles                                          pass
IR and EM, workload     top 0.762% (VDD), partition 0.040%; both levels   pass
                        at 1.25 x 1.002%; worst via 43.4% (partition)
Utilization             partition passes; top's own area 44.3%            fail
Flat timing             func -0.916 ns, shift -2.236 ns, hold -0.045 ns   fail
Clock tree              skew 0.586 ns, insertion 3.866 ns (slow) on the   fail
                        ECO layout; two Metal2 legs of clk_west_pin
======================  ================================================  ========

Flat timing and the clock tree's timing read the top's routed base,
because the make targets did not name the hand-off netlist and SPEF.  The
targets now pass them.  Flat timing on the first round then reads setup
-0.916 ns in func (the two endpoints that sign-off also finds) and -2.236 ns
in shift on 1463 endpoints, from core_rst_n through the shift-mode reset
bypass to the partitions' flip-flop resets, and hold -0.045 ns.
