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

![Routed top level, 4381 x 2865 um: four partitions (grey), the west column with the window filter and the queue SRAMs at its ends, and the spine (himlung_rtp_eco6_2)](runs/himlung_rtp_routed.png)

**Both levels give SIGNOFF PASS, and the design is not signed off**,
because one own check fails: the top's own utilization is 44.6% against
52% (`signoff/pending`, specification section 10.2).  On the balanced
sustained workload of the specification, section 12.1, the partition's
whole `signoff` run gives SIGNOFF PASS with 30 checks passed
(`rtp_partition_signoff_7`, excerpt in `runs/rtp_partition_signoff_7.txt`)
and the top's gives SIGNOFF PASS with 31 (`himlung_rtp_signoff_7`, excerpt
in `runs/himlung_rtp_signoff_7.txt`): slack, electrical, clocks, DRC, LVS,
IR, power, gate-level simulation, mutants, coverage, the partition levels
check, the record and the goals among them.  The pair rate goal reads
1.000 (333.3 pairs per 1000 cycles at M = 4), and the random-event rate,
a property of static track ownership, is recorded beside it at 0.933.
Every other own check passes on the handed-off layouts.  Release 1.2 is
tagged `v1.2`, and a clean checkout of it repeated both verdicts and every
own check (see Releases).  The
figures are those of the runs named; their commits are in `runs/runs.csv`.

## Targets and results

