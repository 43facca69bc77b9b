First pass to GDS
=================

The runs named here are listed in ``runs.csv``.  Slack is at the slow corner
(1.08 V, 125 C) unless a row says otherwise.

1. Partition
------------

The partition's clock tree run on the old core (``rtp_partition_cts_1``) had
left five hit FIFO clock gate enables at -0.175 ns: ``in_valid`` comes late
from the pin and passed a six-bit compare of the write index before each
gate.  The write pointer became one-hot, so the enable passes one AND gate.
The core grew to 1759.20 x 1353.24 um for 54% after the tree, and the flow's
constraints leave ``test_se`` and ``test_mode`` free (mode ``flow``), because
with case analysis ``test_se`` fanned out to 9,120 pins unbuffered and the
shift paths got no hold repair.

Four routing attempts followed.  Each stopped on a different cause::

    rtp_partition_grt_1    GRT-0183 heap underflow on a clock net with the tree's NDR
    rtp_partition_route_1  25 -> 60 violations over the track store by iteration 22
    rtp_partition_route_2  0 violations, then DPL-0036: no site for 48 antenna diodes
    rtp_partition_route_3  0 violations, 0 antenna misses, WNS -0.69 ns after extraction

The fixes were the default rule on every clock net before global routing,
the three SRAMs in one row at the north edge (the histogram banks' nets had
crossed the track store between its Metal4 supply pins), and filler cells
after routing instead of before it.

Sign-off of ``rtp_partition_route_3`` (``rtp_partition_pass1``) passed 25
checks, among them DRC, LVS, antennas, IR drop, power (76.5 mW), gate-level
simulation, coverage and mutants, and failed four::

    slack       setup -1.160 ns, 80 endpoints: hit FIFO entry -> head mux -> pop -> read pointer
                hold -0.046 ns, 4 endpoints: track store holding register -> SRAM A_DIN (fast)
    electrical  332.8 fF on a histogram read register output (limit 300); test_so unbuffered
    structure   result_data bits 19:18 and 26:25 constant
    record      no row in runs/signoff.csv yet

The pop path was fixed in the RTL: the FIFO head is now a register of its
own, loaded on a pop with the next entry, so the pair sequencer's decision
starts at a flip-flop (bench 12 of 12, the unit check's cycle count and the
8-cycle hit latency unchanged).  The flow now repairs hold with a 0.15 ns
margin, electrical limits with 20% margins and setup after global routing
with 0.3 ns, puts antenna diodes on the global routes with a 30% margin,
and gives the scan outputs port buffers.  The constant result bits are
listed under ``[[allow]]`` with their reason.

The rebuilt partition (``rtp_partition_route_4``) routed clean.  Its
sign-off (``rtp_partition_pass2``) moved the setup miss to the new head
register's multiplexer (-1.167 ns, 108 endpoints), and found 22 slew and 9
capacitance misses on long nets and a recovery miss in shift (-0.267 ns,
``core_rst_n`` through the test bypass), none of which the flow's own
estimates had shown.  They are repaired on the routed database by a
scripted ECO stage (``flow/rtp_partition/eco``), which writes the ``eco``
variant that the top and sign-off use.

2. Top
------

The stock tree builder put the partitions, the SRAMs and the clock gates on
one macro tree and delayed the register tree by 6 ns to match the
partitions' 2.7 ns of internal insertion delay (``himlung_rtp_cts_1``:
setup -3.24 ns, hold -2.73 ns).  A tree built only on the top's register
nets (``-clk_nets``) left the window filter's gated flip-flops between 3.2
and 6.35 ns (``himlung_rtp_cts_2``).  The partitions' clock pins are now
taken off the clock net before the tree builder runs, the top's own tree is
built with buffers 500 um apart and without insertion delays, and the trunk
to the partitions is joined afterwards, with the later branch delayed to
the other.  In ``himlung_rtp_cts_4`` the top's registers lie between 3.18
and 4.74 ns, and seven buffers bring their mean to the partitions' 4.23 ns.

