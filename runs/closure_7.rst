Top closure of the configuration change
=======================================

This record covers the top's timing ECO on the routed base
``himlung_rtp_stage_4`` (layout of commit ``b2ec838``) and the views of
``rtp_partition_eco_9``, from the stop of ``himlung_rtp_eco_4`` (run record
"Partition closure of the configuration change", sections 4 to 6) to the
hand-off layout ``himlung_rtp_eco2_5`` of a second round.  The runs named
here are listed in
``runs.csv``.  Slack is at the slow corner (1.08 V, 125 C) unless a corner
is named.

1. Diodes and the router's DRT-1231 stop
----------------------------------------

The earlier record left two stops of the ECO's detailed routing: after an
antenna round of ``repair_antennas`` following the route (63 violations,
103 diodes; the route started from 3,010 violations and one worker ran on
alone at 53), and with diodes from ``repair_antennas`` on the ECO's global
route (82 violations, 116 diodes; DRT-1231, "pin does not have access
point", on six pins).  It named as the likely cause, not checked, cells
moved next to the new diodes with their old wires kept.  That cause was
checked here and is not it:

- With every placed cell locked while ``repair_antennas`` ran on the global
  route (``himlung_rtp_eco_5_try1``, commit ``1f3da3a``, stopped by hand
  at the start of the detailed route), 116 diodes went in and none of the
  34,047 held cells moved.
- With the nets of each new diode and of every standard cell within one
  site of it cleared as well (``himlung_rtp_eco_5_try2``, commit
  ``f3f5ae9``), the router stopped with DRT-1231 on the same six pins.
- The database before that route was written for inspection
  (``exp_eco5_pre_route``, a copy of the script outside the tree).  The
  six cells had not changed or moved, their nets kept the wires that
  sign-off had extracted, no new, resized or moved cell lay within 3 um of
  any of them, and no run of abutting cells that holds one of them held a
  changed cell.
- Reading the router's messages back and clearing the nets of the named
  pins, the route was tried again from that database: the tries named 6,
  1 and 1 pins, and the third stopped the session.  Clearing every net of
  the named cells in the ECO itself (``himlung_rtp_eco_5_try3``, commit
  ``f49de5b``), four tries named 6, 1, 1 and 7 pins, each try other pins
  than the one before, and the run was stopped by hand in the fifth.
- With design repair off and the diodes on the global route
  (``exp_eco5_no_design_repair``, scripts outside the tree), the route
  stopped with DRT-1231 on the first two of the same pins.  With design
  repair on and no diodes on the global route (``himlung_rtp_eco_5``), it
  did not stop.

So the stop follows the diodes that ``repair_antennas`` put in on the
global route, on pins away from them; why the router then finds no
access point on those pins was not found.  ``repair_antennas`` legalizes
its diodes with the detailed placer in either mode.

The ECO's antenna rounds now place their own diodes
(``flow/himlung_rtp/eco/eco_timing.tcl``).  Each round reads the report of
``check_antennas``, puts one ``sg13g2_antennanp`` on the nearest free
sites beside each gate pin over the ratio (in the pin's row or up to four
rows away, clear of every cell, of the SRAMs and partitions by 2 um and of
hard blockages), connects it, gives the changed nets guides by incremental
global routing and clears only their wires.  No cell moves.  One diode's
diffusion area (2.0154 um2) raises the technology LEF's cumulative ratio
limit on each metal from 200 to over 40,000.  On the trial layout of the
earlier record (``exp_antenna_trial``, the same procedures outside the
tree), one round put 71 diodes beside the 71 gates of the 63 nets over
the ratio, the route went from 1,525 violations to 0 in seven iterations,
and ``check_antennas`` then found no violation.  The wrapper that tries
the route again after DRT-1231 stays in the script; in
``himlung_rtp_eco_5`` it was not needed.

2. The ECO stage
----------------

``himlung_rtp_eco_5`` (commit ``4177583``) read sign-off's extraction of
the base, setup -0.757 ns and hold -0.024 ns, and made these repairs:

======================================  =========================================
Step                                    Result
======================================  =========================================
SRAM inputs under the hold margin       7 delay cells of their own
Design repair (now on)                  4 slew, 20 fanout and 17 capacitance
                                        violations; 45 buffers in 40 nets
Hold repair                             175 delay cells, estimate +0.060 ns
Setup repair, sizing only               7 cells resized, estimate -0.114 ns
Nets routed again                       2,078 of 2,321 touched nets
Detailed route                          13,653 violations, 0 in the
                                        seventh iteration (9 min 53 s at 8
                                        threads)
Antenna round 1                         80 gates on 77 nets, 80 diodes; route
                                        to 0 violations (6 min 45 s)
Antenna round 2                         8 gates on 3 nets, 8 diodes; route to
                                        0 violations (5 min 02 s)
After the rounds                        ``check_antennas``: 0 nets
======================================  =========================================

The setup estimate is the path of ``core_rst_n`` to the merger's reset
pins in the flow's mode, as in the earlier record, section 4.  Design
repair now runs because the trial sign-off found six slew pins and one
capacitance pin on nets that the base's own repair had left
(``himlung_rtp_signoff_9_trial``).  It also counts the antenna diodes
toward the fanout limit, which sign-off does not, and so buffers those
nets too.

3. The clock pin over the slew limit
------------------------------------

The trial sign-off's clock slew miss, 151.12 ps against 150 ps at the
typical corner at ``u_hit_dispatcher.current_y[14]``, is on net
``clk_slew_net21064`` (a ``buf_16`` of the tree driving four flops 400 to
540 um away).  None of its cells changed in the trial's ECO, yet the
router laid the net out again: its DEF wiring has 45 lines in the base
and 104 in the trial, on Metal4 and Metal5, with 137 fF of wire.  A
session on sign-off's extraction of the trial (a script outside the
tree) read 151 ps at typical and 182 ps at slow there; on the base's
extraction the ECO's own timing read 120 ps at slow, so a rule on the
base extraction cannot find the net.  A rule that put such nets on the
trunk's wider rule before repair (commit ``1f3da3a``) found none and was
taken out.  On the flow's own extraction of ``himlung_rtp_eco_5`` the
same session read 127 ps at worst on a register clock pin at typical,
and sign-off of the hand-off layout reads 126.97 ps (section 6).

