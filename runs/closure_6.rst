Partition closure of the configuration change
=============================================

This record covers the partition's timing ECO and the top's detailed
routing on the layout of commit ``b2ec838``.  The runs named here are
listed in ``runs.csv``.  Slack is at the slow corner (1.08 V, 125 C).

1. A row of rebuffer cells
--------------------------

The first ECO (``rtp_partition_eco_6``) read -0.676 ns on sign-off's
extraction of the routed base and estimated +0.378 ns after its repair.
Sign-off then measured -0.487 ns on 10 endpoints of solver lane 0
(``rtp_partition_signoff_8``).  The repair's buffering had strung 24
``sg13g2_buf_1`` cells in a row from one ``or2`` output, 3.0 ns of delay
ahead of the lane's third-stage operand::

    _49956_/X (sg13g2_or2_1)            3.5898
    rebuffer31263/X (sg13g2_buf_1)      3.7274
    ...                                 (22 more)
    rebuffer31238/X (sg13g2_buf_1)      6.6129
    r3_operand[0]$_DFF_P_/D            10.1749   slack -0.4870

The routed base itself held no such row.  Its 235 rebuffer cells come
from the clock tree and global route repairs and stand alone or in pairs.
A session on the routed base with sign-off's extraction (a script run
by hand and not kept in the tree) estimated these repairs, each followed
by the ECO's slew and capacitance repair:

==========================  ==================  ==================  ==============
Start of the repair         Without buffering   Then with           Rebuffer cells
                                                buffering           at the end
==========================  ==================  ==================  ==============
routed base, no repair      -0.676 ns                               235
225 rebuffer cells removed  +0.177 ns           +0.372 ns           102
rebuffer cells kept         +0.276 ns           +0.323 ns           260
==========================  ==================  ==================  ==============

The ECO now repairs setup by sizing, pin swaps and cloning only.

2. Every net routed again
-------------------------

The second ECO (``rtp_partition_eco_8``) repaired without buffering,
estimated +0.276 ns and, as before, routed every signal net again from a
whole global route.  Sign-off (``rtp_partition_signoff_9``, stopped after
its slack check) measured -0.141 ns on one endpoint, with every check
before it passing::

    _84907_/Y (sg13g2_a221oi_1)         7.6305
    _84911_/Y (sg13g2_nand3_1)          9.1294   131 fF, slew 1.774 ns
    lane 3 r1_addend[8]$_SDFF_PN0_/D    9.1664   slack -0.1409

