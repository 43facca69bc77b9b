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

![Routed top level, 4381 x 2865 um: four partitions (grey), the west column with the window filter and the queue SRAMs at its ends, and the spine (himlung_rtp_final_2)](runs/himlung_rtp_routed.png)

**The design is not signed off.** The partition on the new outline and the
changed RTL has a whole `signoff` run (`rtp_partition_signoff_3`): SIGNOFF
OPEN, 28 of 29 checks pass and setup misses by 0.927 ns.  The top on its
new outline was built by `make` through detailed routing without
violations (`himlung_rtp_final_2`), but its timing ECO stage stopped in the
router, so `make handoff` and the own checks that read the ECO's layout do
not complete.  The top's figures below come from a sign-off run of most
checks on the routed base layout (`signoff run signoff/himlung_rtp.toml -D
variant=base --only ...`, run `himlung_rtp_base_1`), which left out DRC,
the bench, gate-level simulation, mutants and coverage.  The figures are
those of commit `930b220` and the runs named; every miss stands in
`signoff/pending`.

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
| Partition setup and hold, every mode and corner | 0 | setup -0.927 ns on 70 endpoints (func and bist, slow), on a BIST clear path into the new bank row pointers; the head register paths of the first pass meet; hold +0.052 ns | `rtp_partition_signoff_3` |
| Partition electrical, DRC, LVS, antennas, IR | clean | electrical, DRC, LVS, antennas and IR pass (28 of 29 checks) | `rtp_partition_signoff_3` |
| Partition outline | 2.55 to 2.66 mm2 | 1939.20 x 1345.68 um, 2.610 mm2 | floorplan check, `rtp_partition_eco_2` |
| Partition utilization | 54% +-2 | 53.8% final | `flow/check_floorplan.py` on `rtp_partition_eco_2` |
| Partition cells | at most 84,000 | 52,652 synthesized | `rtp_partition_signoff_3` (size) |
| Top outline | 12.1 to 12.6 mm2, 1.5:1 | 4380.96 x 2865.24 um, 12.55 mm2, 1.529:1 | floorplan check, `himlung_rtp_final_2` |
| Top's own utilization | 52% | 44.1% final (column 61.4%) | `flow/check_floorplan.py` on `himlung_rtp_final_2` |
| Top routing | no overflow, clean | global route without overflow; 0 violations and 0 antenna misses after detailed routing | `himlung_rtp_grt_13`, `himlung_rtp_final_2` |
| Top setup, hold, electrical, clocks, LVS, IR | clean | setup -0.665 ns (29 endpoints, result merger), hold -0.035 ns (7); 22 capacitance misses (682 fF on a repair buffer); clocks, LVS, routing, antennas, crossings pass; IR 0.759%; DRC not run | `himlung_rtp_base_1` |
| Clock tree at placement, top registers | within the partitions' spread | within 0.173 ns of the partitions' mean flip-flop arrival | `himlung_rtp_cts_5` (leaves.tcl) |
| Flat clock skew and insertion | 0.7 ns, 5.1 ns | 0.483 ns and 3.845 ns (slow), 0.200 and 1.688 ns (fast); ring_clk 0.110 ns; trunk: 102 um of clk_west_pin on Metal2 | `tests/sta/clock_tree.sh` on `himlung_rtp_final_2` |
| Static IR drop at the workload | 0.96% top, 0.64% partition | 0.759% top with each partition's 78.56 mW (sign-off); partition passes; gate-level activity on the earlier layouts 0.794% and 0.040% | `himlung_rtp_base_1`, `rtp_partition_signoff_3`, `runs/ir_em.rst` |
| Supply current density at 1.25 x workload | 60% of the LEF limit | 41.9% partition, 32.5% top (6 um straps; 71.0% and 75.0% before) | `tests/power/current_density.py` on `rtp_partition_signoff_3`, `himlung_rtp_base_1` |
| BIST of all 14 SRAMs on the final netlists | passes; a planted fault is named | pass, and each planted fault named | `tests/bist_gate/run.sh` on `himlung_rtp_final_2` and `rtp_partition_eco_2` |
| Flat timing across the hierarchy | 0 | setup -0.915 ns (func, slow), -2.171 ns (shift, slow); hold -0.036 ns | `tests/sta/flat_timing.sh` on `himlung_rtp_final_2` |
| Scan flush through every chain; four-state outputs after reset | every chain; known | pass; pass | `tests/scan/run.sh`, `tests/gate_xcheck/run.sh` on `himlung_rtp_final_2` |
| Hit latency, uncontended | at most 8 cycles | 8 to every partition | `tests/latency` |
| Power at the workload | none set | 77.45 mW a partition | `rtp_partition_signoff_3` |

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
  (which stopped, see below).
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

