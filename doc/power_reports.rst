.. ============================================================================
.. power_reports.rst : workload power, IR drop and current density method
.. ============================================================================

#####################################
Himlung-RTP workload power reports
#####################################

==========
1 Analysis
==========

The power reports give, for the partition (``rtp_partition``) and the top
(``himlung_rtp``) and for each supply net, the power at the sustained
workload, the worst static IR drop, a map of that drop, and the current
density of the worst supply wire and via on every layer. All of them are
taken from the final layouts and netlists of both levels, with the
switching activity of the testbench's ``workload`` run simulated on those
netlists. ``tests/power/workload_ir.sh`` runs the whole analysis, and
``make ir-em`` runs it on the hand-off results.

The analysis has four stages, listed in the following table.

=====  ==========================  =========================================
Stage  Tool                        Result
=====  ==========================  =========================================
1      Verilator, bench and final  Toggle rate and duty of every net of the
       netlists                    top and of ``u_partition_0``
2      OpenSTA in OpenROAD         Power of every instance at 1.2 V, 25 C
3      OpenROAD ``psm``            Node voltages and resistor currents of
                                   each supply net
4      ``workload_ir.py``          Figures, maps and the verdict
=====  ==========================  =========================================

===========
2 Activity
===========

The bench's ``workload`` run is simulated on both final netlists with the
kit's cell functions (read from its typical Liberty), the bench's clock
gate model and the kit's SRAM models, at zero delay. The run sends the
sustained workload of the specification, section 12.1, whose events give
every partition the same pairs. The module ``workload_window`` is bound
into the bench. It opens the window at the first end of event past a
quarter of the first of the workload's two passes, which is the point
where the bench's own pair window opens, and closes it 4,000 core clock
cycles later. At that point the bank of the event before is being scanned,
the next event fills the other bank, and the hit port is blocked in most
cycles, so every solver is busy. The window module prints the hits, pairs
and blocked cycles of the window and fails the run if the bench has
reported an error or if the window reaches past the workload's last pass.

Only the nets of the two netlist modules are traced (SAIF), and of the
partitions only ``u_partition_0``. The activity of a net is set on its
driver, an output pin or an input port, and OpenSTA carries it to the
loads. Every driver of both levels must find its net in the trace, and a
driver that does not is listed and fails the run. Verilator counts the
time before the dump as part of the SAIF duration and as level 0 of every
net, so that time is taken off both when the tables are written.

========
3 Power
========

Power is computed with the typical Liberty files (1.2 V, 25 C) of the
standard cells and SRAMs and with each level's extracted SPEF. The
partition's run uses the activity of ``u_partition_0``. At the top, each
of the four partition instances is given the partition's measured total,
because the partition's Liberty view carries no power. The powers are
given in the following classes.

===========  ==============================================================
Class        Source
===========  ==============================================================
Cells        Standard cells, from the kit's Liberty tables
SRAM         The kit's SRAM Liberty models, an estimate (section 7)
Partitions   The partition run's measured total, at the top only
===========  ==============================================================

=================
4 Supply grid
=================

Each supply net is solved in an OpenROAD session of its own, with the
instance powers of stage 2 and VDD at 1.2 V and VSS at 0 V. The layer and
via resistances are set from the kit's technology LEF. The flow's
databases keep the platform's signal wire correlation values
(``set_layer_rc``), which give Metal1 1.367 ohm per square against the
LEF's 0.135 and a via cut 2.0 ohm against 20.

The feed points are those of sign-off. The partition is fed over its own
supply pins, the TopMetal1 straps. The top is fed only at the taps of the
``[power]`` sources in its sign-off configuration. The top's pin shapes
are made plain strap, and one new pin holds a 6 um square on the TopMetal2
strap at each tap, stretched along the strap to its nearest via. The
solver takes as sources only the grid nodes inside a pin, and a tap
between two vias holds none. Without the stretch, VDD was fed from the
solver's own bump pattern (message PSM-0073) and VSS missed some of its
taps.

Static drop is linear in the current, so the drop at 1.25 times the
workload is the solved drop times 1.25.

====================
5 Current density
====================

Every resistor current of the solver is judged by the reading of the
current density check (``tests/power/current_density.py``), at 1.25 times
the workload and against 60% of the technology LEF's
``DCCURRENTDENSITY AVERAGE``. A wire's limit is per micron of its width,
and a cut layer's value is read per square micron of cut, as the LEF
reference defines it, for the smallest cut that the LEF's vias draw on that
layer. A via array is judged on the sum of the currents of its resistors.
The solver also puts resistors inside the metal of via stacks, so the
metal of every via of the net is added to the wires that a resistor can
lie on. A resistor that lies on no shape fails the run.

==========
6 Limits
==========

The limits come from the 2% supply budget of the Himlung-RTP
specification, section 11, and are given in the following table.

=============================  ============================================
Check                          Limit
=============================  ============================================
Static IR drop, partition      0.64% of 1.2 V at the workload
Static IR drop, top            0.96% of 1.2 V at the workload
Drops of both levels, a rail   2% of 1.2 V at 1.25 times the workload
Current density                60% of the LEF limit at 1.25 times the
                               workload
=============================  ============================================

The drops of the two levels are added for each rail, VDD with VDD and VSS
with VSS.

===========
7 Estimates
===========

The figures in the following table come from abstract models and are
estimates.

=======================  ====================================================
Figure                   Model
=======================  ====================================================
SRAM power, both levels  The kit's SRAM Liberty gives one scalar energy per
                         pin event and state, without slew or load, and one
                         leakage value. The SRAM's internal activity is
                         that of the kit's behavioural model.
Partition power at the   One partition's measured total, given to all four
top                      instances. The other three see the same kind of
                         traffic but are not traced.
Switching activity       Zero-delay simulation, so glitches are not counted.
=======================  ====================================================

=========
8 Running
=========

The script takes the options given in the following table.

=====================  ======================================================
Option                 Default
=====================  ======================================================
``--top-odb``,         ``build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/``
``--top-v``,           ``base/6_final.odb``, ``.v``, ``.spef``
``--top-spef``
``--partition-odb``,   ``build/rtp_partition/results/ihp-sg13g2/``
``--partition-v``,     ``rtp_partition/eco/6_final.odb``, ``.v``, ``.spef``
``--partition-spef``
``--window``           4000 cycles
``--activity``         Activity tables of an earlier run, which skips the
                       simulation
``--scale``            1, a factor of at least 1 on every instance power
``--out``              ``build/ir_workload``
=====================  ======================================================

A missing input, a figure that cannot be computed, a driver without
activity or a solver total that differs from the instance powers by more
than 0.5% stops the run with a failure. The run ends in ``IR-EM PASS`` or
``IR-EM FAIL``, with one line for each check. The results in the output
folder are listed in the following table.

===============================  ============================================
File                             Contents
===============================  ============================================
``run.log``                      Every figure and the verdict
``sim/sim.log``                  Window figures
``sim/activity/``                Activity table of each instance
``LEVEL/instances.tsv``          Power of every instance
``LEVEL/report_power_*.txt``     OpenSTA's power report
``LEVEL/NET.voltage.csv``        Voltage of every instance supply pin
``LEVEL/NET.current.csv``        Current of every grid resistor
``LEVEL/NET.density.tsv``        Density of every resistor against its limit
``maps/LEVEL_NET.png``           Map of the drop, 0 to the worst drop
===============================  ============================================

A run of both levels takes about 6.5 minutes with four threads, of which the
simulation build takes about 3.5.