4. Partition power at the top
-----------------------------

The top's sign-off counts each partition at the power that its
configuration states.  It now states 81.383 mW, the figure of
``rtp_partition_signoff_10``; ``make macro-power`` passes at +0.00%.  The
former 80.095 mW was that of ``rtp_partition_signoff_7``.

5. The second ECO round
-----------------------

Sign-off of ``himlung_rtp_eco_5`` (``himlung_rtp_signoff_10``,
stopped by hand once the second round was ready, not recorded) passed
26 checks before it was stopped, antennas, slack, clocks, parasitics,
routing, power, IR, LVS and mutants among them, with DRC, levels and goals
not finished.  Electrical failed on one net::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst
      u_result_merger.input_word[15]$_DFF_P_/D 2.606 ns (at most 2.507),
      diode_load_52/A 2.606 ns (at most 2.507)

The net, ``part_result_data[15]``, runs 1.4 mm from partition 0's output
to the merger.  None of its cells changed in the round.  On sign-off's
extraction of the base it had 1.336 ns at the merger; the round's router
laid it out again (37 DEF lines in the base, 22 after the round), and it
extracted at 405 fF of wire and 2.606 ns.  Design repair had buffered the
three nets of this kind that the trial's sign-off had named (those of
``input_word[5]``, ``[17]`` and ``[19]``), which it saw over the limit on
the base.

