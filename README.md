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

![Placed top level, 4099 x 2733 um: four partitions (grey), west column and spine](runs/himlung_rtp_placed.png)

**The design is not signed off.** Both levels are synthesized, floorplanned
and placed. The partition also has its clock tree. Neither level is routed,
so no whole `signoff` run exists yet, and the RTL is not frozen.

## Targets and results

The figures come from commit `a872961` (RTL) and the runs named in the last
column, which are listed in `runs/runs.csv` and recorded in `runs/*.rst`.
Placed timing uses ideal clocks and placement parasitics at the slow corner
(1.08 V, 125 C) with scan flip-flops, clock gates, 220 ps setup uncertainty
and 5% derates. The SRAM figures rest on the kit's Liberty views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on the RTL, both levels | every run passes | 12 of 12 pass | `signoff --only bench`, CI |
| Pair rate against plan | at least 0.98 | 0.983 (327.6 pairs per 1000 cycles at M = 4) | bench run `workload` |
| Multipliers per solver (M) | 4 to 8 | 4 | `rtl/rtp_pkg.sv` |
| Coverage of lines and branches | 90% | 96.1% of lines, 92.4% of branches | `signoff --only coverage`, CI on `320a6dd` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff --only mutants`, CI on `320a6dd` |
| Partition setup, slow, placed | WNS no worse than -0.36 ns (trial) | -0.016 ns, TNS -0.028 ns | `rtp_partition_place_4` |
| Partition setup, slow, after clock tree | 0 at sign-off | -0.175 ns (5 endpoints), hold +0.050 ns after repair | `rtp_partition_cts_1` |
| Top setup, slow, placed | WNS no worse than -0.36 ns (trial) | +0.024 ns, TNS 0 | `himlung_rtp_place_5` |
| Partition cells (plan 17,000; limit file 34,000) | 51,000 synthesized (1.5 x 34,000) | 42,124 without buffers | `rtp_partition_synth_7` |
| Top's own cells (plan 15,000; limit file 30,000) | 45,000 synthesized | 18,677 without buffers | `himlung_rtp_synth_3` |
| Partition utilization | 54% | 51.5% placed, 58.3% after the clock tree | `rtp_partition_place_4`, `rtp_partition_cts_1` |
| Top's own utilization | 52% | 34.7% placed | `himlung_rtp_place_5` |
| Plain channel between partitions | at most 25 um | 20.16 um | `himlung_rtp` floorplan |
| Hit latency, uncontended | at most 8 cycles | 8 cycles to every partition's solver input, on the RTL | `tests/latency` |
| Timing in every mode, slow and fast | met | not run (only `func` placed at the slow corner) | open |
| Clock insertion delay and skew | 5.1 ns, 0.7 ns | not run at the top | open |
| Static IR drop | 0.96% top, 0.64% partition | not run | open |
| Supply current density | 60% of the LEF DC limit | not run | open |
| DRC, LVS, antennas | clean | not run | open |
| BIST on the final netlist | passes | passes on the RTL only | open |

## Closed and open

What is closed:

- Specification, interface and design review documents (`doc/`), with the
  thirteen review findings and four further cases, each with the run that
  covers it.
- Reference model, solver arithmetic (48 multiplications per pair) and
  generated cases (`model/`, `tests/cases/`).
- Full RTL of both levels. The solver matches the model bit for bit at M = 4
  to 8 (`tests/unit/`).
- Self-checking testbench of twelve runs, passing at both levels, with
  coverage and mutants at their bars.
- Every testbench run that `doc/design_review.rst` names for findings R1 to
  R9, R13 and S1 to S4 passes. For R10 the first synthesis and floorplan are
  recorded (`runs/rtp_partition_synth.rst`), and for R12 the placed timing
  (`runs/closure_1.rst`). R11 (the top's global route) has not run. The hit latency of R12 is
  8 cycles on the RTL (`tests/latency/`).
- Constraints for `func`, `shift` and `bist` at both levels. The early
  sign-off runs pass at the partition (placed database) and at the top
  (synthesized netlist), with one open row (below).
- Floorplan, macro and pin placement, power grid, scan replacement and
  stitching scripts for both levels, and the floorplan check
  (`flow/check_floorplan.py`).

What is open:

- Routing, GDS and every sign-off check after placement, at both levels.
- The top's own utilization misses 52%. At the measured partition size
  (3.4 times the plan's area) a 1.5:1 die with 1.3:1 partitions leaves the
  top too much area. A partition of about 1.39:1 would meet both top targets,
  which is wider than the plan's 1:1 to 1.3:1.
- The partition is 2.5 times the plan's 17,000 cells. The solver lanes hold
  most of the registers (four contexts of about 250 bits per lane).
- The partition misses 54% after its clock tree (58.3%), because the tree and
  hold repair added 13% of area.
- The top is placed with partition views written from an SDC that drives
  `core_clk` through a buffer, which counts that cell into every arc.
- The hit latency check (`tests/latency/`) runs on the RTL only; it
  failed as it should on a copy that delays the partition's FIFO push by a
  cycle. Own scripts for clock insertion delay and skew, current density, flat timing across the hierarchy and the scan shift simulation
  are not written yet. The four-state check after reset
  (`tests/xcheck/`) runs on the RTL only, not yet on the final netlist; it
  failed as it should on a copy whose skid buffer lost one reset.
- The mutant survivors could not be told apart at the top ports in
  zero-delay simulation, and each was compared cycle by cycle at the ports:
  the partition reset synchronizer's test bypass (partition 2 releases two
  cycles earlier, hidden by the top waiting for all four), the peak finder's
  `initializing` hold in one partition (all four clear in step), its window
  enable stuck on (the window then also loads in cycles where nothing reads
  it), and, in an earlier draw, one inverted clock on a solver context's
  clock gate (the context written is never the one read in that cycle). A
  partition-level testbench could reach the first two.
- The workload case was chosen among three track-count sets after their
  queue-model rates were seen (0.978, 0.947, 0.984 at 32 FIFO entries). Over
  eight other seeds the queue model gives 0.984 on average and 0.956 at
  worst with the 48-entry FIFO, so other workloads can miss the 0.98 goal.
- A ring frame that reads the status also carries the configuration-valid
  bit, so every status poll starts a configuration handshake and drains the
  datapath before the same configuration is applied again.
- SRAM contents at power-up are not tested at RTL (the memory models start
  at zero). The gate-level simulation from random and all-ones starts has
  not run.
- The early top run on the synthesized netlist lists the false path to
  `test_so` as open (`signoff/pending`), because the chains are stitched only
  at placement.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`himlung_rtp`, `rtp_partition`, their units and wrappers) |
| `tb/` | Self-checking top-level testbench (`himlung_tb`, twelve runs) and `run.sh` |
| `model/` | Python reference model, solver arithmetic, case generator, schedule and queue model |
| `tests/cases/` | Test vectors written by `model/generate_cases.py` |
| `tests/unit/` | Unit checks of the solver, histogram and partition against the model |
| `constraints/` | SDC for both levels, modes `func`, `shift` and `bist` |
| `flow/` | OpenROAD-flow-scripts settings and hooks for both levels, `flow.mk` |
| `signoff/` | Sign-off configurations, the locked limits and the open rows |
| `doc/` | Specification, interface and design review |
| `runs/` | Run table (`runs.csv`), run records and layout pictures |

## Tools

The project needs the `signoff` command (the sign-off tool: only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP
SG13G2 platform, the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3.11.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It compares the project with the locked limits, regenerates and compares the
test cases, runs the model's unit tests, checks in a four-state Icarus
simulation that no control output is unknown after reset, measures the hit
latency to every solver input, runs the testbench at both levels
and the mutants and coverage under `signoff`, places the partition and builds
its clock tree and views, synthesizes the top, runs the early sign-off of
both levels, and holds the placed partition to its floorplan and scan rules.
It takes about 30 minutes.

Other targets: `make bench` (the twelve runs under Verilator), `make
unit-tests`, `make place` (both levels through detailed placement),
`make check-floorplan` (both placed levels), `make cases` (regenerate the
vectors).

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
