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

![Routed top level, 4381 x 2865 um: four partitions (grey), the west column with the window filter and the queue SRAMs at its ends, and the spine with the two clock pin columns kept free (himlung_rtp_eco2_8, drawn by flow/scripts/layout_picture.py)](runs/himlung_rtp_routed.png)

Both levels give **SIGNOFF PASS** in their whole `signoff` runs on the
layouts that are handed off.  The partition `rtp_partition_eco_10` passes
in `rtp_partition_signoff_13` (29 checks; excerpt
`runs/rtp_partition_signoff_13.txt`).  The top's `himlung_rtp_eco2_8`
passes in `himlung_rtp_signoff_15` (30 checks; excerpt
`runs/himlung_rtp_signoff_15.txt`), made after the partition's run had
finished and beside no other sign-off run of this build folder: setup +0.331 ns, hold +0.031 ns, every clock pin within the
clock slew limit at the typical corner (worst 127.4 ps against 150 ps),
and DRC, LVS and levels pass.  Each ECO round of both levels now measures
every clock pin at the typical corner on the extracted layout that it
reads and on its own, gives the pins over 140 ps a clock buffer, and
stops on any left (`flow/scripts/clock_slew.tcl`); it keeps the trunk's
guides through its global route and its runs on Metal4 and above
(`flow/scripts/route_checks.tcl`), and `make clock-tree` passes (run
record "Clock pins at the typical corner and the trunk's layers",
`runs/closure_9.rst`).  The figures of `runs/signoff.csv` are those of
`rtp_partition_signoff_13` and `himlung_rtp_signoff_15`.

**The design is not signed off.**  Two targets are missed and listed in
`signoff/pending`: the top's own utilization (45.7% against 52%,
specification section 10.2) and the hit latency to the solver (9 to 23
cycles after the west port against 8, specification section 5.2, run
record "Hit latency to the solver", `runs/latency.rst`); `make
utilization` and `make latency` fail on them and every other own check
passes.  No `make signoff` from a clean checkout has run to its end on
these layouts: they come from the working build, where the top's rounds
and the own checks were run with `make -o` on the partition's stamps;
a clean checkout's build of `9e6520f` from an empty folder rebuilt both
handed-off layouts and their views identically, and its sign-off runs
and own checks had not ended (section "Closed and open").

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
change", `runs/closure_7.rst`), and both hold the clock pins and the
trunk as above.  The figures are those of the runs named;
their commits are in `runs/runs.csv`.

## Targets and results

