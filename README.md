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

![Routed top level, 4381 x 2865 um: four partitions (grey), the west column with the window filter and the queue SRAMs at its ends, and the spine (himlung_rtp_eco_3)](runs/himlung_rtp_routed.png)

**The design is not signed off.** The partition is signed off: its whole
`signoff` run on the layout after its timing ECO gives SIGNOFF PASS, 30
checks passed and four not applicable (`rtp_partition_signoff_4`, excerpt in
`runs/rtp_partition_signoff_4.txt`).  The top was built by `make` from an
empty build folder through detailed routing and its timing ECO
(`himlung_rtp_eco_3`), which is the top that `make handoff` delivers.  Its
sign-off of timing, electrical and clock checks (`himlung_rtp_eco_3_timing`)
leaves setup at -0.919 ns on 2 endpoints, hold at -0.045 ns on 1, and 5
slew and 3 capacitance misses.  A second ECO round at the top
(`himlung_rtp_eco2_1`) passes setup, hold, electrical and clock checks, but
sign-off's extraction found the clock spine partial there, so it is not
handed off.  The top's whole `signoff` run on
`himlung_rtp_eco_3` (`himlung_rtp_signoff_4`, excerpt in
`runs/himlung_rtp_signoff_4.txt`) ends in SIGNOFF FAIL: 27 checks pass, DRC,
LVS, IR, gate-level simulation, mutants and the partition levels check
among them; slack, electrical and the pair rate goal stand open on their
pending rows; and the record check failed, because `runs/signoff.csv` held
no row for the top.  The top's rows are now copied there from that run's
report.  The figures are those of commit `a12bb4b` and the runs named; every
miss stands in `signoff/pending`.

## Targets and results

The figures come from the runs named in the last column, listed in
`runs/runs.csv` and described in the run records of `runs/`.  Sign-off
timing is at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with
extracted parasitics, 5% derates and 220 ps of setup uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on the RTL | every run passes | 13 of 13 (`tb/run.sh`), the twelve of sign-off at the partition | `rtp_partition_signoff_3` (bench), `tb/run.sh` |
| Pair rate against plan, fixed workload (2 events of 32 tracks, seed 2) | at least 0.98 | 0.933 (310.9 pairs per 1000 cycles at M = 4); eight other seeds 0.899 mean, 0.852 worst | `runs/workload.rst` |
| Status polls during the workload | no loss | 310.9 with polls and without, results equal | bench run `status_poll` |
| Partition setup and hold, every mode and corner | 0 | setup +0.073 ns (func and bist, slow), hold +0.039 ns (fast) | `rtp_partition_signoff_4` |
| Partition sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass (DRC, LVS, antennas, IR, electrical, gate-level simulation, mutants, coverage among them), 4 not applicable | `rtp_partition_signoff_4` |
| Partition outline | 2.55 to 2.66 mm2 | 1939.20 x 1345.68 um, 2.610 mm2 | `rtp_partition_signoff_4` (goals) |
| Partition utilization | 54% +-2 | passes | `make utilization` on `rtp_partition_eco_4` |
| Partition cells | at most 84,000 | 52,652 synthesized | `rtp_partition_signoff_4` (size) |
| Top outline | 12.1 to 12.6 mm2, 1.5:1 | 4380.96 x 2865.24 um, 12.55 mm2, 1.529:1 | floorplan check, `himlung_rtp_final_2` (same floorplan in `himlung_rtp_final_3`) |
| Top's own utilization | 52% | 44.3% after the ECO | `make utilization` on `himlung_rtp_eco_3` |
| Top routing | no overflow, clean | 0 violations and 0 antenna misses after detailed routing and after the ECO's whole reroute | `himlung_rtp_final_3`, `himlung_rtp_eco_3` |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass incl. DRC, LVS, IR, levels, gate-level simulation, mutants, coverage; slack, electrical, goals open; record failed | `himlung_rtp_signoff_4` |
| Top setup, hold, electrical, clocks | clean | setup -0.919 ns (2 endpoints, config_pending to window filter clock gates), hold -0.045 ns (1); 5 slew and 3 capacitance misses; clocks pass. Second round: setup +0.165 ns, hold +0.049 ns, electrical pass, clk_spine extraction partial | `himlung_rtp_eco_3_timing`, `himlung_rtp_eco2_1_timing` |
| Clock tree at placement, top registers | within the partitions' spread | within 0.173 ns of the partitions' mean flip-flop arrival | `himlung_rtp_cts_5` (leaves.tcl) |
| Flat clock skew and insertion | 0.7 ns, 5.1 ns | 0.586 ns and 3.866 ns (slow), 0.264 and 1.712 ns (fast); ring_clk 0.121 ns; trunk: 42.12 and 23.10 um of clk_west_pin on Metal2 | `make clock-tree` on `himlung_rtp_eco_3` and `rtp_partition_eco_4` |
| Static IR drop at the workload | 0.96% top, 0.64% partition | gate-level workload activity: top 0.762% (VDD), partition 0.040%; both levels at 1.25 x 1.002% against 2%; partition sign-off IR passes | `make ir-em` on `himlung_rtp_eco_3` and `rtp_partition_eco_4`, `rtp_partition_signoff_4` |
| Supply current density at 1.25 x workload | 60% of the LEF limit | worst via 43.4% (partition), every top wire and via under 28% | `make ir-em` on `himlung_rtp_eco_3` and `rtp_partition_eco_4` |
| BIST of all 14 SRAMs on the final netlists | passes; a planted fault is named | pass, and each planted fault named | `make bist-gate` on `himlung_rtp_eco_3` and `rtp_partition_eco_4` |
| Flat timing across the hierarchy | 0 | setup -0.916 ns (func, slow, 2 endpoints), -2.236 ns (shift, slow, 1463 endpoints from core_rst_n through the shift-mode reset bypass); hold -0.045 ns (fast, 1) | `make flat-timing` on `himlung_rtp_eco_3` and `rtp_partition_eco_4` |
| Scan flush through every chain; four-state outputs after reset | every chain; known | pass; pass | `make scan-flush gate-xcheck` on `himlung_rtp_eco_3` and `rtp_partition_eco_4` |
| Hit latency, uncontended | at most 8 cycles | 8 to every partition | `tests/latency` |
| Power at the workload | none set | 77.475 mW a partition | `rtp_partition_signoff_4` |

