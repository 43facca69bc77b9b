.. ============================================================================
.. ir_em.rst : IR drop and current density at the workload
.. ============================================================================

IR drop and current density at the workload
===========================================

1. Run
------

``tests/power/workload_ir.sh`` was run with its defaults at 12:27, as
described in Himlung-RTP workload power reports, sections 1 to 5.  Its
inputs were the partition's ``eco`` results written at 10:00 and the top's
``base`` results written at 05:08 on the same day, so the top was laid out
around the partition views of the earlier ECO run.  The bench and workload
case were those of the tree at ``f2f9108`` (2 events of 32 tracks, 1053 hit
words), and the top's taps were those of its sign-off configuration there,
whose northern row (y = 2831.34 and 2807.34 um) lies on inner straps of
this older top layout.

The window opened at cycle 25,883, after the end of event 0 of pass 2, and
ran 4,000 cycles::

    ACTIVITY hits 198 pairs 1080 blocked 3802 pairs_per_kcycle 270.0
    ACTIVITY PASS
    activity   himlung_tb/dut: 33181 nets
    activity   himlung_tb/dut/u_partition_0: 65655 nets
    partition: activity of himlung_tb/dut/u_partition_0, 65654 of 65654 signal pins annotated
    top: activity of himlung_tb/dut, 33173 of 33173 signal pins annotated

The hit port was blocked in 95% of the window's cycles.  The run took 376 s
with four threads: 200 s to build the simulation, 6 s to simulate, 73 s for
the partition's power and grid, 46 s for the top's, and the rest for the
current density and the maps.  It ends in ``IR-EM FAIL`` on current density
at the top.

2. Figures
----------

The following table gives the figures of each level and rail.  Drops and
densities at 1.25 times the workload are the solved figures times 1.25.

============================  ==========  ==========  ==========  ==========
Figure                        Partition   Partition   Top VDD     Top VSS
                              VDD         VSS
============================  ==========  ==========  ==========  ==========
Power at the workload         79.84 mW    79.84 mW    328.74 mW   328.74 mW
Power at 1.25 x               99.81 mW    99.81 mW    410.93 mW   410.93 mW
Worst drop                    0.476 mV    0.419 mV    9.53 mV     8.67 mV
Worst drop, % of 1.2 V        0.040%      0.035%      0.794%      0.723%
Share at the workload         0.64%       0.64%       0.96%       0.96%
Worst wire, % of LEF limit    21.3%       20.5%       27.3%       21.1%
                              Metal1      Metal1      TopMetal2   TopMetal2
Worst via, % of LEF limit     42.9%       31.1%       74.8%       69.7%
                              Via1-Via4   Via1-Via4   Via1-Via4   Via1-Via4
============================  ==========  ==========  ==========  ==========

The partition's power is 77.88 mW of cells and 1.97 mW of SRAM, an
estimate (track store 1.50 mW, histogram banks 0.32 and 0.14 mW).  The
top's is 8.63 mW of its own cells, 0.74 mW of queue SRAM, an estimate, and
four times the partition's 79.84 mW.  At 1.25 times the workload the drops
of both levels add to 1.042% on VDD and 0.947% on VSS, against 2%.

The following table gives the worst resistor of every layer at 1.25 times
the workload, in % of the LEF limit.

==========  =============  =============  ==========  ==========
Layer       Partition VDD  Partition VSS  Top VDD     Top VSS
==========  =============  =============  ==========  ==========
Metal1      21.26          20.49          20.93       19.59
Via1        42.85          31.05          74.77       69.65
Metal2      1.40           2.44
Via2        42.85          31.06          74.77       69.65
Metal3      0.22           0.40
Via3        42.85          31.05          74.77       69.65
Metal4      0.18           0.22           2.17        3.80
Via4        42.85          31.06          74.77       69.65
Metal5      0.58           0.42           0.98        0.70
TopVia1     5.85           4.24           11.66       10.86
TopMetal1   0.00           0.00           15.50       13.86
TopVia2                                   36.62       29.21
TopMetal2                                 27.29       21.13
==========  =============  =============  ==========  ==========

