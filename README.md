# Himlung-RTP

Himlung-RTP is the Cherenkov angle histogram engine of one sector of a RICH
first-level trigger, in IHP SG13G2 at 137.5 MHz. Tracks arrive on a 64-bit
seed port and photon hits on a 64-bit hit port. A window filter matches each
hit against the ring boxes of up to 32 tracks and sends it to the partitions
that own a matching track. Each of four identical partitions (`rtp_partition`,
hardened once and placed four times in `himlung_rtp`) solves the mirror
reflection point of every hit-track pair with three Newton iterations on a
quartic, bins the emission angle cosine into 32 bins per track, and returns
one peak result per track through the top's merger on a 32-bit result port.
The specification is `doc/specification.rst`.

![Routed top level, 4381 x 2865 um: four partitions (grey), the west column with the window filter and the queue SRAMs at its ends, and the spine with the two clock pin columns kept free (himlung_rtp_eco_3, drawn by flow/scripts/layout_picture.py)](runs/himlung_rtp_routed.png)

**The design is not signed off.**  The partition of the changed RTL gives
SIGNOFF PASS, and the top's new layout has no hand-off database and no
recorded sign-off run yet.  A configuration now takes effect in event order without
draining the partitions, the seed port stops at its own event boundary
while no filter bank is left, and a status read right behind an update
reports configuration loaded as 0 (run record "Configuration in event
order and the seed port's boundary", `runs/config_order.rst`).  The
partition changed with it, so both levels were laid out again from
synthesis at commit `b2ec838`.

The partition's whole `signoff` run gives **SIGNOFF PASS**
(`rtp_partition_signoff_10`, excerpt in `runs/rtp_partition_signoff_10.txt`)
on its layout `rtp_partition_eco_9`, whose ECO stage now repairs setup
without new buffers and routes again only the nets that it touches (run
record "Partition closure of the configuration change",
`runs/closure_6.rst`).  The top's new layout was routed to 0 violations
with one round of antenna repair (`himlung_rtp_stage_4`).  Its ECO stage,
which repairs the 20 nets still over the antenna ratio, stopped making
progress in detailed routing after its first antenna round, on one router
thread, as the route stage had after its second round, so the top has no
hand-off layout and no recorded sign-off run.  A trial sign-off run on
the same ECO without antenna rounds passes slack (setup +0.247 ns, hold
+0.057 ns), DRC and LVS, and fails antennas, seven slew and capacitance
pins and two clock pins (`himlung_rtp_signoff_9_trial`, excerpt in
`runs/himlung_rtp_signoff_9_trial.txt`).  Two own checks fail as well
and are listed in `signoff/pending`: the top's own utilization (44.0%
against 52% in release 1.3, specification section 10.2) and the hit
latency to the solver (9 to 23 cycles after the west port against 8,
specification section 5.2, run record "Hit latency to the solver",
`runs/latency.rst`).  Release 1.3 (`v1.3`) remains the last layout with
SIGNOFF PASS at both levels, on the earlier RTL.  The figures are those of
the runs named; their commits are in `runs/runs.csv`, and this state was
written at commit `cb0b979` and the README commit after it.

## Targets and results

