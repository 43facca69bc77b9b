Flat hold, clock trunk and flat skew
====================================

This record covers the three own-check misses of the fifth top round
(``himlung_rtp_eco5_1``) that remained after its whole run, and the
sixth round (``eco6``) that now stands as the top's hand-off.  The runs
named here are listed in ``runs.csv``.  Arrivals and slack are at the slow
corner (1.08 V, 125 C) unless a line says otherwise.

1. Flat hold and the antenna diodes
-----------------------------------

Flat timing read hold at -0.016 ns on one queue SRAM address pin at the
fast corner, where sign-off of the top read +0.030 ns, and its session
log reported 200 nets as partly annotated.  The script timed the flow's
netlist (``6_final.v``) with the flow's SPEF.  That netlist leaves out the
antenna diodes, while the SPEF loads their pins, so the timer dropped each
diode's pin and its capacitance::

    Warning 1648: .../himlung_rtp_slow.spef line 148248, instance ANTENNA_1:A not found.
    parasitics	unannotated	0	partial	200

The diodes are ``sg13g2_antennanp`` cells with a Liberty model, and the
check's own netlist writer had dropped them with the physical cells.  The
writer now keeps them, and ``make flat-timing`` and ``make clock-tree``
pass the databases, so that both checks write their netlists with the
diodes.  On the same fifth-round layouts no net is partly annotated and
flat hold is +0.011 ns (``flat_eco5_1_diodes``).  The clock check's
figures did not change, since clock nets carry no diode.

2. Clock trunk at the partitions' pins
--------------------------------------

Each partition's clock pin (Metal4, 0.2 um wide) lies in the 2 um gap
between the VDD and VSS straps of a TopMetal1 pair.  Both straps drop a
via stack to every Metal1 rail of the spine, with 6 um pads on Metal2 to
Metal5 that end 0.31 um from the pin's column.  The trunk's rule asks for
0.42 um of space on Metal4, so global routing found no Metal4 track there
and took ``clk_west_pin`` across the spine on Metal2 (59.64 and 23.94 um),
although the ECO rounds route clock nets on Metal4 to TopMetal1.

The sixth round removes, inside the spine only, the supply vias and Metal5
pads within 8 um of each clock pin column (216 shapes on VDD and VSS),
then routes the trunk again.  The straps, their TopMetal2 vias and the
rails stay.  The rails under the cleared columns are fed from the next
pairs, 45.6 um to either side.  Both pin nets now run 153.12 um on Metal4
alone, and the check's trunk part passes (``clock_eco6_2``).  The top's
worst static drop at the workload moved from 0.742% to 0.748% (VDD, at
the east column), against 0.96%.

3. Flat skew
------------

The top's earliest registers arrived at 2.903 ns and the partitions'
latest at 3.650 ns, 0.748 ns apart against 0.7.  Only 242 top registers
on 64 leaf nets (hit queue entries, window filter banks and the coordinate
SRAM's March address) arrived before 3.0 ns, as the following table from
the round's own session shows (top registers only, midway between early
and late arrival).

==========  =========
Arrival     Registers
==========  =========
2.90 ns     77
2.95 ns     163
3.00 ns     808
3.05 ns     558
3.10 ns     543
3.15 ns     462
3.20 ns     605
3.25 ns     846
3.30 ns     850
3.35 ns     150
3.40 ns     197
3.45 ns     43
==========  =========

The round puts an ``sg13g2_buf_4`` at the driver of each of those 64 leaf
nets (``flow/himlung_rtp/eco6/edits.tcl``).  Its session estimated the
earliest top register at 3.000 ns afterwards, and the flat check on the
routed result finds 2.986 ns and a skew of 0.663 ns (``clock_eco6_2``).
The underlying cause, a tree balanced at placement on estimated wires that
overstated the top's own branches, is not changed in the tree stage.

4. The sixth round
------------------

The round runs on sign-off's extraction of the fifth round and otherwise
repeats it: hold repair with a margin of 0.03 ns, then setup by resizing
only, with the unchanged cells locked.  A flop that moves to a new leaf
net touches only its clock nets (``::eco_reconnected_nets_only``), so the
round routes 98 nets again rather than every net of 242 flops.

The first try (``himlung_rtp_eco6_1``) also ran design repair with no
margin.  It found one fanout miss, which counts antenna diodes as sign-off
does not, and its ``sg13g2_buf_1`` drove about 1 mm of wire at 342.7 fF
against 300 at sign-off.  Design repair is off in the round that was kept
(``himlung_rtp_eco6_2``), whose results are given in the following table.

=======================  ======================  ======================
Check                    Fifth round (eco5_1)    Sixth round (eco6_2)
=======================  ======================  ======================
Sign-off setup           +0.360 ns               +0.357 ns
Sign-off hold (fast)     +0.030 ns               +0.035 ns
Electrical, clocks       pass                    pass
Flat setup               +0.096 ns               +0.097 ns
Flat hold (fast)         +0.011 ns (diodes)      +0.035 ns
Flat skew                0.748 ns                0.663 ns
Trunk below Metal4       59.64 and 23.94 um      none
IR drop, top (VDD)       0.742%                  0.748%
Top's own utilization    44.5%                   44.6%
=======================  ======================  ======================

5. Whole run and own checks
---------------------------

The top's whole run on the sixth round (``himlung_rtp_signoff_6``, with
``--record``) ends in SIGNOFF OPEN: 29 checks pass, DRC and LVS among
them, and only the pair rate goal stays open.  Its mutant check has
survivors 31 and 110 only, since the testbench now sweeps identical work
over every phase of the solver frame after the core resets
(``runs/mutants.rst``, section 8.6).  Every own check passes on the sixth
round and the partition's ``eco_5`` except the top's utilization (44.6%),
as ``own_checks_eco6_2`` in ``runs.csv`` lists.

Not checked: the strict antenna deck of the kit's notes was not run on the
sixth round's GDS, and the clock tree stage itself was not changed, so a
rebuilt top would again need the round's leaf buffers.