The top's misses are one Metal1 to Metal5 rail stack on each rail, eight
cuts of ``via1_2_3200_440`` carrying 0.069 mA (VDD, at 572.16, 1292.76 um)
and 0.064 mA (VSS, at 612.89, 903.42 um) at the workload.  The
rebuilt partition's stacks have 14 cuts (``via1_2_6000_440``) and stay at
42.9%.  Every other check passes.

3. Maps
-------

Each map runs from no drop (blue) to the net's worst drop (red).  Grey
areas hold no instance supply pin, and at the top each partition is one
point at its pins' mean.

.. image:: ir_em_partition_VDD.png

.. image:: ir_em_partition_VSS.png

.. image:: ir_em_top_VDD.png

.. image:: ir_em_top_VSS.png

At the top both rails are worst in the spine east of the column (2580,
1467 to 1501 um), farthest from the taps along the north and south edges.

4. Causes found on the way
--------------------------

The first runs gave drops five to six times those of sign-off at the same
power, and via densities of 291%.  Two causes were found.  The final
databases carry the platform's ``set_layer_rc`` values for signal wires
(Metal1 1.367 ohm per square, a Via1 to Via4 cut 2.0 ohm), where the LEF
gives 0.135 ohm per square and 20 ohm.  The grid is now solved with the
LEF's values.  The top's 6 um tap squares also held no grid node for most
taps, so the solver fed VDD from its own bump pattern::

    [INFO PSM-0073] Using bump pattern with x-pitch 140.0000um, y-pitch 140.0000um, and size 70.0000um with an reduction factor of 3x.

and fed VSS from only the taps that happened to cover a node.  Each tap is
now stretched along its strap to the nearest via.  The following table
gives the worst drops on the way.  The first two rows are on the
partition of 04:42 at 78.66 mW, the others on the rebuilt one.

================================================  ==========  ==========
Run                                               VDD         VSS
================================================  ==========  ==========
Partition, database resistances, one session      3.47 mV     4.51 mV
Partition, same, VSS in a session of its own                  2.25 mV
Partition, LEF resistances (final)                0.476 mV    0.419 mV
Top, database resistances, one session            10.40 mV    50.50 mV
Top, LEF resistances, 6 um taps                   1.18 mV     43.20 mV
Top, LEF resistances, taps to the nearest via     9.53 mV     8.67 mV
================================================  ==========  ==========

Sign-off's own runs of the earlier layouts, with the LEF's resistances,
gave 0.744 and 0.613 mV for the partition and 7.88 and 8.60 mV for the top.
The gate-level instance powers of the earlier partition came to
78.66 mW, against 78.56 mW in sign-off's power run.

Traced in full, the bench's forked ring tasks stopped Verilator 5.046 in its
localize step (``AstVarRef not under function``), and tracing every cell
gave 730 MB of C++.  Only the nets of the top and of ``u_partition_0`` are
traced now, which gives 117 MB that builds in about a minute at ``-O1``.

5. Checks seen to fail
----------------------

Every power times 2 (``--scale 2``, same activity) doubled the drops
(top VDD 19.10 mV, partition VDD 0.951 mV) and failed the shares and the
sum::

    FAIL  top VDD IR drop at the workload: 1.592% against 0.96%
    FAIL  top VSS IR drop at the workload: 1.442% against 0.96%
    FAIL  VDD IR drop of both levels at 1.25 x: 2.089% against 2%
    FAIL  partition VDD Via1 current density: 85.706% against 60%

With 100 nets taken out of the partition's activity table the run failed
on ``FAIL  partition: 100 drivers without activity`` (the lines above say
"signal pins" for drivers, the wording of the script before this run).
A run begun while the partition was rewritten at 12:41 stopped on
``180223 instances have power, 179146 of them were found in the layout``,
because its power and grid steps read different layouts.  A window of
40,000 cycles outlasts the stream, the bench ends the run first, the
window prints no ``ACTIVITY PASS``, and the script stops on it.

6. Open and unchecked
---------------------

- Current density at the top, 74.8% (VDD) and 69.7% (VSS) of the LEF limit
  on one rail via stack each, against 60%.
