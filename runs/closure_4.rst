Views, the second top round and the shift reset bound
====================================================

This record covers the rebuild of both levels from an empty build folder
and three causes of misses found on the way.  The runs named here are
listed in ``runs.csv``.  Slack is at the slow corner (1.08 V, 125 C)
unless a line says otherwise.

1. Partition views and the clock port's driver
----------------------------------------------

The partition's timing views were written from the final SDC, which sets
``sg13g2_buf_4`` as the driving cell of every input, ``core_clk``
included.  ``write_timing_model`` counts that driver into every arc that
starts at the clock pin, so the views' clock tree paths and
clock-to-output arcs carried a buffer that the top does not have: the top
drives each partition's clock pin from its own ``sg13g2_buf_16`` and times
that stage itself.  The views are now written from a copy of the final SDC
without its ``set_driving_cell`` lines (``flow/flow.mk``, the views'
recipes at both levels).  On ``rtp_partition_eco_5`` the change gives:

======================================  ===============  ===============
Clock tree path of the view (ns)        Before           After
======================================  ===============  ===============
Slow, min (rise, fall)                  2.364, 2.380     2.112, 2.168
Slow, max (rise, fall)                  2.802, 2.845     2.550, 2.633
Fast, min (rise, fall)                  1.074, 1.079     0.985, 1.005
Fast, max (rise, fall)                  1.259, 1.274     1.169, 1.200
======================================  ===============  ===============

The LEF is unchanged, so the top's layout stages keep their inputs.  The
top's tree targets the partitions' insertion from the slow view, so its
branches are now balanced to the partitions without the extra driver
(``balance.tcl``: partition flip-flops at 3.805 ns in
``himlung_rtp_final_4``).

2. Resets in shift
------------------

Flat timing on the previous layouts read -2.236 ns in shift on 1463
endpoints: ``core_rst_n`` reaches the partitions' flip-flop resets directly
in shift, since each reset synchronizer passes its pin through under
``test_mode``, and the top's SDC bounded both reset pins to 7.27 ns in every
mode.  A first change bounded them to the shift period (50 ns) in shift,
and sign-off's ``sdc`` check failed it against the limit on
``set_max_delay`` (``limits/shift: set_max_delay: 50 (at most 7.27)``).
The shift procedure of the integration datasheet holds both resets high
while shifting, so the SDC now holds them at 1 by case analysis in shift,
as it holds ``test_mode`` and ``test_se``, and keeps the 7.27 ns bound in
every mode.  On the second round's layout ``--only
sdc,constrained,exceptions,slack,crossings`` then passes, and on the fifth
round's flat timing in shift has no failing endpoint (setup +4.764 ns at
the slow corner).

3. Top ECO rounds
-----------------

Every round repairs on sign-off's own extraction (``signoff run --only
parasitics``) of the round before it.  The first round and the rebuilt
base are ``himlung_rtp_final_4`` and ``himlung_rtp_eco_4``.

The second round of the previous record routed again only the nets it
touched, and sign-off then found ``clk_spine`` partly without parasitics,
although none of its cells had changed.  That round gives every net new
guides from a whole global route, and detailed routing kept the spine's old
wires, which may lie outside them.  The second round now routes every
signal and clock net again, as the first does, whose result sign-off
extracted completely.  The third round is the same with a margin of 35% on
slew and capacitance, since the second left three capacitance misses on
nets that it had only estimated.  A fourth round resizes cells only, on
the third round's extraction, and routes again only the resized cells'
nets and the eight nets of the clock trunk (those on the ``clock_trunk``
rule), so that every other wire keeps its extracted parasitics.

The rounds and sign-off's reading of each are given in the following
table (repair figures from the round's log, ``--only
parasitics,slack,electrical,clocks`` runs for the sign-off columns).

==================  ==========================================  =================  ==================================
Round               Repair                                      Sign-off before    Sign-off after
==================  ==========================================  =================  ==================================
``eco_4``           124 buffers in 114 nets (slew, cap,         setup -0.926,      setup -0.421, hold +0.002
                    fanout), 26 setup buffers, 151 resized,     hold -0.076
                    83 hold buffers; every net rerouted
``eco2_2``          54 buffers in 53 nets, 11 setup buffers,    as above           setup +0.006, hold +0.027;
                    2 removed, 11 resized, 11 hold buffers;                        3 capacitance misses (638.6 and
                    every net rerouted                                             619.9 fF against 600)
``eco3_1``          margin 35%: 104 buffers in 130 nets, 12     as above           setup -0.282 on 1 endpoint,
                    resized, 22 hold buffers; every net                            hold +0.005; electrical pass
                    rerouted
