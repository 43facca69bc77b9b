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