- The window's pair rate at the hit port, 270 pairs per 1000 cycles, is
  below the bench's 310.9 over a whole pass, because hits are counted as
  they enter the queue.  A window of 20,000 cycles (311.6) gave 78.65 mW
  for the partition and 324.07 mW in all, 1.5% less than the 4,000 cycle
  window, with the same verdict.
- The top was laid out around the earlier partition views, and its sign-off
  taps no longer match its layout.  Both will change when the top is
  rebuilt, and the run must then be repeated.
- SRAM power and the partitions' power at the top are estimates
  (Himlung-RTP workload power reports, section 7).  Three partitions are
  not traced, and glitches are not counted.
- The solver total matched the instance powers (checked to 0.5%), but the
  voltage files list instance pins only, so the maps show no grid node
  between the pins.
- The path with a bench error inside the window (``ACTIVITY FAIL``) was not
  seen to fail.

7. Repeat on the handed-off layouts
-----------------------------------

The run was repeated with ``make ir-em`` on the top's sixth ECO round and
the partition's ``eco_5`` (``own_checks_eco6_2`` in ``runs.csv``), after
the top was rebuilt on the final partition views with its sign-off taps,
and after the sixth round removed the supply via stacks within 8 um of
the partitions' clock pins inside the spine.  Every item passes, as the
following table shows (worst static drop, % of 1.2 V, and worst supply
shape, % of the LEF limit at 1.25 times the workload).

=====================  ===========  ===========  ===========  ===========
Figure                 Partition    Partition    Top VDD      Top VSS
                       VDD          VSS
=====================  ===========  ===========  ===========  ===========
Worst drop             0.040%       0.035%       0.748%       0.745%
Share at the workload  0.64%        0.64%        0.96%        0.96%
Worst via or wire      43.4% (Via4) 30.9% (Via2) 30.5% (Via4) 25.0% (Via3)
=====================  ===========  ===========  ===========  ===========

The drops of both levels at 1.25 times the workload add to 0.986% on VDD
and 0.975% on VSS, against 2%.  The top's worst VDD drop now lies at the
east clock pin column (3524.1, 1435.9 um), where the vias were removed; on
the fifth round it was 0.742%.  The maps ``ir_em_top_VDD.png`` and
``ir_em_top_VSS.png`` are those of this run.

8. At the balanced workload's peak (release 1.2)
-------------------------------------------------

The sustained workload now gives every partition the same pairs in each
event (Himlung-RTP specification, section 12.1), so every solver is busy
and the activity is that of the peak that section 11 defines.  ``make
ir-em`` was run again on the same layouts (top ``eco6_2``, partition
``eco_5``; ``ir_em_12`` in ``runs.csv``).  The activity window opens where
the bench's pair window of the balanced workload opens, at the end of
event 0 of the first of its two passes (cycle 4,089), and runs 4,000
cycles; the hit port was blocked in 3,807 of them.  ``u_partition_0``
drew 80.19 mW there, against 80.095 mW over the whole pair window in the
partition's own sign-off run (``rtp_partition_signoff_7``), and 79.84 mW on
the random workload of section 2.  The top's own cells drew 9.65 mW and
its queue SRAMs 0.73 mW.  Every item passes, as the following table shows.

=====================  ===========  ===========  ===========  ===========
Figure                 Partition    Partition    Top VDD      Top VSS
                       VDD          VSS
=====================  ===========  ===========  ===========  ===========
Worst drop             0.040%       0.035%       0.750%       0.747%
Share at the workload  0.64%        0.64%        0.96%        0.96%
Worst via or wire      43.3% (Via3) 30.8% (Via2) 30.5% (Via3) 25.1% (Via4)
=====================  ===========  ===========  ===========  ===========

The drops of both levels at 1.25 times the workload add to 0.988% on VDD
and 0.977% on VSS, against 2%.  The top's worst VDD drop lies at the east
clock pin column, as in section 7.  The maps ``ir_em_*.png`` are those of
this run.  The figures moved by 0.002 to 0.003 points from section 7:
the top's drop is carried by the four partitions' currents, which the
partitions' own power sets, and that rose by less than 1% in this window.