The second round (``flow/himlung_rtp/eco2``) repairs the first round's
layout on sign-off's extraction of it, with the first round's
procedures, hold and setup margins of 0.03 and 0.1 ns, and design repair.
Its first try (``himlung_rtp_eco2_5_try1``, commit ``1ed8538``) kept the
trunk's wires.  It read the flow-mode setup at -0.015 ns and hold at
+0.047 ns, inserted 9 buffers in 12 nets, resized one cell, routed 277
nets to 0 violations and put 6 diodes on 5 nets.  Its sign-off run
(``himlung_rtp_signoff_11_try1``, stopped by hand) passed electrical,
slack, clocks and antennas, and failed parasitics::

    fail slow_1p08V_125C: 5 of 32896 loaded nets have no or partial
      parasitics (unrouted or open?): core_clk, clk_partition_late_net21096,
      clk_partition_late_net21092, clk_east_pin, clk_spine

as a touched-only round had done on ``clk_spine`` before the trunk was
routed again in every round.  The second round now routes the trunk
again, as the first does.

6. Sign-off of the hand-off layout
----------------------------------

The second round with the trunk routed again (``himlung_rtp_eco2_5``,
commit ``5ad0ced``) made the same repair as its first try, routed 296 of
309 touched nets from 5,975 violations to 0, and put 9 diodes on the 8
nets that were then over the ratio; after their route ``check_antennas``
found none.  Its whole ``signoff`` run, recorded in ``signoff.csv``
(``himlung_rtp_signoff_12``, excerpt in ``himlung_rtp_signoff_12.txt``),
gives SIGNOFF PASS with 30 checks passing.  The table compares it with the
trial of the earlier record.

=========================  ===================  =====================
Sign-off                   Trial (eco_4 trial)  ``himlung_rtp_eco2_5``
=========================  ===================  =====================
Setup, slow                +0.247 ns            +0.229 ns
Hold, fast                 +0.057 ns            +0.044 ns
Nets over the antenna      63                   0
ratio
Slew pins over, slow       6 (2.705 ns)         0
Capacitance pins over      1 (608.7 fF)         0
Clock slew, typical        151.12 ps            126.97 ps
Power at the workload      331.77 mW            336.919 mW
Whole run                  FAIL                 PASS
=========================  ===================  =====================

The own checks on the hand-off layout (``own_checks_eco2_5``) pass except
the two that are listed: the top's own utilization, now 45.8% with the
repair buffers and diodes, and the hit latency.  Flat timing gives setup
+0.081 ns and hold +0.044 ns, and the flat clock tree a skew of 0.622 ns
and an insertion of 4.512 ns at the slow corner, against 0.7 and 5.1 ns.

The top was closed with two ECO rounds on its routed base, against the
single stage that the design review's finding W2 set as its fix.  The
first round's router lays out again nets that the round did not touch,
and the second round repaired the one of them that came out over a limit.
``make strict-antenna``, the project's antenna check that credits only a
diode on the net itself, fails on the partition's layout
(``strict_antenna_eco_9``): 4 gate shapes inside the SRAM of histogram
bank 1, 51 um above its B port address pins, at 253.9 and 226.7 against
200, above the bar of 220.  The nets of those pins carry no diode of
their own; the kit's deck credits a diode joined through a higher metal,
and sign-off's antenna check passes.  The top's GDS, which holds the
partitions' layouts, has 22 gate shapes over 200 and 6 above 220
(``strict_antenna_eco2_5``), the worst at 254.0 inside the queue's mask
SRAM (``u_hit_queue.u_mask_sram.u_macro``).  Both rows stand in
``signoff/pending``.

After the ECO scripts' comments were corrected (commit ``19f01de``, no
command changed), both rounds were run again by ``make eco2-himlung_rtp``.
The first round's DEF, netlist, SPEF and GDS came out identical to those
of ``himlung_rtp_eco_5``, and the second round's DEF, netlist, SPEF and
SDC identical to those of ``himlung_rtp_eco2_5``; its GDS differs only in
the time stamps of the library and of its 418 structures.
