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

![Routed top level, 4381 x 2865 um: four partitions (grey), the west column with the window filter and the queue SRAMs at its ends, and the spine with the two clock pin columns kept free (himlung_rtp_eco2_7, drawn by flow/scripts/layout_picture.py)](runs/himlung_rtp_routed.png)

Both levels were laid out again from synthesis in an empty build folder,
with one antenna diode on each SRAM input net, across the SRAM edge
nearest to its pin (run record "SRAM input diodes and a rebuild from an
empty build folder", `runs/closure_8.rst`).  The partition
`rtp_partition_eco_10` gives **SIGNOFF PASS** in its whole `signoff` run
`rtp_partition_signoff_12` (excerpt `runs/rtp_partition_signoff_12.txt`).
The top's hand-off layout `himlung_rtp_eco2_7` gives **SIGNOFF FAIL** in its whole run
`himlung_rtp_signoff_14` (excerpt `runs/himlung_rtp_signoff_14.txt`):
26 checks pass, setup is met by +0.337 ns and hold by +0.036 ns, and
clocks fails on one clock pin, `u_seed_loader.u_skid.tail_data[61]`, at
170.5 ps against the clock slew limit of 150 ps at the typical corner;
that register stands 770 um from the other three on its clock tree leaf.
Its LVS check stopped with an error, because the partition's own run was
being made again beside it and no finished partition run was found; run
alone afterwards on the same layout (`himlung_rtp_lvs_14`), LVS passes (11 of 11 items).
`make strict-antenna` passes at both levels (worst 211.1 against the bar
of 220), and flat timing passes (setup +0.198 ns, hold +0.026 ns).  **The
design is not signed off.**  The top's run also failed DRC, whose
KLayout jobs the kernel's out-of-memory killer ended while two sign-off
runs and the strict antenna check ran side by side, and levels
(`rtp_partition: no run of its own has judged this GDS`, not
investigated); both need the top's run again, alone.  The figures of
`runs/signoff.csv` are those of `rtp_partition_signoff_12` and
`himlung_rtp_signoff_14`.

Misses listed in `signoff/pending`: the top's clock pin over the clock
slew limit, the clock trunk's two pieces on Metal3 (`make clock-tree`),
the top's own utilization (45.7% against 52%, specification section
10.2) and the hit latency to the solver (9 to 23 cycles after the west
port against 8, specification section 5.2, run record "Hit latency to the
solver", `runs/latency.rst`).

A configuration takes effect in event order without draining the
partitions, the seed port stops at its own event boundary while no filter
bank is left, and a status read right behind an update reports
configuration loaded as 0 (run record "Configuration in event order and
the seed port's boundary", `runs/config_order.rst`).  The partition's ECO
stage repairs setup without new buffers and routes again only the nets
that it touches (run record "Partition closure of the configuration
change", `runs/closure_6.rst`).  The top's layout comes from two ECO
rounds on its routed base, which place their own antenna diodes beside the gates
over the ratio; the second round repairs on sign-off's extraction of the
first round's layout (run record "Top closure of the configuration
change", `runs/closure_7.rst`).  The figures are those of the runs named;
their commits are in `runs/runs.csv`.

## Targets and results

The figures come from the runs named in the last column, listed in
`runs/runs.csv` and described in the run records of `runs/`.  Every row
is of the changed RTL except the figures marked as release 1.3's.  Rows
of the layouts are of `rtp_partition_eco_10` and `himlung_rtp_eco2_7`;
`own_checks_eco2_7` names the own checks of `make signoff` run on them.  Sign-off
timing is at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with
extracted parasitics, 5% derates and 220 ps of setup uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on the RTL | every run passes | every run at both levels (12 runs each): the balanced workload and the random case in `workload` and `status_poll`, the rate floor, the BIST restart case, the partition symmetry sweep, and the configuration, seed bank, status, BIST timing and stalled-port tests joined to four of the runs | `ci_95b36fa_mutants` (bench), `bench_b2ec838`, `rtp_partition_signoff_10` |
| Pair rate against plan, sustained workload (specification 12.1: 2 events of 32 tracks, seed 2, pairs balanced over the partitions within 1%) | at least 0.98 | 1.000 (333.3 pairs per 1000 cycles at M = 4); seeds 3 to 10 of the same rule 0.989 mean, 0.965 worst in release 1.3 (not part of the goal; cause in specification 12.3) | `himlung_rtp_signoff_12` (goals), `runs/workload.rst` sections 8 and 9 |
| Random-event rate against plan (specification 12.3: the same events, tracks in the order drawn), recorded beside the goal | no bound; bench floor 0.90 | 0.933 (310.9), load bound of its split 0.934; seeds 3 to 10 0.897 mean, 0.852 worst in release 1.3 | `himlung_rtp_signoff_12` (goals), `runs/workload.rst` section 8 |
| Status polls during the workload | no loss | 333.4 with polls against 333.3 without (0.03%) | bench run `status_poll` (`himlung_rtp_signoff_14`) |
| Partition setup and hold, every mode and corner | 0 | setup +0.298 ns (slow), hold +0.026 ns (fast) | `rtp_partition_signoff_12` |
| Partition sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass (lock, DRC, LVS, antennas, IR, power, electrical, gate-level simulation, mutants, coverage among them); frozen, rebuilt, levels, faults and record not applicable (the run wrote the record anew with `--record`) | `rtp_partition_signoff_12` |
| Mutants | every survivor killed or argued | partition: survivors 101, 105 and 110, argued equivalent at the ports (`runs/mutants.rst`, sections 8 and 10); top: survivors 31 and 101, argued (sections 8 and 10) | `rtp_partition_signoff_12`, `himlung_rtp_signoff_14` |
| Partition outline | 2.55 to 2.66 mm2 | 1939.20 x 1345.68 um, 2.610 mm2 | `rtp_partition_signoff_12` (goals) |
| Partition utilization | 54% +-2 | 54.8% of the core (cells and SRAMs), with every floorplan and scan rule passing | `make utilization` on `rtp_partition_eco_10` (`own_checks_eco2_7`) |
| Partition cells | at most 84,000 | 52,902 synthesized | `rtp_partition_signoff_12` |
| Top outline | 12.1 to 12.6 mm2, 1.5:1 | 4380.96 x 2865.24 um, 12.55 mm2, 1.529:1 | `himlung_rtp_signoff_14` (goals) |
| Top's own utilization | 52% | missed: 45.7% of 1.958 mm2 with the ECO rounds' buffers and diodes; 52% would need a 354 um column, and the 369 um columns did not route (specification 10.2); listed in `signoff/pending` | `make utilization` on `himlung_rtp_eco2_7` (`own_checks_eco2_7`) |
| Top routing | no overflow, clean | no overflow at global route; 0 violations after detailed routing and after each ECO round | `himlung_rtp_stage_6`, `himlung_rtp_eco_7`, `himlung_rtp_eco2_7` |
| Top setup, hold, electrical, clocks | clean | setup +0.337 ns, hold +0.036 ns (fast); slew, capacitance and fanout pass; clocks missed: `u_seed_loader.u_skid.tail_data[61]` clock pin 170.5 ps against 150 ps (typical), 770 um from its leaf driver; listed in `signoff/pending` | `himlung_rtp_signoff_14` |
| Top sign-off, whole run | SIGNOFF PASS | missed: SIGNOFF FAIL; 26 checks pass (electrical, slack, antennas, IR, power, gate-level simulation and mutants among them) and clocks fails; LVS stopped with an error (no finished partition run, as the partition's run was being made again beside it) and passes run alone (`himlung_rtp_lvs_14`: passes (11 of 11 items)); DRC ended with an error (KLayout killed by the out-of-memory killer) and levels failed (`rtp_partition: no run of its own has judged this GDS`, not investigated) | `himlung_rtp_signoff_14` |
| Top closure | from its own stages, one ECO stage at most (design review W2) | missed: two ECO rounds on the routed base.  Round 1 on the base's extraction (setup -0.074 ns, hold -0.052 ns): 11 SRAM input delay cells, 58 design repair buffers, 58 hold buffers, 3 resized, 40 antenna diodes; round 2 on round 1's extraction (setup -0.107 ns at the seed loader's clock gate enable): 12 design repair buffers, 1 setup buffer and 2 pin swaps, 6 diodes | `himlung_rtp_eco_7`, `himlung_rtp_eco2_7`, `runs/closure_8.rst` |
| Flat clock skew and insertion | 0.7 ns, 5.1 ns | skew 0.681 ns and insertion 4.057 ns (slow), 0.350 and 1.828 ns (fast); ring_clk 0.198 ns | `make clock-tree` on `himlung_rtp_eco2_7` and `rtp_partition_eco_10` (`own_checks_eco2_7`) |
| Clock trunk on upper layers | Metal4 and above | missed: `clk_spine` has 42.72 um and 31.20 um on Metal3 in the channel under partition 1, laid by the second ECO round's router (the base and round 1 met the rule); every other trunk net met; listed in `signoff/pending` | `make clock-tree` (`own_checks_eco2_7`) |
| Static IR drop at the workload | 0.96% top, 0.64% partition | balanced workload, gate-level activity: top 0.738% (VDD), partition 0.055%; both levels at 1.25 x 0.991% against 2%; sign-off's own IR check 0.772% (top) and 0.055% (partition) | `make ir-em` on `himlung_rtp_eco2_7` and `rtp_partition_eco_10` (`own_checks_eco2_7`), `himlung_rtp_signoff_14`, `rtp_partition_signoff_12` |
| Supply current density at 1.25 x workload | 60% of the LEF limit | balanced workload: worst 36.0% (top VDD Via1 and Via2); from sign-off's own current reports 35.98% (top) and 35.21% (partition) | `make ir-em` and `make current-density` (`own_checks_eco2_7`) on `himlung_rtp_signoff_14` and `rtp_partition_signoff_12` |
| BIST of all 14 SRAMs on the final netlists | passes; a planted fault is named | pass, and each planted fault named | `make bist-gate` on `himlung_rtp_eco2_7` and `rtp_partition_eco_10` (`own_checks_eco2_7`) |
| Flat timing across the hierarchy | 0 | setup +0.198 ns (func and bist, slow), +4.703 ns (shift); hold +0.026 ns (fast); netlists with antenna diodes | `make flat-timing` on `himlung_rtp_eco2_7` and `rtp_partition_eco_10` (`own_checks_eco2_7`) |
| Scan flush through every chain; four-state outputs after reset | every chain; known | pass; pass | `make scan-flush gate-xcheck` on `himlung_rtp_eco2_7` and `rtp_partition_eco_10` (`own_checks_eco2_7`) |
| Hit latency, uncontended, to the solver | at most 8 cycles | missed: the pair register is loaded 8 cycles after the west port at every phase, but the solver starts the pair 9 to 23 cycles after it (worst 23 at M = 4, every partition), because it takes a pair only in a lane's start slot; listed in `signoff/pending` (specification 5.2) | `make latency` on the changed RTL |
| Power at the workload | none set | balanced workload's pair window: 81.392 mW a partition; the top with its four partitions 336.379 mW | `rtp_partition_signoff_12`, `himlung_rtp_signoff_14` |
| Partition power counted at the top | the partition's own figure, within 1% | 81.392 mW stated and measured (-0.00%) | `make macro-power` on `rtp_partition_signoff_12` (`own_checks_eco2_7`) |
| Antenna ratios, diode credit only for a diode on the net itself (the kit's deck also credits one joined through a higher metal) | 200, and up to 220 may stand | partition: 2 gate shapes over 200, both at 211.1 inside the track store's SRAM, none above 220; top (its GDS holds the partitions' layouts): 6 gate shapes over 200 (the partitions' 211.1, then 204.9 and 200.0 in the west column), none above 220 | `make strict-antenna` (`strict_antenna_eco_10`, `strict_antenna_eco2_7`; `runs/strict_antenna_rtp_partition_eco_10.txt`, `runs/strict_antenna_himlung_rtp_eco2_7.txt`) |
| Sign-off bench time, twelve runs together | 40 s (the sign-off command's advice) | top over: 45 s (`himlung_rtp_signoff_14`); partition 37.5 s (`rtp_partition_signoff_12`), the two run side by side | `rtp_partition_signoff_12`, `himlung_rtp_signoff_14` |

## Closed and open

What is closed after release 1.3 (run records "Configuration in event
order and the seed port's boundary" and "Hit latency to the solver",
`runs/config_order.rst` and `runs/latency.rst`):

- Each SRAM input net of both levels carries its own antenna diode, just
  outside the SRAM's halo across the edge nearest to the pin
  (`flow/scripts/sram_pin_diodes.tcl`), since `check_antennas` does not
  count the metal inside an SRAM up to its gates, up to 41% of the limit
  (run record "SRAM input diodes and a rebuild from an empty build
  folder", section 1).  The partition's GDS passes `make strict-antenna`
  (2 gate shapes at 211.1, none above 220), and `make signoff` runs that
  check among its own.
- The partition, rebuilt from synthesis in an empty build folder, gives
  SIGNOFF PASS (`rtp_partition_signoff_12`), and its rebuild from the
  global route stage gave the same DEF, netlist and views.
- The top's GDS passes `make strict-antenna` (worst 211.1, none above
  220); electrical passes at the top with the diodes beside the SRAM
  pins, and setup at the seed loader's clock gate enables is met at
  sign-off and in flat timing: the second ECO round repairs setup with
  buffers to 0.2 ns, since the partition's view gives `seed_ready` 0.10
  ns earlier than flat timing does.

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
- The top's ECO rounds place one antenna diode beside each gate pin over
  the ratio, on free sites and without the legalizer, and route again
  only the nets that they change and the clock trunk: with
  `repair_antennas`, the router had stalled after a round or stopped with
  DRT-1231 on pins of untouched nets.  The second round repairs on
  sign-off's extraction of the first round's layout (run record "Top
  closure of the configuration change", `runs/closure_7.rst`).  The flat
  clock insertion is 4.057 ns against 5.1 ns (`own_checks_eco2_7`).
- The top counts each partition at 81.392 mW, the partition's own figure
  (`make macro-power` passes).
- Section 12 of the specification says that the solver's starts are
  spaced unevenly at every M, 48 / M cycles apart on average, with the gaps
  at M = 4 in section 5.2.

What is open:

- The top's clock pin `u_seed_loader.u_skid.tail_data[61]` reads 170.5 ps
  against the clock slew limit of 150 ps at the typical corner
  (`himlung_rtp_signoff_14`): the register stands 770 um from the other
  three flops of its clock tree leaf, and the ECO rounds, which load the
  slow and fast corners only, do not repair clock nets.  The clock
  trunk's `clk_spine` runs 42.72 um and 31.20 um on Metal3, laid by the
  second ECO round's router, which routes the trunk again (`make
  clock-tree`).  Both are listed in `signoff/pending` and were not
  repaired (run record "SRAM input diodes and a rebuild from an empty
  build folder", sections 5 and 7).
- The top's whole sign-off run `himlung_rtp_signoff_14` has an LVS error:
  the partition's own run was being made again beside it, and the top's
  LVS found no finished partition run.  LVS was run alone afterwards on
  the same layout (`himlung_rtp_lvs_14`: passes, 11 of 11 items).  Its
  DRC ended with an error when the out-of-memory killer ended its KLayout
  jobs, and levels failed (`rtp_partition: no run of its own has judged
  this GDS`, not investigated).  The top's whole run has to be made
  again, alone.
- The top's stages now run again when any of the partition's four views
  changes, not only its LEF (`flow/flow.mk`).  Before, the working
  build's top of `himlung_rtp_signoff_12` had been placed on the views of
  `rtp_partition_eco_6` and signed off with those of `rtp_partition_eco_9`,
  so a build from an empty folder gave another top.  No rebuild has run
  with the new stamp; the top of `himlung_rtp_eco2_7` was placed on the
  views that it is signed off with.
- The top was closed with two ECO rounds on its routed base, against the
  single ECO stage of design review finding W2.  The first round's router
  lays out again nets that the round did not touch, so a net that met
  every limit on the base's extraction can come out over one, and the
  second round repairs on the first round's extraction.  Why the router
  finds no access point on pins away from the diodes of `repair_antennas`
  (DRT-1231) was not found.
- Hit latency to the solver: 9 to 23 cycles after the west port against 8
  (listed in `signoff/pending`; `make latency` fails, and CI runs `make
  latency-listed`, which passes only while the row names the measured
  figure).  The solver starts a pair only in a lane's start slot.
- Top's own utilization 45.7% against 52% (listed, `himlung_rtp_eco2_7`):
  the 452 um column that routes leaves 1.958 mm2 of own area; 52% needs 1.677 mm2, a 354 um
  column (1.495:1), and the 369 um columns of the 1.5:1 die already
  overflowed (`runs/floorplan_3.rst`).
- Both levels were built from synthesis in an empty build folder, but by
  make's level targets one after another, not as one `make signoff`, and
  the top's second build started from its global route stage with make
  told to take the partition's LEF stamp as current (`make -o`) while the
  partition was built again beside it.  No `signoff run --release` was
  made.
- The sign-off bench took 45 s at the top and 37.5 s at the partition
  in `himlung_rtp_signoff_14` and `rtp_partition_signoff_12`, run side
  by side, against the command's advice of 40 s.
- The `config_boundary` test's window between an update and configuration
  loaded was not reached by the changed design, because no bank was free
  for event 2 before the update.  The reasons given for the minimum reset
  lengths (specification section 8) do not follow from the RTL, whose
  resets assert asynchronously; the stated lengths are longer than needed
  and stand.
- Balanced workloads of other seeds stay below their bounds (seed 10 at
  0.965) until the hit FIFO is deepened; the 96-entry FIFO was run only in
  the queue model.
- The BIST simulation runs without SDF: Icarus could not read the kit's
  SDF (see `tests/bist_gate/run.sh`).
- Known from before: the partition's fail bit in the BIST status covers
  all three of its SRAMs.

## Releases

No release has been made from the changed RTL.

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

`make ci` passed through `.ci/run` as one command in a fresh clone with
an empty HOME on `6ce9f6a` in 25 minutes 38 seconds (`ci_6ce9f6a`).

It compares the project with the locked limits, regenerates and compares the
test cases, runs the model's unit tests, checks in a four-state Icarus
simulation that no control output is unknown after reset, measures the hit
latency to every solver's start and holds it to its row in
`signoff/pending` (`make latency-listed`), runs the testbench at both levels
and the mutants and coverage under `signoff`, places the partition and builds
its clock tree and views, synthesizes the top, runs the early sign-off of
both levels, and holds the placed partition to its floorplan and scan rules.
It takes about 30 minutes.

Other targets: `make gds-rtp_partition`, `make eco-rtp_partition`,
`make eco-himlung_rtp` and `make eco2-himlung_rtp` (each level to GDS and
its timing ECO rounds; the partition's round and the top's second round
are handed off), `make handoff`, `make -j2 signoff`
(both levels whole, then the own checks `handoff-check`, `macro-power`,
`scan-flush`, `gate-xcheck`, `bist-gate`, `flat-timing`, `clock-tree`,
`current-density`, `utilization`, `latency`, `ir-em` and
`strict-antenna`, the last about 45 minutes), `make wire-rc` (the
top's placement wire estimate against sign-off's extraction of a routed
top), `make bench` (the bench's runs under Verilator), `tb/spread.sh` (the
workload and random rates of other generator seeds), `tb/probe/run.sh`
(the solver start probe on other seeds), `make unit-tests`, `make place`
(both levels through detailed placement), `make check-floorplan` (both
placed levels), `make cases` (regenerate the vectors).  A flow stage
reruns when the content of its inputs changes.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