What is open:

- Top: the timing ECO stage stopped in detailed routing with DRT-0206
  (a broken net) after repairing 30 nets and 38 hold endpoints.  In its
  mode without incremental routing the incremental global route starts
  after the touched wires are destroyed, which likely left those nets
  without guides.  `make handoff` stops there, and the top's views were
  not written.  The routed base misses setup by 0.665 ns, hold by 0.035 ns
  and capacitance on 22 pins; flat timing misses by 0.915 ns (func) and
  2.171 ns (shift).  The top's DRC was not run on this outline.
- Clock trunk: two Metal2 legs (49 and 53 um) from the west spine buffer
  to the west partitions' clock pins, below Metal4.
- Pair rate: the fixed workload reaches 0.933 of plan.  The partitions
  receive their pairs unevenly (1517 to 1702 pairs for seed 2), so the
  busiest partition bounds the rate at 0.934; a deeper FIFO or another
  dispatch order cannot lift it.  Listed as a miss.
- Partition setup: -0.927 ns on 70 endpoints from the histogram BIST controller through the hit FIFO clear to the bank row pointers. The path holds two hold delay cells of the clock tree stage (1.3 ns) and a sg13g2_buf_1 fanout buffer at 1.33 ns of slew; the flow's extraction read it at +0.01 ns, so the ECO left it. Next: an ECO round on sign-off's parasitics.
- Top's own utilization: the 452 um column that routes leaves 1.96 mm2 of
  own area, so the top lands at 44.1% against 52%; the 1.5:1 die with a
  369 um column did not route.  The die is 1.529:1.
- The first top DRC's 4,096 Metal1 pin shapes off the 5 nm grid lie inside
  the kit's 64x64 SRAM GDS (zero-area pin shapes at 1 nm coordinates), not
  at the partitions' origins, which are on the placement grid.
- `make ir-em` (gate-level workload activity) ran on the first-pass
  layouts only; sign-off's IR and current density on the outline layouts
  pass.
- The BIST simulation runs without SDF: Icarus could not read the kit's
  SDF (see `tests/bist_gate/run.sh`).
- The top's typical-corner timing view lacks the partition's typical
  Liberty, so its hold checks on `test_si` are missing from that view.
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

`make ci` passed in a fresh clone with an empty HOME on `b6f8f22` in about 20
minutes.  Sign-off of the top's routed layout before its ECO stage is
`signoff run signoff/himlung_rtp.toml -D variant=base`.

It compares the project with the locked limits, regenerates and compares the
test cases, runs the model's unit tests, checks in a four-state Icarus
simulation that no control output is unknown after reset, measures the hit
latency to every solver input, runs the testbench at both levels
and the mutants and coverage under `signoff`, places the partition and builds
its clock tree and views, synthesizes the top, runs the early sign-off of
both levels, and holds the placed partition to its floorplan and scan rules.
It takes about 30 minutes.

Other targets: `make gds-rtp_partition`, `make eco-rtp_partition` and
`make eco-himlung_rtp` (each level to GDS and its timing ECO), `make handoff`, `make signoff`
(both levels whole, then the own checks `handoff-check`, `scan-flush`,
`gate-xcheck`, `bist-gate`, `flat-timing`, `clock-tree`, `current-density`,
`utilization`, `latency` and `ir-em`), `make bench` (the thirteen runs under Verilator), `make
unit-tests`, `make place` (both levels through detailed placement),
`make check-floorplan` (both placed levels), `make cases` (regenerate the
vectors).  A flow stage reruns when the content of its inputs changes.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