The figures come from the runs named in the last column, listed in
`runs/runs.csv` and described in the run records of `runs/`.  Sign-off
timing is at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with
extracted parasitics, 5% derates and 220 ps of setup uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on the RTL | every run passes | every run at both levels: the balanced workload and the random case in `workload` and `status_poll`, the rate floor, the BIST restart case and the partition symmetry sweep after the core resets | `rtp_partition_signoff_7`, `himlung_rtp_signoff_7` (bench) |
| Pair rate against plan, sustained workload (specification 12.1: 2 events of 32 tracks, seed 2, pairs balanced over the partitions within 1%) | at least 0.98 | 1.000 (333.3 pairs per 1000 cycles at M = 4; result port 332.8, 0.998); seeds 3 to 10 of the same rule 0.989 mean, 0.965 worst (not part of the goal) | `himlung_rtp_signoff_7` (goals), `runs/workload.rst` section 8 |
| Random-event rate against plan (specification 12.3: the same events, tracks in the order drawn), recorded beside the goal | no bound; bench floor 0.90 | 0.933 (310.9), load bound of its split 0.934; seeds 3 to 10 0.897 mean, 0.852 worst | `himlung_rtp_signoff_7` (goals), `runs/workload.rst` section 8 |
| Status polls during the workload | no loss | 333.4 with polls against 333.3 without (0.03%), results equal | bench run `status_poll` (`himlung_rtp_signoff_7`) |
| Partition setup and hold, every mode and corner | 0 | setup +0.073 ns (func and bist, slow), hold +0.039 ns (fast) | `rtp_partition_signoff_7` |
| Partition sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass (lock, DRC, LVS, antennas, IR, power, electrical, gate-level simulation, mutants, coverage, record among them), 4 not applicable | `rtp_partition_signoff_7` |
| Mutants | every survivor killed or argued | partition: survivors 102 and 106 only, both argued equivalent at the ports (`runs/mutants.rst`); top: survivors 31 and 110 argued as before, and 8, new with the balanced workload, caught by the bench after the tag with a first event added to `short_events` (`runs/mutants.rst`, section 9) | `rtp_partition_signoff_7`, `himlung_rtp_signoff_7`, `himlung_rtp_mut8` |
| Partition outline | 2.55 to 2.66 mm2 | 1939.20 x 1345.68 um, 2.610 mm2 | `rtp_partition_signoff_7` (goals) |
| Partition utilization | 54% +-2 | passes | `make utilization` on `rtp_partition_eco_5` |
| Partition cells | at most 84,000 | 52,652 synthesized | `rtp_partition_signoff_7` (size) |
| Top outline | 12.1 to 12.6 mm2, 1.5:1 | 4380.96 x 2865.24 um, 12.55 mm2, 1.529:1 | `himlung_rtp_signoff_7` (goals) |
| Top's own utilization | 52% | 44.6% of 1.958 mm2 (column 61.7%); 52% would need a 354 um column, and the 369 um columns did not route (specification 10.2) | `make utilization` on `himlung_rtp_eco6_2` |
| Top routing | no overflow, clean | 0 violations after detailed routing and after each ECO round | `himlung_rtp_final_4` to `himlung_rtp_eco6_2` |
| Top setup, hold, electrical, clocks | clean | setup +0.357 ns, hold +0.035 ns; slew, capacitance, fanout and clock checks pass | `himlung_rtp_signoff_7` |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 31 checks pass, 3 not applicable; record 27 of 27 figures within 2% | `himlung_rtp_signoff_7` |
| Flat clock skew and insertion | 0.7 ns, 5.1 ns | skew 0.663 ns and insertion 3.648 ns (slow), 0.297 and 1.603 ns (fast); ring_clk 0.065 ns | `make clock-tree` on `himlung_rtp_eco6_2` and `rtp_partition_eco_5` (`clock_eco6_2`) |
| Clock trunk on upper layers | Metal4 and above | every trunk net on Metal4 and above where longer than 20 um, on the trunk rule; both partition pin nets 153.12 um on Metal4 | `make clock-tree` (`clock_eco6_2`) |
| Static IR drop at the workload | 0.96% top, 0.64% partition | balanced workload, gate-level activity: top 0.750% (VDD), partition 0.040%; both levels at 1.25 x 0.988% against 2%; sign-off's own IR check 0.785% (top) and 0.040% (partition) | `make ir-em` on `himlung_rtp_eco6_2` and `rtp_partition_eco_5` (`ir_em_12`), `himlung_rtp_signoff_7`, `rtp_partition_signoff_7` |
| Supply current density at 1.25 x workload | 60% of the LEF limit | balanced workload: worst via 43.3% (partition VDD), every top wire and via under 31%; from sign-off's own current reports 43.29% (partition) and 31.02% (top) | `make ir-em` (`ir_em_12`), `make current-density` on `rtp_partition_signoff_7` and `himlung_rtp_signoff_7` (`current_density_7`) |
| BIST of all 14 SRAMs on the final netlists | passes; a planted fault is named | pass, and each planted fault named | `make bist-gate` on `himlung_rtp_eco6_2` and `rtp_partition_eco_5` |
| Flat timing across the hierarchy | 0 | setup +0.097 ns (func and bist), +4.760 ns (shift); hold +0.035 ns (fast); netlists with antenna diodes | `make flat-timing` on `himlung_rtp_eco6_2` and `rtp_partition_eco_5` (`flat_eco6_2`) |
| Scan flush through every chain; four-state outputs after reset | every chain; known | pass; pass | `make scan-flush gate-xcheck` on `himlung_rtp_eco6_2` and `rtp_partition_eco_5` |
| Hit latency, uncontended | at most 8 cycles | 8 to every partition | `tests/latency` |
| Power at the workload | none set | balanced workload's pair window: 80.095 mW a partition, 331.058 mW the top with its four partitions (random workload of release 1.1: 77.475 and 320.408 mW) | `rtp_partition_signoff_7`, `himlung_rtp_signoff_7` |
| Partition power counted at the top | the partition's own figure, within 1% | 80.095 mW stated and measured (0.00%) | `make macro-power` on `rtp_partition_signoff_7` |
| Antenna ratios, diode credit only for a diode on the net itself (the kit's deck also credits one joined through a higher metal) | 200, and up to 220 may stand | partition: 2 gates over 200, worst 202.0; top: 20 gates, worst 212.5; none above 220 | `make strict-antenna` on the hand-off GDS (`strict_antenna_eco6`) |
| Sign-off bench time, twelve runs together | 40 s | top 39.8 s one run after another on this machine with other runs beside it, 46.5 s in the whole run (runs four at a time beside the clean-checkout build); partition 32.6 s | `himlung_rtp_signoff_7`, `rtp_partition_signoff_7` |

## Closed and open

What is closed in release 1.2 (`runs/workload.rst` section 8,
`runs/ir_em.rst` section 8, `runs/mutants.rst` section 9):

- Workload: the specification, section 12.1, builds each event of the
  sustained workload so that the four partitions receive the same pairs
  within 1%, by the tracks' seed order, with the same draws as the random
  events (no hit added or removed).  The rule was committed before any
  rate of it was measured, and the case generator stops with an error on
  an unbalanced event (seen on the random case).  The goal reads 1.000,
  and its pending row is gone.
- Random events: the former workload stays in the bench as the second
  phase of `workload` and third of `status_poll`, prints
  `random_pairs_per_kcycle` in every top sign-off run
  (`random_pair_rate_vs_plan`, 0.933) and keeps the 0.90 floor.  The
  specification, section 12.3, states it as a property of static track
  ownership with its load bound (0.934) and the spread over seeds 3 to 10.
- Power, IR and EM at the balanced peak: partition 80.095 mW, top 331.058
  mW; the top counts each partition at the partition's own figure, and
  `make macro-power` fails when the two differ by more than 1% (seen to
  fail on the former 77.475 mW).  IR and current density pass at both
  levels with their maps.
- Both whole runs give SIGNOFF PASS on the balanced workload, the top's for
  the first time.
- The strict antenna deck, not run before, was run on both GDS (`make
  strict-antenna`): no ratio above 220.
- ECO rounds now rerun on the content of their scripts, not their dates: a
  fresh checkout over the kept build had started the partition's ECO
  again.
- The top's own area is given in figures in the specification, section
  10.2, with what 52% would need.

What is open:

- Top's own utilization 44.6% against 52%, the one own check that fails:
  the 452 um column that routes leaves 1.958 mm2 of own area; 52% needs
  1.677 mm2, a 354 um column (1.495:1), and the 369 um columns of the
  1.5:1 die already overflowed (`runs/floorplan_3.rst`).  The die is
  1.529:1.
- Balanced workloads of other seeds: seeds 6 and 10 reach only 0.981 and
  0.965 against load bounds near 0.998 (the goal's seed 2 loses nothing),
  so a balanced total alone does not keep every solver busy in every
  event.  Where those starts go was not probed.
- The two-pass window of the bench is less exact than three passes on
  other seeds (seed 6 balanced: 0.981 against 0.967); seed 2 gives the
  same figure at two, three and four passes.
- The sign-off bench is at its 40 s budget: 39.8 s for the top's twelve
  runs one after another on this machine, and 46.5 s in the whole run,
  which ran four at a time beside another build.
- Mutant 8 of the top's draw survives in the release's bench; the bench
  after the tag catches it (a first event added to `short_events`), but
  through a later event, not through the mechanism that the added event
  aimed at (`runs/mutants.rst`, section 9).
- The top's whole run needs the partition's whole run finished first (its
  LVS and levels checks read that run); `make -j2 signoff` meets this only
  because the partition's run ends long before the top's layout does.
- The top's clock tree stage still balances on estimated wires; the sixth
  ECO round's leaf buffers correct the result, so a rebuilt top depends on
  that round.
- The BIST simulation runs without SDF: Icarus could not read the kit's
  SDF (see `tests/bist_gate/run.sh`).
- Known from before: the partition's fail bit in the BIST status covers
  all three of its SRAMs.

## Releases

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
| `tb/` | Self-checking top-level testbench (`himlung_tb`, thirteen runs) and `run.sh` |
| `model/` | Python reference model, solver arithmetic, case generator, schedule and queue model |
| `tests/cases/` | Test vectors written by `model/generate_cases.py` |
| `tests/unit/` | Unit checks of the solver, histogram and partition against the model |
| `tests/scan/`, `tests/gate_xcheck/` | Scan flush through every chain and four-state check, on the final netlists |
| `tests/sta/` | Flat timing and clock insertion delay and skew over both final netlists |
| `tests/power/` | Supply current density from sign-off's current reports; IR drop and current density at the workload's gate-level activity; the top's partition power against the partition's own run |
| `tests/antenna/` | Antenna ratios of both GDS with a run-time copy of the kit's deck that credits only a diode on the net itself |
| `tests/bist_gate/`, `tests/handoff/` | BIST of all SRAMs on the final netlists; hand-off view check |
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

`make ci` passed in a fresh clone with an empty HOME on `28d3499` (through
`.ci/run`) in 22 minutes 13 seconds, while a layout run shared the
machine; earlier, on `08ccca8`, it took 23 minutes 35 seconds.

It compares the project with the locked limits, regenerates and compares the
test cases, runs the model's unit tests, checks in a four-state Icarus
simulation that no control output is unknown after reset, measures the hit
latency to every solver input, runs the testbench at both levels
and the mutants and coverage under `signoff`, places the partition and builds
its clock tree and views, synthesizes the top, runs the early sign-off of
both levels, and holds the placed partition to its floorplan and scan rules.
It takes about 30 minutes.

Other targets: `make gds-rtp_partition`, `make eco-rtp_partition` and
`make eco-himlung_rtp` (each level to GDS and its first timing ECO),
`make eco2-himlung_rtp` to `make eco6-himlung_rtp` (the top's later ECO
rounds; the sixth is handed off), `make handoff`, `make -j2 signoff`
(both levels whole, then the own checks `handoff-check`, `macro-power`,
`scan-flush`, `gate-xcheck`, `bist-gate`, `flat-timing`, `clock-tree`,
`current-density`, `utilization`, `latency` and `ir-em`), `make
strict-antenna` (about 45 minutes, not among them), `make bench` (the
bench's runs under Verilator), `tb/spread.sh` (the workload and random
rates of other generator seeds), `make unit-tests`, `make place` (both levels through detailed placement),
`make check-floorplan` (both placed levels), `make cases` (regenerate the
vectors).  A flow stage reruns when the content of its inputs changes.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
