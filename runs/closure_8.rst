SRAM input diodes and a rebuild from an empty build folder
===========================================================

This record covers the diodes at the SRAM inputs of both levels, the
rebuild of both levels from synthesis in an empty build folder, and the
top's setup margin at the seed loader's clock gates.  The runs named here
are listed in ``runs.csv``.  Slack is at the slow corner (1.08 V, 125 C)
unless a corner is named.

1. Antenna ratios at the SRAM inputs
------------------------------------

``make strict-antenna`` (``tests/antenna/strict_antenna.sh``) reads the
GDS with the kit's antenna deck changed to credit only a diode on the net
itself, and counts the metal inside the SRAMs up to their gates.  On
``rtp_partition_eco_9`` it found the B port address pins 4 and 7 of
histogram bank 1's SRAM at 253.9 and 226.7 against 200, and on the top's
GDS the queue's mask SRAM at 254.0, all on nets that ``check_antennas``
and sign-off's own antenna check pass.

``check_antennas`` does not count that inner metal.  The SRAMs' LEF
states it for each input: ``ANTENNAMAXAREACAR`` up to 82.4 (B_ADDR[7] of
the 2-port SRAMs, 41% of the limit of 200) and 70.2 (A_ADDR[5] of the
1-port SRAM).  ``check_antennas -verbose`` on A_ADDR[0] of histogram bank
0's SRAM in ``rtp_partition_eco_10`` gives a partial ratio of 0.58 on
Metal2, where the LEF's ``ANTENNAPARTIALMETALAREA`` of that pin alone is
8.77 um2 over 0.20 um2 of gate.

