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

**The RTL has changed since release 1.3**: a configuration now takes
effect in event order without draining the partitions, the seed port stops
at its own event boundary while no filter bank is left, and a status read
right behind an update reports configuration loaded as 0 (run record
"Configuration in event order and the seed port's boundary",
`runs/config_order.rst`).  The partition changed too, so both levels are
being laid out again.  Until those runs land, the layout, timing, power and
sign-off figures below are release 1.3's, of the earlier RTL, and the
bench figures are the changed RTL's where the table says so.

**Both levels give SIGNOFF PASS, and the design is not signed off**,
because one own check fails: the top's own utilization is 44.0% against
52% (`signoff/pending`, specification section 10.2).  The top is now built
from its own stages with one ECO stage on the routed database, where
release 1.2 stacked six rounds (run record "Top closure from its own
stages", `runs/top_closure.rst`); the partition's layout and views are
release 1.2's.  On the balanced sustained workload of the specification,
section 12.1, the partition's whole `signoff` run gives SIGNOFF PASS with
30 checks passed (`rtp_partition_signoff_7`, excerpt in
`runs/rtp_partition_signoff_7.txt`) and the top's gives SIGNOFF PASS with
30 (`himlung_rtp_signoff_8`, excerpt in `runs/himlung_rtp_signoff_8.txt`):
slack, electrical, clocks, DRC, LVS, IR, power, gate-level simulation,
mutants, coverage, the partition levels check and the goals among them.
The pair rate goal reads 1.000 (333.3 pairs per 1000 cycles at M = 4),
and the random-event rate, a property of static track ownership, is
recorded beside it at 0.933.  Every other own check passes on the
handed-off layouts (`own_checks_eco_3`).  Release 1.3, the rebuilt top,
is tagged `v1.3`, and a clean checkout of it repeated both verdicts and
every own check (see Releases).  The figures are those of the runs
named; their commits are in `runs/runs.csv`.

## Targets and results

The figures come from the runs named in the last column, listed in
`runs/runs.csv` and described in the run records of `runs/`.  Sign-off
timing is at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with
extracted parasitics, 5% derates and 220 ps of setup uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on the RTL | every run passes | every run at both levels: the balanced workload and the random case in `workload` and `status_poll`, the rate floor, the BIST restart case and the partition symmetry sweep after the core resets | `rtp_partition_signoff_7`, `himlung_rtp_signoff_8` (bench) |
| Pair rate against plan, sustained workload (specification 12.1: 2 events of 32 tracks, seed 2, pairs balanced over the partitions within 1%) | at least 0.98 | 1.000 (333.3 pairs per 1000 cycles at M = 4; result port 332.8, 0.998); seeds 3 to 10 of the same rule 0.989 mean, 0.965 worst (not part of the goal; cause in specification 12.3) | `himlung_rtp_signoff_8` (goals), `runs/workload.rst` sections 8 and 9 |
| Random-event rate against plan (specification 12.3: the same events, tracks in the order drawn), recorded beside the goal | no bound; bench floor 0.90 | 0.933 (310.9), load bound of its split 0.934; seeds 3 to 10 0.897 mean, 0.852 worst | `himlung_rtp_signoff_8` (goals), `runs/workload.rst` section 8 |
| Status polls during the workload | no loss | 333.4 with polls against 333.3 without (0.03%), results equal | bench run `status_poll` (`himlung_rtp_signoff_8`) |
| Partition setup and hold, every mode and corner | 0 | setup +0.073 ns (func and bist, slow), hold +0.039 ns (fast) | `rtp_partition_signoff_7` |
| Partition sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass (lock, DRC, LVS, antennas, IR, power, electrical, gate-level simulation, mutants, coverage, record among them), 4 not applicable | `rtp_partition_signoff_7` |
| Mutants | every survivor killed or argued | partition: survivors 102 and 106 only, both argued equivalent at the ports (`runs/mutants.rst`); top: survivors 31 and 110 only, argued as before; 8 is killed by the bench since `short_events` gained its first event (`runs/mutants.rst`, section 9) | `rtp_partition_signoff_7`, `himlung_rtp_signoff_8` |
| Partition outline | 2.55 to 2.66 mm2 | 1939.20 x 1345.68 um, 2.610 mm2 | `rtp_partition_signoff_7` (goals) |
| Partition utilization | 54% +-2 | passes | `make utilization` on `rtp_partition_eco_5` |
| Partition cells | at most 84,000 | 52,652 synthesized | `rtp_partition_signoff_7` (size) |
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
| Power at the workload | none set | balanced workload's pair window: 80.095 mW a partition, 330.070 mW the top with its four partitions (release 1.2: 331.058 mW) | `rtp_partition_signoff_7`, `himlung_rtp_signoff_8` |
| Partition power counted at the top | the partition's own figure, within 1% | 80.095 mW stated and measured (0.00%) | `make macro-power` on `rtp_partition_signoff_7` (`own_checks_eco_3`) |
| Antenna ratios, diode credit only for a diode on the net itself (the kit's deck also credits one joined through a higher metal) | 200, and up to 220 may stand | partition: 2 gates over 200, worst 202.0; top: 8 gate shapes over 200, worst 214.1; none above 220 | `make strict-antenna` on the hand-off GDS (`strict_antenna_eco6` for the unchanged partition, `strict_antenna_eco_3` for the top) |
| Sign-off bench time, twelve runs together | 40 s | top 39.8 s one run after another, 46.5 s in release 1.2's whole run; partition 32.6 s; not measured again, since the RTL and the bench are unchanged | `himlung_rtp_signoff_7`, `rtp_partition_signoff_7` |

## Closed and open

What is closed after release 1.2 (run records "Top closure from its own
stages" and "Wire estimates of the top", `runs/top_closure.rst` and
`runs/wire_rc.rst`; `runs/workload.rst` section 9):

- The top closes from its own stages with one ECO stage, where release 1.2
  needed six stacked rounds.  Each cause that the rounds repaired is fixed
  in the stage that made it: the floorplan clears the supply via stacks at
  the partitions' clock pins and the channel's strap pair; placement and
  the clock tree estimate wires with values fitted to sign-off's
  extraction, with the electrical (25%) and setup (0.3 ns) margins taken
  from that fit; no repair of the top uses `sg13g2_buf_1` or
  `sg13g2_inv_1`; Metal2 is blocked in the two clock pin columns across
  the spine, since global routing takes the partition pin nets on the
  signal layers; the trunk takes its rule in the clock tree stage; and
  global routing repairs again, with the partition pin diodes added after
  its repair so that design repair counts fanout as sign-off does.  The
  global route repair ran without a crash in both runs.
- The routed base before the ECO stage missed setup by 0.010 ns on one
  endpoint and hold by 0.009 ns on two (release 1.2's base: 0.926 ns on 15,
  0.076 ns on 18 and 27 capacitance misses).  The ECO stage gives each
  macro input short of hold a delay cell of its own and then repairs hold
  and setup by resizing.
- The flat clock skew is 0.595 ns with no leaf buffer added after routing,
  and the trunk runs on Metal4 and above from the clock tree stage on.
- From the partition's views to the top's handed-off GDS, the clean
  checkout of release 1.3 took 42 minutes, against about 2 hours 25
  minutes in the clean checkout of release 1.2; in the working build the
  top took 34 minutes from synthesis to the routed base and 12 for the ECO
  stage, on 8 threads.
- The top's whole run states the partition's whole run as a make
  prerequisite.
- The six rounds' scripts have left the tree; `v1.2` builds them from its
  tag.
- The loss of balanced seeds 6 and 10 is found: a partition's hit FIFO runs
  empty while the dispatcher holds its head hit for another partition whose
  48-entry FIFO is full (specification, section 12.3).  A 96-entry FIFO
  brings seeds 2 to 10 to 0.994 or more in the queue model; it is a
  functional ECO for a later release, and no RTL changed here.
- Mutant 8 is killed by the bench of this tree.

What is open:

- Top's own utilization 44.0% against 52%, the one own check that fails:
  the 452 um column that routes leaves 1.958 mm2 of own area; 52% needs
  1.677 mm2, a 354 um column (1.495:1), and the 369 um columns of the
  1.5:1 die already overflowed (`runs/floorplan_3.rst`).  The die is
  1.529:1.  The rebuilt top holds fewer cells than release 1.2's (44.6%).
- Balanced workloads of other seeds stay below their bounds (seed 10 at
  0.965) until the hit FIFO is deepened.  The 96-entry FIFO was run only in
  the queue model, not in the RTL, and was neither synthesized nor timed.
- The two-pass window of the bench is less exact than three passes on
  other seeds (seed 6 balanced: 0.981 against 0.967); seed 2 gives the
  same figure at two, three and four passes.
- The sign-off bench is at its 40 s budget: 39.8 s for the top's twelve
  runs one after another on this machine, and 46.5 s in release 1.2's whole
  run, which ran four at a time beside another build.  It was not measured
  again.
- The clock tree stage's estimate still puts the top's earliest registers
  about 0.3 ns later than routing does (flat estimate skew 0.469 ns, routed
  0.593 ns), so its clock wire fit, taken on long nets, overstates the
  short leaf nets.
- The ECO stage's session read hold on one SRAM input through its driver
  net's estimate, which extraction did not confirm; the macro input delay
  cells cover that case, and other endpoints rest on the 0.06 ns margin.
- The BIST simulation runs without SDF: Icarus could not read the kit's
  SDF (see `tests/bist_gate/run.sh`).
- Known from before: the partition's fail bit in the BIST status covers
  all three of its SRAMs.

## Releases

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
| `tb/` | Self-checking top-level testbench (`himlung_tb`, thirteen runs), `run.sh`, the seed spread script and the solver start probe (`tb/probe`, outside the sign-off bench) |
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
`.ci/run`) in 21 minutes 3 seconds, while the clean-checkout layout run of
release 1.3 shared the machine; earlier, on `28d3499`, it took 22 minutes
13 seconds.

It compares the project with the locked limits, regenerates and compares the
test cases, runs the model's unit tests, checks in a four-state Icarus
simulation that no control output is unknown after reset, measures the hit
latency to every solver input, runs the testbench at both levels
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