The figures come from the runs named in the last column, listed in
`runs/runs.csv` and described in the run records of `runs/`.  Every row
is of the changed RTL except the figures marked as release 1.3's.  Rows
of the layouts are of `rtp_partition_eco_10` and `himlung_rtp_eco2_8`;
`own_checks_eco2_8` names the own checks of `make signoff` run on them.  Sign-off
timing is at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with
extracted parasitics, 5% derates and 220 ps of setup uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on the RTL | every run passes | every run at both levels (12 runs each): the balanced workload and the random case in `workload` and `status_poll`, the rate floor, the BIST restart case, the partition symmetry sweep, and the configuration, seed bank, status, BIST timing and stalled-port tests joined to four of the runs | `ci_95b36fa_mutants` (bench), `bench_b2ec838`, `rtp_partition_signoff_10` |
| Pair rate against plan, sustained workload (specification 12.1: 2 events of 32 tracks, seed 2, pairs balanced over the partitions within 1%) | at least 0.98 | 1.000 (333.3 pairs per 1000 cycles at M = 4); seeds 3 to 10 of the same rule 0.989 mean, 0.965 worst in release 1.3 (not part of the goal; cause in specification 12.3) | `himlung_rtp_signoff_15` (goals), `runs/workload.rst` sections 8 and 9 |
| Random-event rate against plan (specification 12.3: the same events, tracks in the order drawn), recorded beside the goal | no bound; bench floor 0.90 | 0.933 (310.9), load bound of its split 0.934; seeds 3 to 10 0.897 mean, 0.852 worst in release 1.3 | `himlung_rtp_signoff_15` (goals), `runs/workload.rst` section 8 |
| Status polls during the workload | no loss | 333.4 with polls against 333.3 without (0.03%) | bench run `status_poll` (`himlung_rtp_signoff_15`) |
| Partition setup and hold, every mode and corner | 0 | setup +0.298 ns (slow), hold +0.026 ns (fast) | `rtp_partition_signoff_13` |
| Partition sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass (lock, DRC, LVS, antennas, IR, power, electrical, clocks, gate-level simulation, mutants, coverage among them); frozen, rebuilt, levels, faults and record not applicable (the run wrote the record anew with `--record`); clock pins at most 113.5 ps at the typical corner | `rtp_partition_signoff_13` |
| Mutants | every survivor killed or argued | partition: survivors 101, 105 and 110, argued equivalent at the ports (`runs/mutants.rst`, sections 8 and 10); top: survivors 31 and 101, argued (sections 8 and 10) | `rtp_partition_signoff_13`, `himlung_rtp_signoff_15` |
| Partition outline | 2.55 to 2.66 mm2 | 1939.20 x 1345.68 um, 2.610 mm2 | `rtp_partition_signoff_13` (goals) |
| Partition utilization | 54% +-2 | 54.8% of the core (cells and SRAMs), with every floorplan and scan rule passing | `make utilization` on `rtp_partition_eco_10` (`own_checks_eco2_8`) |
| Partition cells | at most 84,000 | 52,902 synthesized | `rtp_partition_signoff_13` |
| Top outline | 12.1 to 12.6 mm2, 1.5:1 | 4380.96 x 2865.24 um, 12.55 mm2, 1.529:1 | `himlung_rtp_signoff_15` (goals) |
| Top's own utilization | 52% | missed: 45.7% of 1.958 mm2 (0.702 mm2 of cells, 0.193 mm2 of queue SRAM) with the ECO rounds' buffers and diodes; 52% would need a 354 um column, and the 369 um columns did not route (specification 10.2); listed in `signoff/pending` | `make utilization` on `himlung_rtp_eco2_8` (`own_checks_eco2_8`) |
| Top routing | no overflow, clean | no overflow at global route; 0 violations after detailed routing and after each ECO round | `himlung_rtp_stage_6`, `himlung_rtp_eco_8`, `himlung_rtp_eco2_8` |
| Top setup, hold, electrical, clocks | clean | setup +0.331 ns (slow), hold +0.031 ns (fast); slew, capacitance and fanout pass; clock pins at most 127.4 ps at the typical corner against 150 ps | `himlung_rtp_signoff_15` |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass (DRC, LVS, levels, electrical, clocks, slack, antennas, IR, power, gate-level simulation and mutants among them), made after the partition's run had finished, beside the own checks and a clean checkout's build in another folder; frozen, rebuilt, faults and record not applicable | `himlung_rtp_signoff_15` |
| Top closure | from its own stages, one ECO stage at most (design review W2) | missed: two ECO rounds on the routed base.  Round 1 on the base's extraction (setup -0.074 ns, hold -0.052 ns; 142.0 ps at one clock pin): 1 clock buffer, 11 SRAM input delay cells, 58 design repair buffers, 58 hold buffers, 3 resized, 49 antenna diodes; round 2 on round 1's extraction (setup -0.112 ns): 11 design repair buffers, 2 setup buffers, 6 diodes | `himlung_rtp_eco_8`, `himlung_rtp_eco2_8`, `runs/closure_9.rst` |
| Flat clock skew and insertion | 0.7 ns, 5.1 ns | skew 0.681 ns and insertion 4.036 ns (slow), 0.349 and 1.817 ns (fast); ring_clk 0.196 ns | `make clock-tree` on `himlung_rtp_eco2_8` and `rtp_partition_eco_10` (`own_checks_eco2_8`) |
| Clock trunk on upper layers | Metal4 and above, twice the default width and spacing | met: every run over 20 um of the 10 trunk nets on Metal4 or above, all on the `clock_trunk` rule (`clk_spine` 3.48 um on Metal2 and 5.76 um on Metal3 in pin access pieces) | `make clock-tree` (`own_checks_eco2_8`) |
| Static IR drop at the workload | 0.96% top, 0.64% partition | balanced workload, gate-level activity: top 0.738% (VDD), partition 0.055%; both levels at 1.25 x 0.991% against 2%; sign-off's own IR check 0.771% (top) and 0.055% (partition) | `make ir-em` on `himlung_rtp_eco2_8` and `rtp_partition_eco_10` (`own_checks_eco2_8`), `himlung_rtp_signoff_15`, `rtp_partition_signoff_13` |
| Supply current density at 1.25 x workload | 60% of the LEF limit | balanced workload: worst 35.67% (top VSS Via3); from sign-off's own current reports 35.64% (top) and 35.21% (partition) | `make ir-em` and `make current-density` (`own_checks_eco2_8`) on `himlung_rtp_signoff_15` and `rtp_partition_signoff_13` |
| BIST of all 14 SRAMs on the final netlists | passes; a planted fault is named | pass, and each planted fault named | `make bist-gate` on `himlung_rtp_eco2_8` and `rtp_partition_eco_10` (`own_checks_eco2_8`) |
| Flat timing across the hierarchy | 0 | setup +0.183 ns (func and bist, slow), +4.790 ns (shift); hold +0.026 ns (fast); netlists with antenna diodes | `make flat-timing` on `himlung_rtp_eco2_8` and `rtp_partition_eco_10` (`own_checks_eco2_8`) |
| Scan flush through every chain; four-state outputs after reset | every chain; known | pass; pass | `make scan-flush gate-xcheck` on `himlung_rtp_eco2_8` and `rtp_partition_eco_10` (`own_checks_eco2_8`) |
| Hit latency, uncontended, to the solver | at most 8 cycles | missed: the pair register is loaded 8 cycles after the west port at every phase, but the solver starts the pair 9 to 23 cycles after it (worst 23 at M = 4, every partition), because it takes a pair only in a lane's start slot; listed in `signoff/pending` (specification 5.2) | `make latency` on the changed RTL |
| Power at the workload | none set | balanced workload's pair window: 81.392 mW a partition; the top with its four partitions 336.367 mW | `rtp_partition_signoff_13`, `himlung_rtp_signoff_15` |
| Partition power counted at the top | the partition's own figure, within 1% | 81.392 mW stated and measured (-0.00%) | `make macro-power` on `rtp_partition_signoff_13` (`own_checks_eco2_8`) |
| Antenna ratios, diode credit only for a diode on the net itself (the kit's deck also credits one joined through a higher metal) | 200, and up to 220 may stand | partition: 2 gate shapes over 200, both at 211.1 inside the track store's SRAM, none above 220; top (its GDS holds the partitions' layouts): 6 gate shapes over 200 (the partitions' 211.1, then 204.9 and 200.0 in the west column), none above 220 | `make strict-antenna` on `himlung_rtp_eco2_8` and `rtp_partition_eco_10` (`strict_antenna_eco2_8`; `runs/strict_antenna_himlung_rtp_eco2_8.txt`) |
| Sign-off bench time, twelve runs together | 40 s (the sign-off command's advice) | top over: 45 s (`himlung_rtp_signoff_14`); partition 37.5 s (`rtp_partition_signoff_12`), the two run side by side; not read from the runs of these layouts, whose benches ran beside layout runs | `rtp_partition_signoff_12`, `himlung_rtp_signoff_14` |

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
- Both levels give SIGNOFF PASS in whole runs on the layouts that are
  handed off: `rtp_partition_signoff_13` on `rtp_partition_eco_10` and
  `himlung_rtp_signoff_15` on `himlung_rtp_eco2_8`.  The top's run was
  made after the partition's run had finished and beside no other
  sign-off run of this build folder, so that its LVS and levels checks
  read a finished partition run on the same GDS; its DRC passed beside
  the own checks and a clean checkout's build in another folder, with
  at least 17 GB of memory free when last read (the run before had the
  partition's run and the strict antenna check beside it).
- Clock pins at the typical corner: each ECO round of both levels
  measures every clock pin of the layout that it reads and of its own on
  the extracted layout, in a session with the typical corner alone,
  buffers the pins over 140 ps ahead of its repair, routes again any net
  that the extraction finds open, and stops on a pin over the target or
  an open after its routes (`flow/scripts/clock_slew.tcl`).  On the top,
  round 1 buffered `u_seed_loader.u_skid.tail_data[61]` (142.0 ps on the
  base); sign-off reads 127.4 ps at worst (run record "Clock pins at the
  typical corner and the trunk's layers", section 1).
- The trunk: each ECO round keeps the trunk's guides through its global
  route and holds every trunk run over 20 um to Metal4 and above after
  its routes, or stops (`flow/scripts/route_checks.tcl`; section 2);
  `make clock-tree` passes.
- The clock stage of its own that was tried first, after each routed
  database, stays in the tree outside the build as
  `flow/retired/clock_routes.tcl`, as run at commit `c85fddf` (where it
  was `flow/scripts/clock_routes.tcl`); its routes laid kept trunk nets
  again (run record "Clock pins at the typical corner and the trunk's
  layers", section 1).
- The partition's rebuilds from its final stage gave the same DEF,
  netlist, SPEF and views each time.  The top's stages run again when any
  of the partition's four views changes, not only its LEF
  (`flow/flow.mk`).
- The top's GDS passes `make strict-antenna` (6 gate shapes over 200, worst 211.1, none above 220); electrical
  passes at the top with the diodes beside the SRAM pins, and setup at
  the seed loader's clock gate enables is met at sign-off and in flat
  timing: the second ECO round repairs setup with buffers to 0.2 ns,
  since the partition's view gives `seed_ready` 0.10 ns earlier than
  flat timing does.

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
  clock insertion is 4.036 ns against 5.1 ns (`own_checks_eco2_8`).
- The top counts each partition at 81.392 mW, the partition's own figure
  (`make macro-power` passes).
- Section 12 of the specification says that the solver's starts are
  spaced unevenly at every M, 48 / M cycles apart on average, with the gaps
  at M = 4 in section 5.2.

What is open:

- No `make signoff` from a clean checkout has run to its end on these
  layouts.  The layouts come from the working build: the partition's
  base and ECO round were last run there at `c85fddf`, and for the top's
  rounds at `9e6520f` and for the own checks the partition's final and
  ECO stamps and the top's stamp of the partition's views were held with
  `make -o`.  One `make -j2 signoff` from a clean checkout of `9e6520f`
  in an empty build folder (`clean_9e6520f`, started at the same time as
  the top's rounds) rebuilt the partition in 1 h 25 min with the same
  DEF, netlist, SDC, SPEF (but its `*DATE` line), LEF and three views as
  the working build, and the top's routed base (synthesis to final
  report) in a further 1 h 56 min with the same DEF, netlist, SDC and
  SPEF as the working build's `himlung_rtp_stage_6`, and both ECO rounds
  with the same DEF, netlist, SDC and SPEF as `himlung_rtp_eco_8` and
  `himlung_rtp_eco2_8`, and the same top LEF and three views: the
  committed files rebuild both handed-off layouts from an empty folder,
  in 2 h 36 min to the top's views.  Its top's whole run had started
  when this was written, and its own checks were still ahead.
  At `9e6520f` `signoff/pending` still held the two rows that the top's
  clocks check and `make clock-tree` no longer fail on, and the top's
  clocks check fails on a row with nothing under it, so that run's top
  sign-off cannot give SIGNOFF PASS; the rows went at `409cdeb`, which
  changes nothing else that the build reads.  No `signoff run --release`
  was made.
- Each ECO round measures the layout that it reads after its own edits
  (`flow/himlung_rtp/eco/edits.tcl`), so the top's first round named the
  7 nets that its 11 SRAM input delay cells had changed as open; they
  were routed with the round's other changes in any case.
- Nothing keeps the detailed router from laying the trunk off its guides
  when other nets change around it; a round that does so stops.  On the
  tests of the run record, routing the trunk again, alone or with the
  nets in its way held out, gave the same runs on Metal3 each time.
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
- Top's own utilization 45.7% against 52% (listed, `himlung_rtp_eco2_8`):
  the 452 um column that routes leaves 1.958 mm2 of own area; 52% needs 1.677 mm2, a 354 um
  column (1.495:1), and the 369 um columns of the 1.5:1 die already
  overflowed (`runs/floorplan_3.rst`).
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
an empty HOME on `d998c59` in 18 minutes 49 seconds, beside the
clean checkout's build at nice 10 (`ci_d998c59`).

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
