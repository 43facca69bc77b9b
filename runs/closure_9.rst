Clock pins at the typical corner and the trunk's layers
=======================================================

This record covers the stage that holds every clock pin to the clock slew
limit at the typical corner on each routed layout, the trunk's layers in
the ECO rounds, and the layouts and sign-off runs that follow from them.
The runs named here are listed in ``runs.csv``.  Slack is at the slow
corner (1.08 V, 125 C) unless a corner is named.

1. Clock pins at the typical corner
-----------------------------------

Sign-off's clocks check holds every clock pin to 150 ps of slew at the
typical corner.  On ``himlung_rtp_eco2_7`` it failed on
``u_seed_loader.u_skid.tail_data[61]`` at 170.5 ps
(``himlung_rtp_signoff_14``).  The tree builder had put that register on
the leaf ``clknet_4_9__leaf_u_seed_loader.u_skid.tail_clk``, whose buffer
stands at (327, 2381) um, 771 um from the register at (321, 1610) um and
230 um from the leaf's other three registers; the clock gate that feeds
the tree stands beside the register.  The tree's own slew repair
(``flow/himlung_rtp/cts/leaves.tcl``) reads the slow corner with placement
parasitics and found it within 150 ps.  After the first ECO round put a
diode at the register's clock pin and routed the net again, the pin read
170.5 ps; on ``himlung_rtp_eco2_6`` it had read 145.77 ps.  No step after
the tree measured clock pins at the typical corner: the ECO rounds load
the slow and fast corners only and repair no clock net.

Each ECO round of both levels (``flow/scripts/eco_touched.tcl``) now
measures the layout that it reads and then its own
(``flow/scripts/clock_slew.tcl``).  The round writes its database to a
second session with the typical corner alone, which extracts it with the
flow's extraction rules, the nominal rules that sign-off reads for the
typical corner, and measures every register, latch, macro and clock gate
clock pin.  Ahead of its repair, the round gives each clock pin over 140
ps a ``sg13g2_buf_8``: halfway along the wire when the pins lie more than
300 um from their driver, else at their centre, or beside a driver that
is not a ``buf_8`` or ``buf_16``.  The buffer is then legalized, timed and
routed with the round's other changes and the trunk.  Nets that the
extraction finds open (partial parasitics, named by the timer's
annotation report) are routed again too.  After its routes the round
measures its own layout, and a clock pin over 140 ps or an open stops it.
The first round covers the routed base and the second round the first.
The extraction runs in a session of its own because it re-encodes the
wires that it reads: in one session, the detailed router then stopped on
non-orthogonal wires of untouched nets (DRT-1010).

A stage of its own after each routed database was tried first
(``flow/scripts/clock_routes.tcl`` at commits ``b55f8b6`` and ``c85fddf``,
removed at ``9e6520f``).  It inserted the buffer, routed the few changed
nets and measured again.  On the top's base it put one buffer for
``u_seed_loader.u_skid.tail_data[61]`` (142.0 ps; 119.8 ps worst after), but
its detailed routes laid nets that kept their wires again:

* after a whole global route with every kept net's guides put back, two
  trunk nets that kept their wires, ``core_clk`` and ``clk_east_pin``,
  came out open (sign-off's extraction of that base failed on their
  partial parasitics);
* with the trunk routed again under its earlier guides, the base passed,
  but after the first ECO round (163.9 ps at ``u_window_filter.out_y[14]``)
  ``clk_spine`` ran 24.00 um on Metal3 on each of three tries;