## Closed and open

What is closed in this round:

- The RTL changes of the closure, in one batch with their reasons
  (specification, section 14): the hit FIFO in four banks with registered
  bank heads, so that a four-way select feeds the head register, and U
  bit 66 for status-read frames, with the `status_poll` bench run.
- The sustained workload defined in the specification (section 12) with
  its seed before it was measured, and eight more seeds measured on the
  RTL (`runs/workload.rst`).
- The outline: partitions widened to 1939.20 x 1345.68 um and 53.8%; the
  top's floorplan driven by seven global routes to a 452 um column and a
  spine kept free during global placement (`runs/floorplan_3.rst`),
  with the floorplan findings F1 to F4 in `doc/design_review.rst`.
- TM2.bR removed at its cause (4.8 um TopMetal2 straps), 6 um TopMetal1
  straps at both levels for the rail via stacks.
- The router crash in repair after global routing reproduced and
  explained as a use of freed memory inside the tool
  (`runs/grt_repair_crash.rst`); the top repairs after its clock tree and
  in an ECO stage on its routed database without incremental routing
  (which now completes).
- The top's own tree balanced branch by branch to the partitions
  (`runs/clock_balance.rst`), clock nets held to a fanout of 8 and the
  slew limit: flat skew 0.483 ns (1.68 ns before), and sign-off's clock
  checks (port register skew, clock pin slew) pass.
- Top setup from -11.03 ns to -0.665 ns with repair after placement and
  after the clock tree, and the top routed without violations by `make`.
- New own checks: BIST on the final netlists with planted faults,
  IR drop and current density at the workload's gate-level activity,
  the hand-off view check, and the column density in the floorplan
  check.  `doc/integration.rst` is the integration datasheet.

