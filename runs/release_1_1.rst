Release 1.1
===========

Release 1.1 is tagged ``v1.1`` in the repository, on 2026-12-24.  It
delivers the partition after its timing ECO (``rtp_partition_eco_5``) and
the top after its sixth timing ECO round (``himlung_rtp_eco6_2``), with the
hand-off views that ``make handoff`` writes from them.  Against release
1.0 it adds the sixth round (clock pin access in the spine, early top clock
leaves buffered), flat checks that read the antenna diodes, the testbench's
partition symmetry sweep and the attempts on the pair rate
(``runs/closure_5.rst``, ``runs/workload.rst`` section 7).

1. Run from a clean checkout
----------------------------

``make -j2 signoff SIGNOFF_J=4`` was run in a fresh clone of ``c0adb54``
with an empty build folder, started at 09:32.  It rebuilt both levels to
GDS, the partition's ECO and the top's six ECO rounds included.  Every
stage that the working build folder also holds came out the same: the
partition's netlists and views, and the top's netlists of the base and of
every round, have equal SHA-1 sums in both folders.

The verdicts of its whole runs are given in the following table.  In the
clone the lock check was not applicable, since no locked limits lie
beside it; it passes in the working checkout.

=================  ================================  ==============  ==============================
Level              Run                               Verdict         Open
=================  ================================  ==============  ==============================
``rtp_partition``  clean checkout, ``c0adb54``       SIGNOFF PASS    none (29 pass, lock and 4
                                                                     others not applicable)
``himlung_rtp``    clean checkout, ``c0adb54``       SIGNOFF OPEN    goal ``pair_rate_vs_plan``
                                                                     0.933 against 0.98 (29 pass)
=================  ================================  ==============  ==============================

The top's run compared its 22 figures with ``runs/signoff.csv``, written
by ``himlung_rtp_signoff_6`` in the working checkout, and every figure
matched.  The release is not signed off, because the top's run is not
SIGNOFF PASS, so ``signoff run --release`` was not run at either level.

The own checks of the same run passed for the hand-off views, scan flush,
four-state check, BIST on the final netlists, flat timing (setup
+0.097 ns, hold +0.035 ns) and the clock tree (skew 0.663 ns, trunk met).
The next check, current density, depended on the whole runs in the
Makefile and started both again.  The repeat was stopped during the top's
second run, and the Makefile no longer has that dependency.  The
remaining checks were then run by hand in the clone, as listed in
section 2.

2. Checks after the stop
------------------------

The remaining checks were run in the clone on the same build folder, as
given in the following table.  The top's current density needs the
reports of its IR check, which the stopped repeat had cleared, so that
check was run again alone first (``signoff run --only ir``, which passed).

=====================  ===================================================  =======
Check                  Result                                               Verdict
=====================  ===================================================  =======
Current density        42.00% (partition), 30.58% (top) of the LEF limit    pass
Utilization            partition 53.9%; top's own area 44.6% against 52%    fail
Hit latency            8 cycles to every partition                          pass
IR and EM at the       top 0.748% (VDD), partition 0.040%; both levels at   pass
workload               1.25 x 0.986%
=====================  ===================================================  =======

3. Open items
-------------

Two items stay open, each with its attempts on record.

* The pair rate of the fixed workload, 0.933 of plan against 0.98, bound
  by the uneven split of pairs over the partitions (``runs/workload.rst``,
  sections 2 and 7).
* The top's own utilization, 44.6% against 52%, because the narrower
  column of a 1.5:1 die did not route (``runs/floorplan_3.rst``).

The README lists these with every other open point, and
``signoff/pending`` holds their rows.  CI (``.ci/run``) passed in a fresh
clone with an empty HOME on ``08ccca8`` in 23 minutes 35 seconds.