* with incremental global routing instead (a test on a copy of the first
  round's layout), the route of the antenna repair's one diode laid
  ``core_clk`` 36.54 um on Metal2 and ``clk_spine`` up to 39.36 um on
  Metal3.

None of those layouts is used.  The ECO rounds route the trunk again in
any case, so the buffers now go in there.

On a copy of ``himlung_rtp_eco2_7`` the measurement read 170.504 ps at
that pin, where sign-off read 170.5 ps.  It measures 5,648 clock pins:
5,555 register, latch and macro clock pins (the four partitions' clock
pins among them) and 93 clock gate pins.  Sign-off counts 5,547 clock
pins; the difference was not broken down.

2. The trunk's layers
---------------------

``make clock-tree`` failed on ``himlung_rtp_eco2_7`` because the second
ECO round laid ``clk_spine`` 42.72 um and 31.20 um on Metal3 at y = 1502
um.  The round routes the trunk again with its other changed nets, after
a global route of the whole design.  That global route gave the spine new
guides: up on Metal4 inside the plain channel (x = 2412 to 2419 um) to y =
1498 um, then east on Metal5.  The first round's guides had run the spine
east on Metal5 at y = 1433 to 1440 um and up on Metal4 at x = 2578 um.
On the second round's guides the detailed router laid the spine on Metal3
from the channel to x = 2462 um on every try: routed again alone with
every other net kept, 43.68 um on Metal3; with the 59 nets that had wires
on Metal4 or Metal5 inside the spine's guides held out of the router, the
same 43.68 um.  With the first round's guides put back on the spine, the
router laid it on its layers at the first try (a test on a copy of the
database, not used further).

``flow/scripts/route_checks.tcl``, called by each ECO round, now

* keeps the trunk's guides through each ECO round's global route, so that
  the trunk is routed again under the guides of its last route;
* after each round's routes, finds every trunk run over 20 um below
  Metal4 (the bounds of ``make clock-tree``) and routes the trunk nets
  that have one again, from the second try with the nets in their way held
  out until the trunk is routed, at most three times, else stops the
  round.

In every test above where the spine came out on Metal3, the retries,
alone or with the nets in the way held out, gave the same runs again: the
guides decide, and the retries stand only as a last try before the round
stops.  Nothing here keeps the detailed router from laying the trunk off
its guides when other nets change around it; a round that does so stops.

3. The layouts
--------------

The partition's base and ECO round were run again at commit ``c85fddf``
(``rtp_partition_eco_10_rebuild2``).  The measurement found 9,444 clock
pins, worst 112.9 ps on the routed base and 113.5 ps after the ECO round,
and repaired nothing, and the partition has no trunk net.  DEF, netlist,
SDC, LEF, the three Liberty views and the SPEF (but its ``*DATE`` line)
came out identical to those of ``rtp_partition_eco_10``; the GDS was
written anew.  The partition's scripts changed again at ``9e6520f`` (the
measurement moved into the round); the working build's partition was
not run with that version, and the stamps of its final and ECO stages
were held with ``make -o`` for the top's runs and the own checks.  On the
partition the new version inserts no buffer (worst 113.5 ps, against the
target of 140 ps).

The top's base is that of ``himlung_rtp_stage_6``.  Its rounds at commit
``9e6520f``, on the partition's views above (the top's build was given
the partition's views stamp as current with ``make -o``; the views are
identical to those the stamp names):

======================================  =========================================
Round                                   Result
======================================  =========================================
1 (``himlung_rtp_eco_8``), on the       setup -0.074 ns, hold -0.052 ns on the
base's extraction                       extraction; 142.0 ps at
                                        ``u_seed_loader.u_skid.tail_data[61]``,
                                        one clock buffer halfway along its leaf
                                        wire; 11 SRAM input delay cells; 58
                                        design repair buffers in 40 nets; 58
                                        hold buffers; 3 resized (estimate
                                        +0.049 ns, hold +0.060 ns); 2,382 of
                                        2,641 touched nets routed again to 0
                                        violations, the trunk under the base's
                                        guides; antenna rounds of 48 and 1
                                        diodes; trunk on its layers; 125.6 ps
                                        worst over 5,648 clock pins after
2 (``himlung_rtp_eco2_8``), on round    setup -0.112 ns, hold +0.036 ns; 125.6
1's extraction                          ps worst, no clock buffer; 11 design
                                        repair buffers in 13 nets; 2 setup
                                        buffers (estimate +0.360 ns); 309 of
                                        326 touched nets routed again to 0
                                        violations; one antenna round of 6
                                        diodes on 2 nets; trunk on its layers;
                                        127.4 ps worst after
======================================  =========================================