- The timing ECO stage reads sign-off's own extraction of the routed base
  (slow and fast SPEF), so its first report equals sign-off's figure; the
  partition's ECO then closed setup and electrical at sign-off, and the
  partition is signed off (`runs/closure_3.rst`).
- The top's timing ECO stage completes under `make` (a whole reroute
  without violations), and `make handoff` and the own checks run on it.
- IR drop and current density at the workload's gate-level activity on
  the outline layouts of both levels (`make ir-em`).
- The top's typical-corner view is written with the partition's typical
  Liberty.

What is open:

- Top setup -0.919 ns on 2 endpoints and hold -0.045 ns on 1, with 5 slew
  and 3 capacitance misses, after the first ECO round
  (`himlung_rtp_eco_3_timing`).  The second round (`make eco2-himlung_rtp`)
  closes them at sign-off, but sign-off's extraction finds the clock spine
  (`clk_spine`) partial after it, although that net was not among the
  rerouted ones; the cause is not found, and it is not handed off.
- The top's whole run failed its record check (no row for the top in
  `runs/signoff.csv`, since added from the run's report) and has not been
  repeated.
- Flat timing on the ECO layouts: setup -0.916 ns in func (the top's two
  sign-off endpoints) and -2.236 ns in shift on 1463 endpoints, where
  core_rst_n reaches the partitions' flip-flop resets through the
  shift-mode reset bypass within the 7.27 ns set_max_delay; hold -0.045 ns.
- Clock trunk: two Metal2 legs (42.12 and 23.10 um) of clk_west_pin from
  the west spine buffer to the west partitions' clock pins, below Metal4.
- Pair rate: the fixed workload reaches 0.933 of plan.  The partitions
  receive their pairs unevenly (1517 to 1702 pairs for seed 2), so the
  busiest partition bounds the rate at 0.934; a deeper FIFO or another
  dispatch order cannot lift it.  Listed as a miss.
- Top's own utilization: 44.3% against 52%.  The 452 um column that
  routes leaves 1.96 mm2 of own area; the 1.5:1 die with a 369 um column
  did not route.  The die is 1.529:1.
- Mutant survivors of the partition's run (`runs/mutants.rst`): 102 and
  106 are argued unobservable at the ports; 23 (lane 1 never starts, seen
  only as a lower pair rate) and 110 (a BIST restart seen only at the
  partition's ports) are observable, and the testbench lacks the cases
  that would catch them.
- The BIST simulation runs without SDF: Icarus could not read the kit's
  SDF (see `tests/bist_gate/run.sh`).
- Known from before: the partition's fail bit in the BIST status covers
  all three of its SRAMs.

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
| `tests/power/` | Supply current density from sign-off's current reports; IR drop and current density at the workload's gate-level activity |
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

`make ci` passed in a fresh clone with an empty HOME on `f2d0a88` (through
`.ci/run`) in 21 minutes 46 seconds.

It compares the project with the locked limits, regenerates and compares the
test cases, runs the model's unit tests, checks in a four-state Icarus
simulation that no control output is unknown after reset, measures the hit
latency to every solver input, runs the testbench at both levels
and the mutants and coverage under `signoff`, places the partition and builds
its clock tree and views, synthesizes the top, runs the early sign-off of
both levels, and holds the placed partition to its floorplan and scan rules.
It takes about 30 minutes.

Other targets: `make gds-rtp_partition`, `make eco-rtp_partition` and
`make eco-himlung_rtp` (each level to GDS and its timing ECO), `make eco2-himlung_rtp` (the top's second ECO round, not handed off), `make handoff`, `make signoff`
(both levels whole, then the own checks `handoff-check`, `scan-flush`,
`gate-xcheck`, `bist-gate`, `flat-timing`, `clock-tree`, `current-density`,
`utilization`, `latency` and `ir-em`), `make bench` (the thirteen runs under Verilator), `make
unit-tests`, `make place` (both levels through detailed placement),
`make check-floorplan` (both placed levels), `make cases` (regenerate the
vectors).  A flow stage reruns when the content of its inputs changes.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