Both levels now put one ``sg13g2_antennanp`` on each SRAM input net of
signal type after the global route's repair, just outside the SRAM's halo
across the edge nearest to the pin, legalise, and route the changed nets
incrementally (``flow/scripts/sram_pin_diodes.tcl``, called from each
level's ``grt/post_grt.tcl``).  Clock nets keep their tree leaves.  The
partition's SRAMs have their pins on the bottom edge and get 628 diodes;
the top's two queue SRAMs, turned by 90 degrees with their pins on the
east edge, get 608.

2. The partition
----------------

The partition was laid out again from synthesis in an empty build folder
(commit ``d823fa7``; make's targets from the partition's base parasitics
to its views), as ``rtp_partition_eco_10``.  Global routing had no
overflow; detailed routing took 1,042 s to 0 violations, and three
antenna rounds after it put 31, 2 and 1 diodes.  The ECO read setup
-0.687 ns and hold +0.029 ns on sign-off's extraction of the base, put 39
buffers in 32 nets, resized 129 cells (estimate +0.271 ns, hold +0.069
ns), routed 1,197 of 1,236 touched nets again to 0 violations, and one
antenna round put 9 diodes on 7 nets.

After the diode procedure was changed to the nearest edge (section 3),
the partition was built again from its global route stage (commit
``ceb8287``, ``rtp_partition_eco_10_rebuild``); on the partition's clock
tree database both versions of the procedure place the same 628 diodes on
the same nets and sites.  The rebuild's DEF, netlist, SDC, LEF and three
Liberty views came out identical to those of ``rtp_partition_eco_10``,
and its SPEF differs only in its ``*DATE`` line.  Its GDS was written
anew, and ``make macro-power`` found that the GDS which
``rtp_partition_signoff_11`` had read no longer matched the build's, so
the partition's sign-off was run again on the rebuild
(``rtp_partition_signoff_12``).

Its whole sign-off run, recorded in ``signoff.csv``
(``rtp_partition_signoff_11``, excerpt ``rtp_partition_signoff_11.txt``),
gives SIGNOFF PASS with 29 checks passing: setup +0.298 ns, hold +0.026 ns
(fast), 81.392 mW at the workload, and 29.6 s for the bench.
``make strict-antenna`` on its GDS (``strict_antenna_eco_10``, excerpt
``strict_antenna_rtp_partition_eco_10.txt``) finds 2 gate shapes over 200,
both at 211.1, inside the track store's SRAM
(``u_track_store.u_memory.u_macro``), and none above the bar of 220.

The top counts each partition at 81.392 mW.

3. The top's first rebuild
--------------------------

The top was laid out from synthesis on the views of
``rtp_partition_eco_10`` (commit ``d823fa7``), as ``himlung_rtp_stage_5``:
616 partition pin diodes and 608 SRAM input diodes after the global
route's repair, no overflow, detailed routing in 1,141 s to 0 violations,
and one antenna round of 409 diodes after it, which left 12 nets over the
ratio for the ECO.  The two ECO rounds followed as before:

======================================  =========================================
Round                                   Repair
======================================  =========================================
1 (``himlung_rtp_eco_6``), on the       setup -0.172 ns, hold -0.058 ns; 1 SRAM
base's extraction                       input delay cell; 79 design repair
                                        buffers; 184 hold buffers; 2 cells
                                        resized for setup (estimate +0.014
                                        ns); 2,392 of 2,672 touched nets
                                        routed again; antenna rounds of 82
                                        and 3 diodes
2 (``himlung_rtp_eco2_6``), on the      setup +0.001 ns, hold +0.047 ns; 8
first round's extraction                design repair buffers in 23 nets; no
                                        hold repair; no resize; 729 of 737
                                        touched nets routed again; one
                                        antenna round of 45 diodes
======================================  =========================================

Its whole sign-off run, recorded in ``signoff.csv``
(``himlung_rtp_signoff_13``, excerpt ``himlung_rtp_signoff_13.txt``), gives
SIGNOFF FAIL: 29 checks pass and electrical fails on four SRAM inputs at
the slow corner::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst
      u_hit_queue.u_mask_sram.u_macro/A_BIST_EN 1.078 ns (at most 1),
      u_hit_queue.u_mask_sram.u_macro/B_BIST_EN 1.077 ns (at most 1)

with the coordinate SRAM's ``A_DIN[20]`` (0.67 ns) and ``A_MEN`` (0.62
ns) against 0.6 ns.  The mask SRAM's net is driven by a ``buf_2`` at
(205, 2429) and reaches its two pins at (147, 2485 and 2519) and two
diodes at (162, 2179) and (162, 2818), with 244 fF of wire.  The top's
SRAMs are turned by 90 degrees with their pins on the east edge, and the
first version of the procedure put each diode below or above the SRAM,
up to 359 um from its pin.  ``make strict-antenna`` on this GDS
(``strict_antenna_eco2_6``, excerpt
``strict_antenna_himlung_rtp_eco2_6.txt``) found 22 gate shapes over 200
and 2 above the bar of 220, the worst at 238.2 inside the coordinate
SRAM, away from those diodes.

The procedure now puts each diode across the SRAM edge nearest to its pin
(commit ``ceb8287``).  On the clock tree databases the farthest diode
stands 12.1 um from its pin before legalising at both levels, against
359.4 um for the top before; the partition's 628 diodes keep their names,
nets and places.

Setup met by 0.007 ns, at the seed loader's clock gate enable
``u_seed_loader.u_loader_gate``, from partition 2's ``seed_ready``.  Flat
timing of both netlists (``make flat-timing``) misses the same endpoint
by 0.099 ns in the func and bist modes: the partition's view gives
``seed_ready`` 3.183 ns after the partition's clock pin, and the flat
netlist 3.286 ns (clock tree inside the partition, clock to output 0.398
ns and output buffer 0.192 ns).  On the top's side the path runs through
a ``nor2b_2`` (0.923 ns) and a ``nor2_2`` that drives 152 fF (0.893 ns),
the largest cells of their kind, so the second round, which repaired
setup by resizing only, changed nothing on it.  In the second round's
own mode, on sign-off's extraction of this layout, only two endpoints
lie under 0.3 ns: this one (+0.007 ns) and the result merger's port head
gate (+0.221 ns).  The second round now repairs setup with new buffers
to a margin of 0.2 ns (commit ``f9fd267``); design repair, which runs
first, inserted buffers in both rounds here.