Global routing took four rounds::

    himlung_rtp_grt_1  79.38 um spine, density 0.60       12,320 congested gcells at iteration 5
    himlung_rtp_grt_2  151.20 um spine, density 0.60      12,509, in the middle of the column
    himlung_rtp_grt_3  density 0.35, queue SRAMs flat      6,666, beside the SRAMs; not converged
    himlung_rtp_grt_4  queue SRAMs upright                    267; overflow left on the channel

The spine carries about 400 wires at its west end, so it grew from 79.38
to 151.20 um (review finding R11).  Flat in a 780 um column, the queue SRAMs
cut the window filter in two and left a 60 um passage beside them, so they
now stand upright.  The remaining overflow lay on ``core_clk`` in the plain
channel, where a TopMetal1 strap pair took the trunk's tracks, and on
TopMetal1 in the column, where the leaf clock nets had no other vertical
layer.  The channel's strap pair is removed before global routing and the
clock nets use Metal4 to TopMetal1, after which global routing converged
with no overflow (``himlung_rtp_grt_5``).  Setup repair after global routing
then crashed in the router's pin access update (a segmentation fault in
``FlexPA::updateDirtyInsts``), so the top keeps the repair of its clock tree
stage only.

The top's worst setup path after the tree, -3.96 ns, runs from a
partition's ``hit_ready`` through the hit queue's ready logic to a clock
gate enable, where one ``sg13g2_o21ai_1`` drives about 1 mm of wire with a
3.9 ns transition.  Repair did not resize it.

The channel's strap pair is removed together with its via stacks and its
two pin stubs.  In the run that landed (``himlung_rtp_final``) the hook
removed the supply net's whole pin, which holds every pin shape, so the
pins were restored after routing from the clock tree database by a
one-off script, in the form that the committed hook now leaves them; no
wire changed.  Antenna repair on the global routes stopped with ANT-0008
after inserting jumpers, so the top repairs antennas after detailed
routing only, and the top's GDS merge now includes the partition's.

3. Sign-off and own checks
--------------------------

The ECO stage (``rtp_partition_eco_1``) took the partition's flow timing
from -0.727 to -0.12 ns and cleared its slew and capacitance misses.  Its
whole sign-off run (``rtp_partition_signoff``) passes 27 checks, DRC and LVS
among them, and misses setup by 0.671 ns on 28 endpoints, all into the
head register through its next-entry multiplexer.

The top's whole run (``himlung_rtp_signoff``) shows the cost of skipping
repair after global routing::

    slack       setup -11.03 ns (64 endpoints), hold -0.016 ns, ring_out output hold -0.042 ns
    electrical  70 slew, 28 capacitance, 18 fanout misses (ring clock root fanout 32)
    clocks      port register skew 0.742 ns (0.5), clock pin slew 391 ps at typical (150)
    lvs         stops on the partition, which is not signed off

Its structure and crossings misses were entries missing from the
configuration; with them listed, and with each partition's measured
78.56 mW as macro power, structure, crossings, power (324.4 mW) and IR drop
(0.716% against 0.96%) pass (``himlung_rtp_config``).

The own checks on the final netlists give the following figures.

======================  ================================================  ========
Check                   Result                                            Verdict
======================  ================================================  ========
Scan flush              10 chains, 41,363 flip-flops, traced = simulated  pass
Four-state after reset  control outputs known after 600 cycles            pass
Clock tree, flat        insertion 4.13 ns, skew 1.68 ns (slow)            fail
Flat timing             setup -11.00 ns func, -1.91 ns shift (slow)       fail
Utilization             partition 57.6%, top's own area 30.2%             fail
Current density         71.0% partition, 75.0% top (rail via stacks)      fail
======================  ================================================  ========

The next round is a timing ECO at the top (electrical repair, then setup)
and a tree with buffers at most 200 um apart for the ring clock, a head
multiplexer split over two stages of the partition's FIFO read side, and
wider rail via arrays or a denser TopMetal1 grid for current density.
