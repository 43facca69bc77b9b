Release 1.3
===========

Release 1.3 is tagged ``v1.3`` in the repository, at commit ``fe10045`` of
2026-12-25.  It delivers the partition of release 1.2 unchanged
(``rtp_partition_eco_5``, with its views) and the top rebuilt from its own
stages with one ECO stage (``himlung_rtp_eco_3``), with the hand-off views
that ``make handoff`` writes from them.  The RTL, the testbench and the
targets are those of release 1.2.  Against release 1.2 it changes the
top's flow:

* Each cause that release 1.2's six ECO rounds repaired is fixed in the
  stage that made it (run record "Top closure from its own stages"), and
  one ECO stage on the routed base handles the last endpoints.
* Placement and the clock tree stage estimate wires with values fitted to
  sign-off's extraction (run record "Wire estimates of the top").
* The top's whole sign-off run states the partition's as a make
  prerequisite.

It also records the cause of the balanced workload's loss at other seeds
(Himlung-RTP specification, section 12.3), with no change to the RTL.

1. Runs in the working checkout
-------------------------------

The whole runs were made in the working checkout with the build folder
that holds the layouts: the top's on ``himlung_rtp_eco_3``
(``himlung_rtp_signoff_8``, with ``--record``), the partition's unchanged
since release 1.2 (``rtp_partition_signoff_7``).  Both give SIGNOFF PASS,
the top's with 30 checks passed, and every own check passes except the
top's utilization (``own_checks_eco_3``, ``strict_antenna_eco_3``).

2. Release runs
---------------

``signoff run --release`` was run at both levels on a git worktree of
``fe10045`` beside the working checkout, whose ``build`` is the same build
folder, so that the locked limits beside it were compared as well.  Both
gave SIGNOFF PASS (excerpts ``runs/rtp_partition_release_1_3.txt`` and
``runs/himlung_rtp_release_1_3.txt``): the partition with 30 checks
passed, the top with 31, lock and record among them.  The top's release
run lists mutant survivors 31 and 110 only.  The release runs were made
while the clean-checkout run below was under way, not after it.

3. Run from a clean checkout
----------------------------

``make -j2 signoff SIGNOFF_J=4`` was started at 06:12 in a fresh clone of
``fe10045`` with an empty build folder, as one command.  It rebuilt both
levels to GDS, the partition's ECO and the top's ECO stage included.
Every netlist and view that the working build folder also holds came out
the same: the partition's base and ECO netlists, its LEF and its three
Liberty views, and the top's base and ECO netlists, LEF and three Liberty
views have equal SHA-1 sums in both folders, and the two synthesized
netlists differ only in the source paths of their attributes (checked with
those stripped).  The partition's views were ready after 1 hour 11
minutes, and the top's hand-off GDS 42 minutes later.

The partition's whole run gave SIGNOFF PASS (29 passed; lock not
applicable, since no locked limits lie beside the clone).  The top's whole
run gave SIGNOFF PASS (30 passed; lock not applicable in the clone), with
the figures of ``himlung_rtp_signoff_8``: pair rate 0.9999, random-event
rate 0.9327, setup +0.254 ns, hold +0.059 ns, power 330.070 mW, IR 0.717%,
mutant survivors 31 and 110, and the record within 2%.

The own checks then ran in the same command.  Every one passed except the
top's utilization, as the following table gives, and the command ended
with ``signoff: own checks failed: utilization`` and exit status 2 after
2 hours 52 minutes (10,316 s), against 5 hours 1 minute for release 1.2.

=====================  ========================================================  =======
Check                  Result                                                    Verdict
=====================  ========================================================  =======
Hand-off views         views read by the top's flow and sign-off                 pass
Partition power        80.095 mW stated and measured                             pass
Scan flush             every chain of both netlists                              pass
Four-state outputs     600 cycles after reset                                    pass
BIST on final netlist  clean, and each planted fault named                       pass
Flat timing            setup +0.095 ns, hold +0.038 ns, shift +4.994 ns          pass
Clock tree             skew 0.595 ns, insertion 3.491 ns (slow), trunk met       pass
Current density        43.29% (partition), 32.12% (top) of the LEF limit         pass
Utilization            partition 53.9%; top's own area 44.0% against 52%         fail
Hit latency            8 cycles to every partition                               pass
IR and EM              top 0.687%, partition 0.040%; both levels at 1.25 x       pass
                       0.908% (VDD)
=====================  ========================================================  =======

Every figure of the README's table that these runs measure came out the
same in the clean checkout.  The release is not signed off, because one
own check, the top's utilization, fails; both levels' ``signoff`` runs give
SIGNOFF PASS.

4. Open items
-------------

* The top's own utilization, 44.0% against 52% (specification, section
  10.2; ``runs/floorplan_3.rst``).
* Balanced workloads of other seeds below their bounds until the hit FIFO
  is deepened (specification, section 12.3); the fix was run in the queue
  model only.
* The sign-off bench at its 40 s budget, not measured again.
* The clock tree stage's estimate of the top's earliest registers, about
  0.3 ns late against routing.

The README lists these with every other open point.