``eco4_1``          17 buffers for 9 fanout misses, 3 resized;  as above           setup -0.112 on 1 endpoint,
                    touched nets and clock trunk rerouted                          hold -0.001 on 1; electrical pass
                    (156 nets)
``eco5_1``          hold first (margin 0.03 ns), then sizing    as above           setup +0.360, hold +0.030;
                    only (margin 0.4 ns); 47 nets touched, 20                      every item passes
                    rerouted with the clock trunk
==================  ==========================================  =================  ==================================

Parasitics and clocks passed after every round.  Each whole reroute moved
the worst paths by several tenths of a nanosecond against the repair's
estimate (+0.312, +0.316 and +0.002 ns after repair), so the rounds do
not converge by themselves: the third round's own setup repair ended at
+0.002 ns against its 0.3 ns margin, behind ``sg13g2_buf_1`` repeaters
that its design repair had built for the hit broadcast (0.84 ns of slew
on ``fanout24296``), and the reroute left that path at -0.282 ns.

The first try of the fourth round stopped in the router's callback as the
first cell was resized (``grt::GlobalRouter::addDirtyNet`` from
``dbInst::swapMaster``, signal 11).  The rounds before it had inserted
cells before any resize and did not stop there.  Design repair therefore
ran first with no margin in the fourth round; it added 17 buffers for 9
fanout misses, which sign-off does not count (antenna diodes), and setup
repair then resized 3 cells to +0.159 ns.  In the fifth round design
repair found nothing, the first resize stopped the same way, and the
round now repairs hold first, which inserts cells, and resizes after it.
The cause inside the tool was not looked for.

The fourth and fifth rounds keep every wire that they do not touch, and
reroute the eight trunk nets with the touched ones.  Sign-off extracted
both completely, so the partial spine of ``himlung_rtp_eco2_1`` came from
its kept trunk wires, as supposed above.  The fifth round
(``himlung_rtp_eco5_1``) is the top that is handed off.

4. Clock trunk legs on Metal2
-----------------------------

The clock tree check finds ``clk_west_pin`` and ``clk_east_pin`` on Metal2
for 29 to 46 um on each side of their spine buffers.  The global route
itself gives these nets Metal2 guides across the spine (``route.guide`` of
``himlung_rtp_final_4``, guides from y 1389.6 to 1490.4 um at
x 1548.0 to 1555.2 um on Metal2, Metal4 only inside the partitions' pin
cells).  Over both columns lies a 6 um VDD strap on TopMetal1 whose via
stacks reach Metal1 on each of the spine's twelve VDD rails, with 6 um pads
on Metal2 to Metal5, so the trunk's Metal4 column at the partitions' clock
pins is blocked there.  The fix is in the top's grid (no TopMetal1 strap
over the clock pin columns, or no via stacks there inside the spine) and
needs the top rebuilt from its grid; it has not been made.

5. Whole runs and own checks
----------------------------

The whole run of the top on the fifth round (``himlung_rtp_signoff_5``,
with ``--record``) ends in SIGNOFF OPEN: 29 checks pass, and only the pair
rate goal stays open on its pending row.  The own checks on the same
layouts are given in the following table, with those of the first round's
layout (previous record) for comparison.

=====================  ===================================  ===================================
Check                  ``himlung_rtp_eco_3`` (before)       ``himlung_rtp_eco5_1`` (after)
=====================  ===================================  ===================================
Flat setup             -0.916 (func), -2.236 (shift)        +0.096 (func), +4.764 (shift)
Flat hold              -0.045                               -0.016 (1 endpoint, a queue SRAM
                                                            address; sign-off reads +0.030)
Flat skew (slow)       0.586                                0.748
Trunk legs on Metal2   42.12 and 23.10 um                   59.64 and 23.94 um
Top's own utilization  44.3%                                44.5%
IR drop (top)          0.762%                               0.742%
=====================  ===================================  ===================================

The flat skew rose although sign-off's clock checks (port register skew,
clock pin slew) pass: the top's registers now arrive 0.19 ns before the
partitions' on average.  The tree stage balanced the top's registers at
placement, with estimated parasitics and the late derate, to a target of
3.990 ns (``leaves.tcl``, all within 0.174 ns of it), which the slow view's
clock tree paths set.  After routing the flat check finds the top's
registers at a mean of 3.187 ns and the partitions' at about 3.38 ns
(midway between early and late).  The estimate thus overstated the top's
own tree by more than the partitions' insertion, and the smaller view
values moved the target 0.25 ns earlier than before.  This reading rests
on the stage logs and the flat report only; a balance against routed
arrivals was not tried.
