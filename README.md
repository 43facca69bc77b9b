# Himlung-RTP

Himlung-RTP is the Cherenkov angle histogram engine of one sector of a RICH
first-level trigger, in IHP SG13G2 at 137.5 MHz. Tracks arrive on a 64-bit
seed port and photon hits on a 64-bit hit port. A window filter matches each
hit against the ring boxes of up to 32 tracks and sends it to the partitions
that own a matching track. Each of four identical partitions (`rtp_partition`,
hardened once and placed four times) solves the mirror reflection point of
every hit-track pair with three Newton iterations, bins the emission angle
cosine into 32 bins per track, and returns one peak result per track through
the top's merger on a 32-bit result port.

![Placed partition](runs/rtp_partition_placed.png)

The design is **not signed off**. No level has been routed yet, so most
sign-off checks have not run. The table below says what has been measured
and where.

## Targets and results

Figures come from commit FIGURES_COMMIT and the runs named in the last column.

| Target | Limit | Measured | Run |
|---|---|---|---|
| RESULTS_TABLE | | | |

## Closed and open

| Item | State |
|---|---|
| STATUS_TABLE | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`himlung_rtp`, `rtp_partition` and their units, wrappers) |
| `tb/` | Self-checking top-level testbench (`himlung_tb`, twelve runs) and `run.sh` |
| `model/` | Python reference model, solver arithmetic, case generator, schedule and queue model |
| `tests/cases/` | Test vectors written by `model/generate_cases.py` |
| `tests/unit/` | Unit checks of the solver, histogram and partition against the model |
| `constraints/` | SDC for both levels, modes `func`, `shift` and `bist` |
| `flow/` | OpenROAD-flow-scripts settings and hooks for both levels, `flow.mk` |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Specification, interface and design review |
| `runs/` | Run table (`runs.csv`), run records and layout pictures |

## Tools

The project needs the `signoff` command (its sign-off tool: only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2
platform, the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3.11.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It checks the locked limits, regenerates and compares the test cases, runs the
model's unit tests, runs the testbench at both levels and the mutants and
coverage under the sign-off command, places the partition, and runs the early
sign-off of both levels and the floorplan check.

Other targets: `make bench` (the twelve runs under Verilator), `make
unit-tests`, `make place` (both levels through detailed placement), `make
signoff` (every level from a clean checkout, outside CI).

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
