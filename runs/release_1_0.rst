Release 1.0
===========

Release 1.0 is tagged ``v1.0`` in the repository, on 2026-12-24.  It
delivers the partition after its timing ECO (``rtp_partition_eco_5``) and
the top after its fifth timing ECO round (``himlung_rtp_eco5_1``), with the
hand-off views that ``make handoff`` writes from them.

1. Verdicts
-----------

The verdict of each level's last whole ``signoff`` run is given in the
following table.

=================  ==========================  ================  =====================================
Level              Run                         Verdict           Open
=================  ==========================  ================  =====================================
``rtp_partition``  ``rtp_partition_signoff_5``  SIGNOFF PASS      none (30 pass, 4 not applicable)
``himlung_rtp``    ``himlung_rtp_signoff_5``    SIGNOFF OPEN      goal ``pair_rate_vs_plan`` 0.933
                                                                  against 0.98 (29 pass)
=================  ==========================  ================  =====================================

The release is not signed off, because the top's run is not SIGNOFF PASS.
``signoff run --release`` was therefore not run at either level.

2. Own checks
-------------

The own checks ran on the delivered layouts (``make -k handoff-check
scan-flush gate-xcheck bist-gate flat-timing clock-tree utilization
latency ir-em``, and ``tests/power/current_density.py`` on both whole
runs).

==================  =====================================================  =======
Check               Result                                                 Verdict
==================  =====================================================  =======
Hand-off views      the top's flow and sign-off read the handed-off views  pass
Scan flush          every chain of both levels                             pass
Four-state          control outputs known after reset                      pass
BIST, final         clean run passes, planted faults named                 pass
netlists
Current density     42.0% (partition), 30.0% (top) of the LEF limit        pass
Hit latency         8 cycles                                               pass
IR and EM at the    top 0.742%, partition 0.040%, both at 1.25 x 0.972%;   pass
workload            worst via 43.4%
Flat timing         setup passes; hold -0.016 ns on 1 endpoint (fast)     fail
Clock tree          flat skew 0.748 ns (slow); two Metal2 trunk legs       fail
Utilization         partition passes; top's own area 44.5%                 fail
==================  =====================================================  =======

3. How it was built
-------------------

Both levels were built by ``make`` from an empty build folder, and the
top's ECO rounds 2 to 5 were added during that build.  ``make signoff`` was
not run as one command from a clean checkout.  CI (``.ci/run``) passed in a
fresh clone with an empty HOME on ``dd39c38``, the commit that first
recorded this release, in 22 minutes 49 seconds.
The README lists every open item with its figure, and ``signoff/pending``
holds the open rows.