The figures come from the runs named in the last column, listed in
`runs/runs.csv` and described in the run records of `runs/`.  Rows that
name `rtp_partition_signoff_10`, `ci_95b36fa_mutants` or a `b2ec838` run
are of the changed RTL; the top's layout rows still name release 1.3's
runs (`himlung_rtp_eco_3`, `himlung_rtp_signoff_8`, `own_checks_eco_3`),
of the earlier RTL, until the top's new layout is signed off.  Sign-off
timing is at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with
extracted parasitics, 5% derates and 220 ps of setup uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on the RTL | every run passes | every run at both levels (12 runs each): the balanced workload and the random case in `workload` and `status_poll`, the rate floor, the BIST restart case, the partition symmetry sweep, and the configuration, seed bank, status, BIST timing and stalled-port tests joined to four of the runs | `ci_95b36fa_mutants` (bench), `bench_b2ec838`, `rtp_partition_signoff_10` |
| Pair rate against plan, sustained workload (specification 12.1: 2 events of 32 tracks, seed 2, pairs balanced over the partitions within 1%) | at least 0.98 | 1.000 (333.3 pairs per 1000 cycles at M = 4; result port 332.8, 0.998); seeds 3 to 10 of the same rule 0.989 mean, 0.965 worst (not part of the goal; cause in specification 12.3) | `himlung_rtp_signoff_8` (goals), `runs/workload.rst` sections 8 and 9 |
| Random-event rate against plan (specification 12.3: the same events, tracks in the order drawn), recorded beside the goal | no bound; bench floor 0.90 | 0.933 (310.9), load bound of its split 0.934; seeds 3 to 10 0.897 mean, 0.852 worst | `himlung_rtp_signoff_8` (goals), `runs/workload.rst` section 8 |
| Status polls during the workload | no loss | 333.4 with polls against 333.3 without (0.03%), results equal | bench run `status_poll` (`himlung_rtp_signoff_8`) |
| Partition setup and hold, every mode and corner | 0 | setup +0.307 ns (slow), hold +0.065 ns (fast) | `rtp_partition_signoff_10` |
| Partition sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass (lock, DRC, LVS, antennas, IR, power, electrical, gate-level simulation, mutants, coverage among them); frozen, rebuilt, levels, faults and record not applicable (the run wrote the record anew with `--record`) | `rtp_partition_signoff_10` |
| Mutants | every survivor killed or argued | partition: survivors 101, 105 and 110, argued equivalent at the ports (`runs/mutants.rst`, sections 8 and 10); top: survivors 31 and 101, argued (sections 8 and 10) | `rtp_partition_signoff_10`, `ci_95b36fa_mutants` |
| Partition outline | 2.55 to 2.66 mm2 | 1939.20 x 1345.68 um, 2.610 mm2 | `rtp_partition_signoff_10` (goals) |
| Partition utilization | 54% +-2 | 54.6% of the core (cells and SRAMs), with every floorplan and scan rule passing | `flow/check_floorplan.py` on `rtp_partition_eco_9` (`own_partition_eco_9`) |
| Partition cells | at most 84,000 | 52,905 synthesized | `rtp_partition_eco_6` (synthesis) |
| Top outline | 12.1 to 12.6 mm2, 1.5:1 | 4380.96 x 2865.24 um, 12.55 mm2, 1.529:1 | `himlung_rtp_signoff_8` (goals) |
| Top's own utilization | 52% | 44.0% of 1.958 mm2 (column 61.5%); 52% would need a 354 um column, and the 369 um columns did not route (specification 10.2) | `make utilization` on `himlung_rtp_eco_3` (`own_checks_eco_3`) |
| Top routing | no overflow, clean | no overflow at global route; 0 violations after detailed routing and after the ECO stage | `himlung_rtp_stage_2`, `himlung_rtp_eco_3` |
| Top setup, hold, electrical, clocks | clean | setup +0.254 ns, hold +0.059 ns (fast); slew, capacitance, fanout and clock checks pass | `himlung_rtp_signoff_8` |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass; frozen, rebuilt, faults and record not applicable (the run wrote the record anew with `--record`) | `himlung_rtp_signoff_8` |
| Top closure | from its own stages, one ECO stage at most | one ECO stage on the routed base (21 macro input delay cells, 85 hold delay cells, 3 resized); routed base before it: setup -0.010 ns on 1 endpoint, hold -0.009 ns on 2 (release 1.2's base: -0.926 ns on 15 and -0.076 ns on 18, with 27 capacitance misses) | `himlung_rtp_stage_2`, `himlung_rtp_eco_3`, `runs/top_closure.rst` |
| Flat clock skew and insertion | 0.7 ns, 5.1 ns | skew 0.595 ns and insertion 3.491 ns (slow), 0.295 and 1.548 ns (fast), with no leaf buffer added after routing; ring_clk 0.126 ns | `make clock-tree` on `himlung_rtp_eco_3` and `rtp_partition_eco_5` (`own_checks_eco_3`) |
| Clock trunk on upper layers | Metal4 and above | every trunk net on Metal4 and above where longer than 20 um, on the trunk rule from the clock tree stage on; the partition pin nets 153.12 and 151.20 um on Metal4 | `make clock-tree` (`own_checks_eco_3`) |
| Static IR drop at the workload | 0.96% top, 0.64% partition | balanced workload, gate-level activity: top 0.687% (VDD), partition 0.040%; both levels at 1.25 x 0.908% against 2%; sign-off's own IR check 0.717% (top) and 0.040% (partition) | `make ir-em` on `himlung_rtp_eco_3` and `rtp_partition_eco_5` (`own_checks_eco_3`), `himlung_rtp_signoff_8`, `rtp_partition_signoff_7` |
| Supply current density at 1.25 x workload | 60% of the LEF limit | balanced workload: worst via 43.3% (partition VDD), every top wire and via under 32%; from sign-off's own current reports 43.29% (partition) and 32.12% (top) | `make ir-em` and `make current-density` (`own_checks_eco_3`) on `rtp_partition_signoff_7` and `himlung_rtp_signoff_8` |
| BIST of all 14 SRAMs on the final netlists | passes; a planted fault is named | pass, and each planted fault named | `make bist-gate` on `himlung_rtp_eco_3` and `rtp_partition_eco_5` (`own_checks_eco_3`) |
| Flat timing across the hierarchy | 0 | setup +0.095 ns (func and bist, inside a partition), +4.994 ns (shift); hold +0.038 ns (fast); netlists with antenna diodes | `make flat-timing` on `himlung_rtp_eco_3` and `rtp_partition_eco_5` (`own_checks_eco_3`) |
| Scan flush through every chain; four-state outputs after reset | every chain; known | pass; pass | `make scan-flush gate-xcheck` on `himlung_rtp_eco_3` and `rtp_partition_eco_5` (`own_checks_eco_3`) |
| Hit latency, uncontended, to the solver | at most 8 cycles | missed: the pair register is loaded 8 cycles after the west port at every phase, but the solver starts the pair 9 to 23 cycles after it (worst 23 at M = 4, every partition), because it takes a pair only in a lane's start slot; listed in `signoff/pending` (specification 5.2) | `make latency` on the changed RTL |
| Power at the workload | none set | balanced workload's pair window: 81.383 mW a partition (80.095 mW in release 1.3); the top with its four partitions 330.070 mW in release 1.3, not measured on the new layout | `rtp_partition_signoff_10`, `himlung_rtp_signoff_8` |
| Partition power counted at the top | the partition's own figure, within 1% | 80.095 mW stated and measured (0.00%) | `make macro-power` on `rtp_partition_signoff_7` (`own_checks_eco_3`) |
| Antenna ratios, diode credit only for a diode on the net itself (the kit's deck also credits one joined through a higher metal) | 200, and up to 220 may stand | partition: 2 gates over 200, worst 202.0; top: 8 gate shapes over 200, worst 214.1; none above 220 | `make strict-antenna` on the hand-off GDS (`strict_antenna_eco6` for the unchanged partition, `strict_antenna_eco_3` for the top) |
| Sign-off bench time, twelve runs together | 40 s (the sign-off command's advice) | over: 61 s (partition, `rtp_partition_signoff_10`) and 65 s (top, `ci_95b36fa_mutants`) in the command's own count, each measured beside a layout run; 39.8 s for the top in release 1.3 | `rtp_partition_signoff_10`, `ci_95b36fa_mutants` |

## Closed and open

What is closed after release 1.3 (run records "Configuration in event
order and the seed port's boundary" and "Hit latency to the solver",
`runs/config_order.rst` and `runs/latency.rst`):

- A configuration takes effect in event order.  The seed port frames the
  words as it takes them and stops at its own event boundary while a
  committed configuration waits, the seed loader sends the word behind the
  events begun before without waiting for events in flight, and each
  partition keeps it as its next configuration until its event is read and
  the event before has left the solver and the peak finder.  A host that
  keeps its seeds one event ahead no longer stalls (`config_ahead`), and
  an event begun before an update keeps the old configuration
  (`config_boundary`).
- The seed port takes no word of a third event while both filter banks
  are held (`seed_bank`), and a status read right behind an update reports
  configuration loaded as 0 (`status_after_update`).  The four tests fail
  on the RTL of release 1.3 and pass now, and every earlier test passes
  with the same rates (333.3, 333.4 and 310.9 pairs per 1000 cycles).
- The hit FIFO's head valid has a register of its own, and its next states
  take the push last, because synthesis had put `hit_valid` into the pair
  sequencer's issue (run record section 5).
- The latency test times the solver's start at all 192 phases in every
  partition.  The miss it finds is listed (below).
- The specification, the interface and the integration sheet state the
  rules that were open: the ignored bits of markers, the 32nd record, the
  filter's rate, the ring's offer copy, resets around the commit, the BIST
  start and done bounds in `core_clk` cycles (checked by `bist_timing`),
  the hit words taken behind a stalled result port (`stall_count`), the
  rated frequencies, a stopped `ring_clk` and the configuration rules.
- A bench run may name several tests, so each sign-off bench keeps the
  command's twelve runs.  The partition reads only its own sources.
- The partition of the changed RTL passes sign-off.  Its ECO stage repairs
  setup by sizing, pin swaps and cloning, without the buffering that had
  strung 24 rebuffer cells on one path, and routes again only the nets
  that it touches, so that the extraction it repaired on stays valid
  (run record "Partition closure of the configuration change",
  `runs/closure_6.rst`).  The script that routed every net,
  `flow/scripts/eco_timing.tcl`, stays in the tree outside the build, as
  run at commits `b2ec838` and `563c33c`.

What is open:

- The top's layout of the changed RTL has no hand-off database and no
  recorded sign-off run, so its rows in the table are release 1.3's.  The
  route stage ends with 0 violations and 20 nets over the antenna ratio
  (`himlung_rtp_stage_4`).  The ECO stage repaired timing on sign-off's
  extraction of that base (setup -0.757 ns to an estimated -0.116 ns, on
  `core_rst_n` to the result merger's reset pins in the flow's mode, where
  the test ports are free) and routed its touched nets to 0 violations,
  but after its first antenna round one router thread ran on alone for
  over ten minutes at 53 violations, and the run was stopped
  (`himlung_rtp_eco_4`).  The route stage had stopped the same way after
  its second round, at 8 and 4 threads and with two router seeds (run
  record section 3).  The cause in the router was not found.
- A trial of the top's ECO without its antenna rounds, from a copy of the
  scripts outside the tree, routed to 0 violations
  (`himlung_rtp_eco_4_trial`).  Its layout cannot be handed off, because it
  keeps the antenna violations.  A whole `signoff` run on it, not recorded
  (`himlung_rtp_signoff_9_trial`), passes slack in every mode and corner
  (setup +0.247 ns, hold +0.057 ns), DRC, LVS, IR, power (331.77 mW), the
  bench, gate-level simulation, mutants and levels, and fails three
  checks of the layout: antennas (63 nets, worst ratio 207.48), electrical (six
  pins over the slow corner's 2.507 ns slew limit, up to 2.705 ns, on
  result words from the partitions into the merger and their diodes, and
  `u_hit_dispatcher.part_x[13]` at 608.7 fF against 600) and clocks (two
  clock pins at 151.12 ps against 150 ps at the typical corner).  The
  ECO's design repair is off at the top, so it left the slew and
  capacitance misses of the routed base.  Its record check fails as well,
  since the run was not made with `--record`.
- A second trial with design repair on and the antenna diodes put in on
  the ECO's global route stopped in detailed routing with DRT-1231 on six
  pins without an access point, likely beside the new diodes
  (`himlung_rtp_eco_4_trial3`, run record section 6).  The next round should take the wires off the nets of the
  cells next to each new diode, then route.
- The top's clock tree stage estimated a flat insertion of 4.701 ns
  (3.687 ns in release 1.3) against the 5.1 ns limit, because the
  partition's tree now starts with a chain of twelve delay buffers.
- Hit latency to the solver: 9 to 23 cycles after the west port against 8
  (listed in `signoff/pending`; `make latency` fails, and CI runs `make
  latency-listed`, which passes only while the row names the measured
  figure).  The solver starts a pair only in a lane's start slot.
- Top's own utilization 44.0% against 52% in release 1.3 (listed):
  the 452 um column that routes leaves 1.958 mm2 of own area; 52% needs
  1.677 mm2, a 354 um column (1.495:1), and the 369 um columns of the
  1.5:1 die already overflowed (`runs/floorplan_3.rst`).
- The sign-off bench takes 61 to 68 s against the command's advice of 40 s,
  since six tests joined it.
- The `config_boundary` test's window between an update and configuration
  loaded was not reached by the changed design, because no bank was free
  for event 2 before the update.  The reasons given for the minimum reset
  lengths (specification section 8) do not follow from the RTL, whose
  resets assert asynchronously; the stated lengths are longer than needed
  and stand.
- Balanced workloads of other seeds stay below their bounds (seed 10 at
  0.965) until the hit FIFO is deepened; the 96-entry FIFO was run only in
  the queue model.
- The clock tree stage's estimate puts the top's earliest registers about
  0.3 ns later than routing does (release 1.3).
- The BIST simulation runs without SDF: Icarus could not read the kit's
  SDF (see `tests/bist_gate/run.sh`).
- Known from before: the partition's fail bit in the BIST status covers
  all three of its SRAMs.

## Releases

No release has been made from the changed RTL, whose top has no
hand-off layout yet.

Release 1.3 is tagged `v1.3` (commit `fe10045`, 2026-12-25) and recorded
in `runs/release_1_3.rst`.  It rebuilds the top from its own stages with
one ECO stage, on the same RTL, partition and targets as release 1.2.  The
design is **not signed off**, because the top's utilization (44.0%) fails.
One `make -j2 signoff` from a clean checkout of `fe10045`, run as one
command to its end, rebuilt every netlist and view identically and gave
SIGNOFF PASS at both levels (lock not applicable in the clone); its own
checks all passed except the top's utilization, so it ended with exit
status 2 after 2 hours 52 minutes, against 5 hours 1 minute for release
1.2 (`clean_fe10045`).  `signoff run --release` on the tree of `fe10045`,
with the working build, gives SIGNOFF PASS at both levels: the partition
with 30 checks passed and the top with 31, its record within 2%
(`runs/rtp_partition_release_1_3.txt`, `runs/himlung_rtp_release_1_3.txt`).

Release 1.2 is tagged `v1.2` (commit `4c35ce6`, 2026-12-24).  It delivers
the same layouts as release 1.1 (`rtp_partition_eco_5`, `himlung_rtp_eco6_2`)
with the balanced sustained workload, the random-event figure, the top's
partition power from the partition's own run and the records above.  Both
levels give SIGNOFF PASS in the working checkout, and the design is **not
signed off**, because the top's own utilization (44.6%) fails.  One `make
-j2 signoff` from a clean checkout of `4c35ce6`, run as one command to its
end (5 h 1 min), rebuilt every netlist and view identically and gave
SIGNOFF PASS at both levels (lock not applicable in the clone); its own
checks all passed except the top's utilization, so it ended with exit
status 2 (`runs/release_1_2.rst`, `clean_4c35ce6`).  `signoff run --release` on the tree of `v1.2`, with the
same build folder, gives SIGNOFF PASS at both levels
(`runs/rtp_partition_release_1_2.txt`, `runs/himlung_rtp_release_1_2.txt`);
the top's release run still lists mutant survivor 8, which the bench of the
tag does not catch.

Release 1.1 is tagged `v1.1` (commit `091a1a3`, 2026-12-24) and recorded in
`runs/release_1_1.rst`.  It delivers the partition's `rtp_partition_eco_5`
and the top's sixth ECO round `himlung_rtp_eco6_2`.  It is **not signed
off**: from a clean checkout the partition's whole run gives SIGNOFF PASS
and the top's SIGNOFF OPEN with the pair rate goal open, and of the own
checks only the top's utilization fails.  `signoff run --release` was not
run.

Release 1.0 is tagged `v1.0` (commit `64289bc`) and recorded in
`runs/release_1_0.rst`.  It delivered the top's fifth ECO round, with flat
timing, clock tree and utilization failing, and was not signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`himlung_rtp`, `rtp_partition`, their units and wrappers) |
| `tb/` | Self-checking top-level testbench (`himlung_tb`, nineteen tests, which a run may chain), `run.sh`, the seed spread script and the solver start probe (`tb/probe`, outside the sign-off bench) |
| `model/` | Python reference model, solver arithmetic, case generator, schedule and queue model |
| `tests/cases/` | Test vectors written by `model/generate_cases.py` |
| `tests/unit/` | Unit checks of the solver, histogram and partition against the model |
| `tests/scan/`, `tests/gate_xcheck/` | Scan flush through every chain and four-state check, on the final netlists |
| `tests/sta/` | Flat timing and clock insertion delay and skew over both final netlists |
| `tests/power/` | Supply current density from sign-off's current reports; IR drop and current density at the workload's gate-level activity; the top's partition power against the partition's own run |
| `tests/antenna/` | Antenna ratios of both GDS with a run-time copy of the kit's deck that credits only a diode on the net itself |
| `tests/bist_gate/`, `tests/handoff/` | BIST of all SRAMs on the final netlists; hand-off view check |
| `tests/closure/` | Repeater and cell counts of top databases |
| `tests/xcheck/`, `tests/latency/` | Four-state check and hit latency on the RTL |
| `constraints/` | SDC for both levels, modes `func`, `shift` and `bist` |
| `flow/` | OpenROAD-flow-scripts settings and hooks for both levels, `flow.mk` |
| `signoff/` | Sign-off configurations, the locked limits and the open rows |
| `doc/` | Specification, interface, design review, integration datasheet, power report method |
| `runs/` | Run table (`runs.csv`), run records and layout pictures |

## Tools

The project needs the `signoff` command (the sign-off tool: only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP
SG13G2 platform, the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3.11.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

`make ci` passed in a fresh clone with an empty HOME on `c6f4048` (through
`.ci/run`) in 21 minutes 3 seconds.  After the configuration change its steps
were run one by one in fresh clones and each passed: the sign-off bench
and mutants on `95b36fa`, and the early sign-off, the placed-partition
check, the cases, the model tests and `latency-listed` on `13026a3`
(`ci_95b36fa_mutants`, `ci_13026a3_steps`); the whole `.ci/run` was not
run as one command on the changed RTL.

It compares the project with the locked limits, regenerates and compares the
test cases, runs the model's unit tests, checks in a four-state Icarus
simulation that no control output is unknown after reset, measures the hit
latency to every solver's start and holds it to its row in
`signoff/pending` (`make latency-listed`), runs the testbench at both levels
and the mutants and coverage under `signoff`, places the partition and builds
its clock tree and views, synthesizes the top, runs the early sign-off of
both levels, and holds the placed partition to its floorplan and scan rules.
It takes about 30 minutes.

Other targets: `make gds-rtp_partition`, `make eco-rtp_partition` and
`make eco-himlung_rtp` (each level to GDS and its timing ECO stage; the
top's is the one handed off), `make handoff`, `make -j2 signoff`
(both levels whole, then the own checks `handoff-check`, `macro-power`,
`scan-flush`, `gate-xcheck`, `bist-gate`, `flat-timing`, `clock-tree`,
`current-density`, `utilization`, `latency` and `ir-em`), `make
strict-antenna` (about 45 minutes, not among them), `make wire-rc` (the
top's placement wire estimate against sign-off's extraction of a routed
top), `make bench` (the bench's runs under Verilator), `tb/spread.sh` (the
workload and random rates of other generator seeds), `tb/probe/run.sh`
(the solver start probe on other seeds), `make unit-tests`, `make place`
(both levels through detailed placement), `make check-floorplan` (both
placed levels), `make cases` (regenerate the vectors).  A flow stage
reruns when the content of its inputs changes.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