The first round's measurement of the base named 7 nets as open.  It runs
after the round's own edits (``flow/himlung_rtp/eco/edits.tcl``), whose 11
delay cells at SRAM inputs had changed those nets: each of the 7 drives
SRAM inputs of the queue.  They were routed with the round's other
changes in any case.  That the measurement comes after the edits was
found after the runs; it stands as it is.

4. Sign-off
-----------

The partition's whole run ``rtp_partition_signoff_13`` (commit
``8188d2e``) on the GDS written at ``c85fddf`` gives SIGNOFF PASS, 29
checks, with the figures of ``rtp_partition_signoff_12``: setup +0.298 ns,
hold +0.026 ns, 81.392 mW, IR 0.055%, clock pins at most 113.5 ps.  It ran
beside the top's ECO rounds.

The top's whole run was made after the partition's had finished, and
beside no other sign-off run of this build folder, so that its LVS and
levels checks read a finished partition run on the same GDS.  The own
checks and the clean checkout's build (section 5) ran beside it.  A
first start at ``4ad0ec4`` was stopped after its clocks check failed on
``signoff/pending``: the row of the clock pin had nothing under it any
more, and the command fails such a row.  With that row and the trunk's
row removed (``409cdeb``), ``himlung_rtp_signoff_15`` gives SIGNOFF PASS,
30 checks: setup +0.331 ns (slow), hold +0.031 ns (fast), clock pins at
most 127.4 ps at the typical corner, 336.367 mW, IR 0.771%; DRC, LVS and
levels pass, and the mutant survivors are 31 and 101, as before.

The own checks of ``make signoff`` on these layouts (``own_checks_eco2_8``,
with ``make -o`` on the partition's final and ECO stamps and the top's
stamp of the partition's views): ``clock-tree`` passes (skew 0.681 ns,
insertion 4.036 ns at the slow corner; every trunk net on the rule and
every run over 20 um on Metal4 or above); ``flat-timing`` passes (setup
+0.183 ns, hold +0.026 ns); ``strict-antenna`` passes (worst 211.1, none
above 220); ``ir-em`` passes (top 0.738%, partition 0.055%, both at 1.25
times the workload 0.991%; current density at most 35.67% of the LEF
limit); ``current-density`` (35.64% and 35.21%), ``macro-power``
(-0.00%), ``handoff-check``, ``scan-flush``, ``gate-xcheck`` and
``bist-gate`` pass.  ``utilization`` fails on the top's own area (45.7%,
listed) and ``latency`` on the hit latency (23 cycles, listed).

5. A clean checkout
-------------------

``make -j2 signoff`` was started in a clean checkout of ``9e6520f`` with an
empty build folder (``clean_9e6520f``), at nice 10, at the same time as the
top's rounds in the working build.  It built the partition from synthesis
to its views in 1 h 25 min, and its DEF, netlist, SDC, SPEF (but its
``*DATE`` line), LEF and three Liberty views are identical to those of the
working build's ``rtp_partition_eco_10``.  The top's routed base followed
in 1 h 56 min (synthesis to its final report), with DEF, netlist, SDC and
SPEF identical to those of ``himlung_rtp_stage_6``, the working build's
base, and the top's two ECO rounds with DEF, netlist, SDC and SPEF
identical to those of ``himlung_rtp_eco_8`` and ``himlung_rtp_eco2_8``,
and the top's LEF and three Liberty views identical too, 2 h 36 min after
the start.  Its partition round, at the version of ``9e6520f``, read
112.9 ps before and 113.5 ps after and inserted nothing.  Its top's whole
run had started when this record was written; it cannot give SIGNOFF
PASS (below), and the own checks were still ahead.  At ``9e6520f``
``signoff/pending`` still held the two rows that ``409cdeb`` removed, so
its top run would fail the clocks check on the row with nothing under
it.

6. What is open
---------------

* No ``make signoff`` from a clean checkout has run to its end on these
  layouts (section 5).
* Each round measures its input layout after its own edits, so the
  top's first round named as open the 7 nets that its SRAM input delay
  cells had changed (section 3).
* The detailed router can still lay the trunk off its guides when other
  nets change around it; the round then stops (section 2).
* The top's own utilization (45.7%) and the hit latency (23 cycles) stay
  missed and listed, and the top is closed with two ECO rounds against
  design review W2's one.