``make handoff-check``, ``scan-flush``, ``gate-xcheck`` and ``bist-gate``
passed on this layout (``own_checks_eco2_6``); the other own checks were
not run on it.

4. The top's second rebuild
---------------------------

The top was laid out again from its global route stage with both changes
(commits ``ceb8287`` and ``f9fd267``), beside the partition's rebuild.
make was told to take the partition's LEF stamp as current (``make -o``),
so that the top did not wait for the partition; the second round was run
once the partition's views had been found identical.

======================================  =========================================
Stage or round                          Result
======================================  =========================================
Base (``himlung_rtp_stage_6``)          616 partition pin and 608 SRAM input
                                        diodes; detailed routing 1,299 s to 0
                                        violations; one antenna round of 346
                                        diodes, 20 nets left over the ratio
Round 1 (``himlung_rtp_eco_7``), on     setup -0.074 ns, hold -0.052 ns; 11
the base's extraction                   SRAM input delay cells; 58 design
                                        repair buffers in 40 nets; 58 hold
                                        buffers; 3 cells resized (estimate
                                        +0.049 ns, hold +0.060 ns); 2,377 of
                                        2,635 touched nets routed again;
                                        antenna rounds of 37 and 3 diodes, 0
                                        nets over the ratio after them
Round 2 (``himlung_rtp_eco2_7``), on    setup -0.107 ns at the seed loader's
the first round's extraction            clock gate enable, hold +0.038 ns; 12
                                        design repair buffers in 15 nets; setup
                                        repaired with 1 buffer and 2 pin swaps
                                        to +0.204 ns (2 endpoints); no hold
                                        repair; 270 of 287 touched nets routed
                                        again; one antenna round of 6 diodes
======================================  =========================================

5. Sign-off of the second rebuild
---------------------------------

The whole sign-off run on ``himlung_rtp_eco2_7``, recorded in
``signoff.csv`` (``himlung_rtp_signoff_14``, excerpt
``himlung_rtp_signoff_14.txt``), gives SIGNOFF FAIL: 26 checks pass, and
clocks, LVS, DRC and levels fail.  Its DRC ran for 2 h 13 min, beside the
partition's run and the strict antenna check, and ended with an error
(``klayout exited with -9``); the kernel's log shows the out-of-memory
killer ending three ``klayout.bin`` processes in that time.  Levels
failed with ``rtp_partition: no run of its own has judged this GDS``,
which was not investigated.  Electrical passes: the SRAM inputs are
within their slew limits.  Setup is met by +0.337 ns and hold by +0.036
ns, and the power at the workload is 336.379 mW; the seed loader's clock
gate enables are no longer the worst endpoints.  Clocks fails on one clock pin
at the typical corner::

    fail slew/func/typ_1p20V_25C: 170.5 ps (at most 150),
      u_seed_loader.u_skid.tail_data[61]$_DFF_P_/CLK; 1 of 5547 pins over

The leaf net that clocks it, ``clknet_4_9__leaf_u_seed_loader.u_skid.tail_clk``
(a ``buf_16`` at (332, 2383)), has three flops of the skid's tail register
near (330, 2610) and this one at (333, 1612), 770 um away, beside a diode
(``eco_antenna_33``) that the first round's antenna round put at its clock
pin before routing the net again; 266 fF of wire.  The register stands
beside the logic that it feeds (the skid's output register bit 61 at
(301, 1569) and a filter bank flop), as the other bits of the tail
register stand beside theirs, up to 1,000 um apart, and the clock tree
builder gave it the leaf of three bits near y = 2610 um.  On
``himlung_rtp_eco2_6``, whose placement and clock tree are the same, that
pin read 145.77 ps, the worst clock pin there too.  The ECO rounds load
the slow and fast corners only and do not repair clock nets.