No repair had touched that net.  Its driver sits 262 um from the flop in
the same row, and the net extracted at 64 fF on the routed base and at
115 fF after the new route, so the repair had judged it on wires that the
ECO then threw away.  The ECO now routes again only the nets of the cells
that it adds, resizes or moves (``flow/scripts/eco_touched.tcl``, the
script of the top's ECO), and every other net keeps the wires that
sign-off extracted.  The script that routed every net,
``flow/scripts/eco_timing.tcl``, stays in the tree outside the build; it
produced ``rtp_partition_eco_6`` and ``rtp_partition_eco_8`` at commits
``b2ec838`` and ``563c33c``.

The third ECO (``rtp_partition_eco_9``, commit ``26d50b3``) made the same
repair as the second and routed 525 nets again.  Its whole sign-off run
gives SIGNOFF PASS (``rtp_partition_signoff_10``, excerpt in
``rtp_partition_signoff_10.txt``).

=========================  ===========  ===========  ===========
Sign-off, slow and fast    eco_6        eco_8        eco_9
=========================  ===========  ===========  ===========
Setup                      -0.487 ns    -0.141 ns    +0.307 ns
Endpoints missing setup    10           1            0
Hold                       +0.042 ns    not run      +0.065 ns
Power at the workload      81.391 mW    not run      81.383 mW
Whole run                  FAIL         stopped      PASS
=========================  ===========  ===========  ===========

The routed partition of ``rtp_partition_eco_9`` is drawn in
``rtp_partition_routed.png`` (``flow/scripts/layout_picture.py``, SRAMs
grey, cells coloured by unit).

3. The top's detailed routing
-----------------------------

The top's first detailed route (``himlung_rtp_stage_3``) ended with 0
violations.  The flow then repaired antennas after routing: 336
violations and 529 diodes in the first round, then a clean route; 20
violations and 54 diodes in the second round, after which the router
stopped making progress in its third iteration::

    [INFO DRT-0195] Start 3rd guides tiles iteration.
        Completing 80% with 48 violations.

The same stop came at 8 and at 4 threads and with router seeds 1 and 2,
each time at 48 violations (Metal2 and Metal3 shorts).  The top's route
stage now makes one round of antenna repair
(``flow/himlung_rtp/route/stage.mk``), and the violations left after it go
to the ECO stage, which repairs antennas in up to three rounds after its
own routing.

With one round (``himlung_rtp_stage_4``, commit ``7441148``) the route
stage ended with 0 violations after the round's route, and 20 nets over
the antenna ratio went on to the ECO stage.

4. The top's ECO stage
----------------------

The top's ECO (``himlung_rtp_eco_4``) read sign-off's extraction of that
base on the views of ``rtp_partition_eco_9``: setup -0.757 ns and hold
-0.024 ns.  It gave 7 SRAM inputs a delay cell of their own, added 175
hold delay cells and resized 8 cells, and estimated setup -0.116 ns and
hold +0.053 ns.  The setup figure is on ``core_rst_n`` through the reset
bypass multiplexer to the result merger's reset pins, in the flow's mode,
where the test ports are free::

    core_rst_n (in)                       4.331   input external delay 4.303
    _15326_/X (sg13g2_mux2_2)             4.651
    place19235/X (sg13g2_buf_16)          5.553   597 fF
    place19234/X (sg13g2_buf_16)          6.421   242 fF
    part_ready[3]$_DFF_PN0_/RESET_B       7.151   max delay 7.27, slack -0.089

(the base before repair, from a session on sign-off's extraction).  The
repair resizes only, so it cannot split those nets.

The ECO routed its 1298 touched nets to 0 violations.  Its first antenna
round found 63 violations, and the route after it reached 53 violations
in its third iteration, where one router thread ran on alone for over ten
minutes while the others waited::

    [INFO DRT-0195] Start 3rd guides tiles iteration.
        Completing 90% with 53 violations.

The run was stopped.  A trial with the same repair and no antenna round
(``himlung_rtp_eco_4_trial``), from a copy of the scripts outside the
tree, routed to 0 violations.  Its layout keeps the antenna violations and
is not handed off.

5. Trial sign-off of the top
----------------------------

A whole ``signoff`` run on the trial layout, without ``--record``
(``himlung_rtp_signoff_9_trial``), was made to see what else the new top
misses (excerpt in ``himlung_rtp_signoff_9_trial.txt``).  Slack passes in
every mode and corner (setup +0.247 ns, hold +0.057 ns), and so do DRC,
LVS, IR, power (331.77 mW), the bench, gate-level simulation, mutants and
levels.  Three checks of the layout fail, and the record check fails
because the run did not record:

- antennas: 63 nets over the ratio, such as ``_00290_`` on Metal3 at
  ``u_result_merger.u_port.out_data[19]`` (207.48 against 200);
- electrical: six pins over the slow corner's slew limit of 2.507 ns, up
  to 2.705 ns at ``u_result_merger.input_word[19]`` and the diode beside
  it, on result words that come from the partitions, and
  ``u_hit_dispatcher.part_x[13]/Q`` at 608.7 fF against 600;
- clocks: ``u_hit_dispatcher.current_y[14]`` and one other clock pin at
  151.12 ps of slew against 150 ps at the typical corner.

The top's ECO keeps design repair off (``flow/himlung_rtp/eco``), so the
slew and capacitance misses of the routed base stayed.  The next round
needs antenna diodes that the router can finish, design repair or a
buffer on those seven nets, and one leaf clock buffer a size larger.

6. A second trial of the top's ECO
----------------------------------

A further trial (``himlung_rtp_eco_4_trial3``, scripts outside the tree)
turned the ECO's design repair on and put the antenna diodes in on the
ECO's global route, ahead of its detailed routing.  Design repair found 4
slew, 20 fanout and 17 capacitance violations and inserted 45 buffers in
40 nets, and the estimate stayed at -0.114 ns.  Antenna repair on the
global route found 82 violations and inserted 116 diodes, without jumpers.
Detailed routing then stopped at once::

    [ERROR DRT-1231] Pin clkbuf_leaf_75_core_clk/X does not have access point
    Error: top_eco_trial3.tcl, 28 DRT-1231

on six pins, among them two clock buffers.  The likely cause, not
checked, is that the diodes were placed beside cells whose wires were
kept, so that their pins lost every access point.  Taking the wires off
the nets of every cell next to a new diode before detailed routing is the
step to try next.
