Release 1.2
===========

Release 1.2 is tagged ``v1.2`` in the repository, at commit ``4c35ce6`` of
2026-12-24.  It delivers the same layouts as release 1.1: the partition
after its timing ECO (``rtp_partition_eco_5``) and the top after its sixth
ECO round (``himlung_rtp_eco6_2``), with the hand-off views that ``make
handoff`` writes from them.  Against release 1.1 it changes the workload
and what is measured on it:

* The sustained workload balances each event's pairs over the four
  partitions within 1% by the tracks' seed order (Himlung-RTP
  specification, section 12.1); the rule was committed at ``225ed76``,
  before any rate of it was measured.  The pair rate goal reads 1.000.
* The former workload stays in the bench as the random case (section
  12.3) and gives ``random_pair_rate_vs_plan``, 0.933, in every top
  sign-off run.
* Power, IR and current density are taken on the balanced workload's pair
  window; the top counts each partition at the partition's own sign-off
  figure (80.095 mW), which ``make macro-power`` checks.
* ECO rounds rerun on the content of their scripts, not on their dates.

1. Runs in the working checkout
-------------------------------

The whole runs of both levels were made in the working checkout on the
tree of ``4c35ce6`` (the partition's started one commit earlier, on the
same partition inputs), with the build folder that holds the layouts of
release 1.1.  Their figures are given in the following table.

==========================  ==================================  ==================================
Figure                      ``rtp_partition_signoff_7``         ``himlung_rtp_signoff_7``
==========================  ==================================  ==================================
Verdict                     SIGNOFF PASS, 30 pass, 4 N/A        SIGNOFF PASS, 31 pass, 3 N/A
Pair rate against plan      (not a partition goal)              0.9999 (333.3 pairs per kcycle)
Random-event rate           310.9 pairs per kcycle              0.9327 (310.9)
Setup, hold                 +0.073 ns, +0.039 ns                +0.357 ns, +0.035 ns
Power (balanced window)     80.095 mW                           331.058 mW
IR drop (sign-off's own)    0.040%                              0.785%
Mutants caught              30 of 30, 18 of 20                  28 of 30, 19 of 20
Survivors                   102, 106                            8, 31, 110
Lines, branches             95.2%, 90.9%                        96.3%, 92.7%
Bench time, twelve runs     32.6 s                              46.5 s (four at a time, loaded)
Record                      22 of 22 within 2%                  27 of 27 within 2%
==========================  ==================================  ==================================

The own checks that read the balanced workload were run on the same
layouts: ``make ir-em`` (``ir_em_12``: top 0.750%, partition 0.040%, both
levels at 1.25 times 0.988%), ``make current-density`` (``current_density_7``:
43.29% partition, 31.02% top), ``make macro-power`` (0.00%, and seen to
fail at the former 77.475 mW) and the strict antenna deck
(``strict_antenna_eco6``: worst 202.0 and 212.5, none above 220).  The
others read only the layouts, which are those of release 1.1, and passed
there (``own_checks_eco6_2``); the clean-checkout run below repeats them.

The top's mutant survivor 8 is new with the balanced workload.  The bench
after the tag catches it (a first event added to ``short_events``), as
``runs/mutants.rst``, section 9, describes; the release's own bench does
not.

2. Release runs
---------------

Both levels gave SIGNOFF PASS in the working checkout, so ``signoff run
--release`` was run at both levels on the tree of ``v1.2``: a git worktree
of the tag beside the working checkout, whose ``build`` is the same build
folder, so that the locked limits beside it were compared as well.  Both
gave SIGNOFF PASS (excerpts ``runs/rtp_partition_release_1_2.txt`` and
``runs/himlung_rtp_release_1_2.txt``): the partition with 30 checks passed,
the top with 31, lock and record among them.  Both runs note that the
kit's extra rules are not run in a release of over 10,000 cells; the whole
runs of section 1 ran them and passed.  The
top's release run lists mutant survivors 8, 31 and 110; 8 is caught only by
the bench after the tag (``runs/mutants.rst``, section 9).

3. Run from a clean checkout
----------------------------

``make -j2 signoff SIGNOFF_J=4`` was started at 21:44 in a fresh clone of
``4c35ce6`` with an empty build folder, as one command.  It rebuilt both
levels to GDS, the partition's ECO and the top's six ECO rounds included.
Every netlist and view that the working build folder also holds came out
the same: the partition's base and ECO netlists, its LEF and its three
Liberty views, and the top's netlists of the base and of every round have
equal SHA-1 sums in both folders; the two synthesized netlists differ only
in the source paths of their attributes (checked with those stripped).
The partition's whole run gave SIGNOFF PASS (29 passed; lock not
applicable, since no locked limits lie beside the clone).

The top's whole run gave SIGNOFF PASS (30 passed; lock not applicable in
the clone), with the same figures as ``himlung_rtp_signoff_7``: pair rate
0.9999, random-event rate 0.9327, setup +0.357 ns, hold +0.035 ns, power
331.058 mW, IR 0.785%, mutants 28 of 30 and 19 of 20 with survivors 8, 31
and 110, and the record's 27 figures within 2%.  Its bench took 43.1 s
(29.9 s at the partition), again above the 40 s budget while the machine
ran other work.

The own checks then ran in the same command.  Every one passed except the
top's utilization, as the following table gives, and the command ended
with ``signoff: own checks failed: utilization`` and exit status 2 after
5 hours 1 minute (end 02:45).

=====================  ========================================================  =======
Check                  Result                                                    Verdict
=====================  ========================================================  =======
Hand-off views         views read by the top's flow and sign-off                 pass
Partition power        80.095 mW stated and measured                             pass
Scan flush             every chain of both netlists                              pass
Four-state outputs     600 cycles after reset                                    pass
BIST on final netlist  clean, and each planted fault named                       pass
Flat timing            setup +0.097 ns, hold +0.035 ns, shift +4.760 ns          pass
Clock tree             skew 0.663 ns, insertion 3.648 ns (slow), trunk met       pass
Current density        43.29% (partition), 31.02% (top) of the LEF limit         pass
Utilization            partition 53.9%; top's own area 44.6% against 52%         fail
Hit latency            8 cycles to every partition                               pass
IR and EM              top 0.750%, partition 0.040%; both levels at 1.25 x       pass
                       0.988% (VDD)
=====================  ========================================================  =======

Every figure of the README's table that these runs measure came out the
same in the clean checkout, except the bench times, which depend on the
load of the machine.  The release is not signed off, because one own
check, the top's utilization, fails; both levels' ``signoff`` runs give
SIGNOFF PASS.

4. Open items
-------------

* The top's own utilization, 44.6% against 52% (specification, section
  10.2; ``runs/floorplan_3.rst``).
* Mutant survivor 8 in the release's bench, caught after the tag
  (``runs/mutants.rst``, section 9).
* The sign-off bench at or above its 40 s budget (39.8 s one run after
  another; 43.1 to 46.5 s in the whole runs beside other work).
* Balanced workloads of seeds 6 and 10 below 0.98, not probed; the
  two-pass window's inexactness on other seeds.
* The top's whole run depends on the partition's finished run, which the
  Makefile does not state.

The README lists these with every other open point, and
``signoff/pending`` holds the utilization row.  CI (``.ci/run``) passed in
a fresh clone with an empty HOME on ``28d3499`` in 22 minutes 13 seconds.