Its LVS check stopped with an error::

    error inside/rtp_partition: nothing shows that this macro is clean:
      give its SPICE as netlist, or give its gds and sign that off first

The partition's own sign-off was being run again beside it
(``rtp_partition_signoff_12``, after ``make macro-power`` had found that
the GDS read by ``rtp_partition_signoff_11`` was no longer the build's),
and the top's LVS found no finished partition run.  Run alone afterwards
on the same layout (``himlung_rtp_lvs_14``, excerpt
``himlung_rtp_lvs_14.txt``), LVS passes, 11 of 11 items, with the
partition a black box passed in ``rtp_partition_signoff_12``.

``make clock-tree`` finds skew and insertion within their limits (0.681
and 4.057 ns at the slow corner, 0.350 and 1.828 ns at the fast) and two
pieces of the trunk below Metal4: ``clk_spine`` runs 42.72 um and 31.20
um on Metal3 at y = 1502 um, in the channel under partition 1's lower
edge.  The base and the first round met the rule (their longest Metal3
piece of ``clk_spine`` 1.86 and 0.96 um); the second round routes the
trunk again, and its router laid these two pieces.

The other own checks on this layout (``own_checks_eco2_7``): flat timing
passes (setup +0.198 ns, hold +0.026 ns at the fast corner); scan flush,
four-state outputs after reset, BIST on the final netlists and the
hand-off views pass; the top's own utilization is 45.7% against 52% and
the hit latency 23 cycles against 8, both listed.  ``make ir-em``
gives 0.738% (top, VDD) and 0.055% (partition) of drop at the workload,
0.991% for both levels at 1.25 times it, and current density at most
36.0% of the LEF limit; ``make current-density`` reads 35.98% (top) and
35.21% (partition) from the sign-off runs' current reports, and ``make
macro-power`` passes at -0.00%.  ``make strict-antenna`` on the top's GDS
(``strict_antenna_eco2_7``, excerpt
``strict_antenna_himlung_rtp_eco2_7.txt``) finds 6 gate shapes over 200,
the worst the partitions' 211.1, then 204.9 and 200.0 in the west column,
and none above the bar of 220.

6. The top's dependence on the partition's views
------------------------------------------------

The top layout of ``himlung_rtp_signoff_12`` (setup +0.229 ns) was placed
and given its clock tree on the views of ``rtp_partition_eco_6``
(``himlung_rtp_stage_3``, routed again as ``himlung_rtp_stage_4``) and
signed off with those of ``rtp_partition_eco_9``: make laid the top out
again only when the partition's LEF changed, so the later partition ECO
left the top's layout standing.  A build from an empty folder places the
top on the views that it is signed off with, and so gives another layout;
whether the views alone account for a difference in slack was not
checked.  The stamp that gates the top's synthesis database now holds the
checksums of the partition's LEF and its three Liberty views (commit
``a9daf2b``), so every stage of the top runs again when any of them
changes.  No rebuild was run with that stamp: the top of
``himlung_rtp_eco2_7`` was placed on the views of ``rtp_partition_eco_10``,
which the partition's rebuild gave again unchanged.

7. What is open
---------------

- The top's clock pin over the clock slew limit (section 5) and the
  clock trunk's two Metal3 pieces, both listed in ``signoff/pending``.
  Neither was repaired: a repair would move the far register of the
  skid's tail next to its leaf or give it a leaf of its own, and keep the
  trunk's wires, or check them, in the second ECO round.
- The top's sign-off run's LVS check stopped with an error while the
  partition's run was being made again beside it, and LVS passed when run
  alone afterwards; its DRC ended when the out-of-memory killer ended its
  KLayout jobs, and levels failed on the partition's GDS (not
  investigated).  The top's whole run has to be made again, alone
  (section 5).
- Two ECO rounds at the top against the single ECO stage of design review
  finding W2; the top's own utilization (45.7%) and the hit latency (23
  cycles) stay listed.
