.. ============================================================================
.. integration.rst : Himlung-RTP datasheet for chip integration
.. ============================================================================

#############################
Himlung-RTP integration sheet
#############################

========
1 Design
========

``himlung_rtp`` is delivered as one hard block for IHP SG13G2. It holds the
top's own logic, two queue SRAMs and four placed instances of the hardened
partition ``rtp_partition``, each with three SRAMs of its own. The block has
one supply pair (``VDD`` and ``VSS``, 1.2 V nominal), two asynchronous
clocks and two asynchronous resets. Its function, word formats and ordering
rules are those of the Himlung-RTP specification, and its ports and ring
registers those of the Himlung-RTP interface, section 1.1 and section 2.

The outline, pin and supply figures are those of the top's floorplan with
the committed flow settings. Timing results change with every run and are
kept in the README (sections "Targets and results" and "Closed and open").

=====================
2 Outline and macros
=====================

The outline is a rectangle with its origin at the lower left corner. Its
sizes are given in the following table.

======================  ==========================================
Item                    Value (um)
======================  ==========================================
Die                     4380.96 x 2865.24 (12.55 mm2, 1.529:1)
Core                    (10.08, 11.34) to (4370.88, 2853.90)
West column             10.08 to 462.24 in x (452.16 wide)
Spine                   1357.02 to 1508.22 in y (151.20 high)
Plain channel           2401.44 to 2421.60 in x (20.16 wide)
East margin             4360.80 to 4370.88 in x (10.08 wide)
======================  ==========================================

The macros inside the block are placed as in the following table. The
partitions of the north row face the spine with their south edge and those
of the south row, mirrored, with their north edge.

=============================================  ======  ==================================
Instance                                       Orient  Box (um)
=============================================  ======  ==================================
``u_partition_0``                              R0      (462.24, 1508.22) (2401.44, 2853.90)
``u_partition_1``                              R0      (2421.60, 1508.22) (4360.80, 2853.90)
``u_partition_2``                              MX      (462.24, 11.34) (2401.44, 1357.02)
``u_partition_3``                              MX      (2421.60, 11.34) (4360.80, 1357.02)
``u_hit_queue.u_coordinate_sram.u_macro``      R90     (10.08, 11.34) (147.05, 714.17)
``u_hit_queue.u_mask_sram.u_macro``            R90     (10.08, 2150.82) (147.05, 2853.65)
=============================================  ======  ==================================

The block routes on Metal2 to TopMetal2, and its abstract obstructs Metal1
to TopMetal2 over the whole outline. Chip-level wiring must therefore pass
around the block, not over it.

==============
3 Signal pins
==============

Every signal pin is a 0.20 x 1.00 um rectangle on the die edge, its long
side normal to the edge. Bus bits run from bit 0 upwards, from south to
north on the west and east edges and from west to east on the north and
south edges. Within one row, groups are separated by a gap of three empty
pitches. The pin rows are given in the following table, with the centres of
the first and the last pin of each group.

=======  ======  ======  =====  ====================  ==================================
Group    Edge    Layer   Pitch  Centres (um)          Ports in pin order
                         (um)
=======  ======  ======  =====  ====================  ==================================
Hit      west    Metal3  2.52   y 1350.72 to 1514.52  ``hit_valid``, ``hit_data[63:0]``,
                                                      ``hit_ready``
Seed     north   Metal4  2.40   x 232.80 to 388.80    ``seed_valid``, ``seed_data[63:0]``,
                                                      ``seed_ready``
Result   east    Metal3  2.10   y 1398.60 to 1467.90  ``result_valid``,
                                                      ``result_data[31:0]``,
                                                      ``result_ready``
Ring     south   Metal4  2.40   x 256.80 to 302.40    ``ring_clk``, ``ring_rst_n``,
                                                      ``ring_in[7:0]``, ``ring_in_frame``,
                                                      ``ring_out[7:0]``, ``ring_out_frame``
Reset    south   Metal4         x 312.00              ``core_rst_n``
Test     south   Metal4  2.40   x 321.60 to 362.40    ``test_mode``, ``test_se``,
                                                      ``test_si[7:0]``, ``test_so[7:0]``
Clock    south   Metal4         x 2412.00             ``core_clk``
=======  ======  ======  =====  ====================  ==================================

The seed pins lie over the west column east of the queue SRAMs, the hit pins
at the middle of the west edge, and the result pins at the east end of the
spine. ``core_clk`` enters at the foot of the plain channel, where the
block's clock trunk starts.

=========
4 Supply
=========

4.1 Supply pins
---------------

The supply pins are the TopMetal2 straps of the block's grid, which cross
the whole width, and short TopMetal1 stubs at the north and south edges.
They are listed in the following table. Positions are lower edges of the
straps and west edges of the stubs.

=====  =========  =================  ==========================================
Net    Layer      Shapes             Positions (um)
=====  =========  =================  ==========================================
VDD    TopMetal2  59 straps, 4.80    y = 44.94 + 48 k, k = 0 to 58 (last
                  wide, x 0 to       2828.94)
                  4380.96
VSS    TopMetal2  59 straps, 4.80    y = 20.94 + 48 k, k = 0 to 58 (last
                  wide, x 0 to       2804.94)
                  4380.96
VDD    TopMetal1  6.00 x 1.64 at     x = 38.32 + 45.6 k, k = 0 to 9 (column),
                  both edges         and 2409.52 (channel)
VSS    TopMetal1  6.00 x 1.64 at     x = 30.32 + 45.6 k, k = 0 to 9 (column),
                  both edges         2401.52 (channel) and 4362.32 (east
                                     margin)
=====  =========  =================  ==========================================

4.2 Feed points
---------------

Sign-off feeds each rail at five taps on the north edge and five on the
south edge, in the middle of five equal spans of the outermost TopMetal2
strap of that rail. These are the only sources of its IR drop analysis.
The taps are given in the following table.

=====  ======================================  ===========  ===========
Net    x (um)                                  South y      North y
=====  ======================================  ===========  ===========
VDD    438.10, 1314.29, 2190.48, 3066.67,      47.34        2831.34
       3942.86
VSS    438.10, 1314.29, 2190.48, 3066.67,      23.34        2807.34
       3942.86
=====  ======================================  ===========  ===========

The 2% supply budget of the Himlung-RTP specification, section 11, is
shared between the top's grid and the partitions' grids and is measured
from these taps. The drop of the chip-level grid up to the taps is
therefore not covered by it. A chip grid that feeds the block at other
points must be analysed again. The power at the sustained workload is
given in the README.

=========================
5 Clocks and port timing
=========================

The two clocks are asynchronous to each other. Every path between them ends
in a two-flop synchronizer or in data held stable by a synchronized
handshake, and is bounded to 7.27 ns with no hold check. The clock periods
and port budgets of each mode are given in the following table. Budgets are
external delays in ns, counted from the mean clock arrival at the port
registers, and the minimum external delay of every port is 0.

========================================  ===========  ===========  ===========
Item                                      ``func``     ``bist``     ``shift``
========================================  ===========  ===========  ===========
``core_clk`` period                       7.27         7.27         50
``ring_clk`` period                       50           50           50
``test_mode``, ``test_se``                0, 0         0, 0         1, 1
Hit port (``core_clk``)                   4.73         4.73         25
Seed port (``core_clk``)                  3.3          3.3          25
Result port (``core_clk``)                2.9          2.9          25
Ring port (``ring_clk``)                  25           25           25
``test_si``, ``test_so``                  Hold only    Hold only    25
========================================  ===========  ===========  ===========

``test_so[7]`` is timed on ``ring_clk``, because its chain ends on the
ring's registers, and ``test_so[6:0]`` on ``core_clk``. Both resets are
timed from the pin, bounded to 7.27 ns with no hold check. In ``shift``
both resets are held high by case analysis, as the shift procedure below
requires, since the reset synchronizers then pass each pin straight
through to every register. The remaining
conditions are common to all modes and listed in the following table.

========================  =================================================
Condition                 Value
========================  =================================================
Clock uncertainty         0.22 ns setup, 0.05 ns hold
Derates                   0.95 early and 1.05 late, cells and nets
Input drive               ``sg13g2_buf_4``
Output load               20 fF
Maximum fanout            8
========================  =================================================

Because the budgets are counted from the clock arrival at the port
registers and not at the ``core_clk`` pin, the chip's timing of these ports
must include the block's clock insertion delay. The flat insertion delay and
skew of the latest layout are given in the README.

=========================
6 Reset and start-up
=========================

Each reset is asserted asynchronously and released through its own
synchronizer, so both clocks must run while a reset is released. The
minimum low times of the Himlung-RTP specification, section 8, are repeated
in the following table.

===============  =====================================
Reset            Minimum low time
===============  =====================================
``core_rst_n``   200 ns + 4 ``core_clk`` periods
                 (229.1 ns)
``ring_rst_n``   100 ns
===============  =====================================

A start from power-up runs as follows.

1. Start both clocks and hold both resets low for at least their minimum
   low times.
2. Release the resets. Each domain's reset alone is defined in the
   specification, section 8, so the order is free. The gate-level BIST
   test releases ``ring_rst_n`` first.
3. Send no ring frame before the third rising ``ring_clk`` edge after
   ``ring_rst_n`` rises.
4. Wait for ``hit_ready``. It stays low, with ``seed_ready`` and
   ``result_valid``, until the synchronized release and the partitions'
   clear of both histogram banks.
5. Load a configuration with a frame that sets U bit 64 and clears bit 66,
   then poll with frames that set bit 66 until status bit 0 (configuration
   loaded) reads 1.
6. Send seeds and hits once ``seed_ready`` is high.

``ring_clk`` may stop between frames once configuration loaded reads 1.
Traffic needs only ``core_clk``.

Frame timing and the status bits are given in the Himlung-RTP interface,
section 2.

=======
7 Scan
=======

Every register is a scan flip-flop, and the block has eight chains from
``test_si[k]`` to ``test_so[k]``. Chain k first passes through chain
k mod 2 of partition k div 2 and then through a share of the top's
``core_clk`` registers. Chain 7 ends on the ring's registers behind a
lockup latch. The chain lengths measured by the scan flush on the last
final netlists are given in the following table. The README holds the
current figures.

==========  ========================================  ===============
Chains      Path                                      Flip-flops
==========  ========================================  ===============
0 2 4 6     Chain 0 of ``u_partition_0`` to ``_3``,   5,258 each
            then top registers
1 3 5       Chain 1 of ``u_partition_0`` to ``_2``,   5,260 each
            then top registers
7           Chain 1 of ``u_partition_3``, top         5,498
            registers, lockup latch, ring registers
==========  ========================================  ===============

The partition's own chains hold 4,595 (chain 0) and 4,596 (chain 1)
flip-flops, and the block holds 42,310 in all.

A shift runs as follows.

1. Set ``test_mode`` to 1 and keep it there for the whole test. In test
   mode each reset synchronizer passes its reset pin straight through, so
   both resets must be high while shifting.
2. Drive ``core_clk`` and ``ring_clk`` from the same source with a 50 ns
   period. The lockup latch in chain 7 covers only the skew between two
   clocks that share one edge.
3. Set ``test_se`` to 1, which also opens every clock gate.
4. Apply ``test_si`` and strobe ``test_so`` at the falling edge, as the
   scan flush does. Each side has 25 ns.
5. Shift 5,498 cycles to load or unload the longest chain.

Only the shift is timed. No capture mode is constrained.

================
8 Memory BIST
================

The March test of all fourteen SRAMs (two queue SRAMs and three in each
partition) is run through the ring. Its sequence is that of the Himlung-RTP
interface, section 2.3, and the Himlung-RTP specification, section 7.3.

1. Bring both domains out of reset. The core arms only after it has seen
   the BIST request low since its own reset.
2. Send an update frame (bit 66 clear) that sets U bit 65. The same frame
   also writes the configuration word and its valid bit, so it should carry
   the values wanted after the test (a set valid bit starts a new load).
   ``hit_ready`` and ``seed_ready`` fall and all traffic in flight is lost.
3. Poll with frames that set bit 66. Status bit 1 shows busy and bit 2
   done.
4. When done reads 1, read bit 3 (fail) and the fail map in bits 13:8,
   one bit for each queue SRAM and each partition.
5. Send an update frame that clears bit 65. Done clears, the datapath is
   reinitialized with the configuration kept, and ``hit_ready`` rises again
   after the histogram banks are cleared.

Done is set 2,832 ``core_clk`` cycles (20.6 us at 137.5 MHz) after the
edge at which U takes the request, and a poll whose status is captured on
the 414th ``ring_clk`` edge after it or later shows it. ``make bist-gate`` runs it
through the ring on the final netlists, once clean and once each with a
stuck bit planted in a queue SRAM and in a partition SRAM. Note that this
simulation polls with update frames that keep the request set, not with
status reads.

================
9 Hand-off views
================

``make handoff`` collects the views of both levels into one folder, with a
subfolder for each level and a list of SHA-256 checksums. The partition's
views come from its timing ECO and the top's from its own ECO run. The
files of each level are listed in the following table, with
``himlung_rtp`` as the example.

=============================  ================================================
File                           Content
=============================  ================================================
``himlung_rtp.gds``            Layout, with the partitions' layout, the SRAMs
                               and the kit's cells merged in
``himlung_rtp.lef``            Abstract with the outline, pins, supply pins
                               and an obstruction of Metal1 to TopMetal2
``himlung_rtp_slow.lib``       Timing model at the slow corner, written by
                               the timer from the routed design and its
                               parasitics
``himlung_rtp_typ.lib``        The same at the typical corner
``himlung_rtp_fast.lib``       The same at the fast corner
``himlung_rtp.v``              Final netlist, with the scan chains stitched
                               and the partitions as instances of
                               ``rtp_partition``
``himlung_rtp.spef``           Extracted parasitics of the level's own nets
``himlung_rtp.sdc``            Constraints written by the flow after routing
``SHA256SUMS``                 Checksums of every file above, both levels
=============================  ================================================

The corners of the timing models are given in the following table. Sign-off
times the slow and fast corners with extracted parasitics.

======  =======  ===========  ================================================
Corner  Supply   Temperature  Cell and SRAM views
======  =======  ===========  ================================================
slow    1.08 V   125 C        ``sg13g2_stdcell_slow_1p08V_125C``, SRAMs slow
                              1.08 V 125 C
typ     1.20 V   25 C         ``sg13g2_stdcell_typ_1p20V_25C``, SRAMs typical
                              1.20 V 25 C
fast    1.32 V   -40 C        ``sg13g2_stdcell_fast_1p32V_m40C``, SRAMs fast
                              1.32 V -55 C
======  =======  ===========  ================================================

The SPEF is a single extraction with the OpenRCX rules of the flow's IHP
SG13G2 platform. The SDC and the timing models are in the flow's own mode,
which is ``func`` with the test ports left free. They therefore hold no
setup check on ``test_si`` and none of the ``shift`` budgets. Shift and BIST
are timed from the project's constraint file with the mode set, as sign-off
does.

``make handoff-check`` checks that the partition views in the hand-off
folder are the ones the top was built and signed off with. It compares the
SHA-256 of the LEF and of each Liberty file with the files named in the top's
sign-off configuration and with every partition view that the top's flow
logs (base and ECO runs) record as read. A missing file or log folder fails
the check.

=====================
10 Known limitations
=====================

The block is not signed off. Both levels pass their whole sign-off runs on
the delivered layouts, and the README names those runs and the two own
checks that fail, the top's own utilization and the hit latency
(sections "Targets and results" and "Closed and open"). The following
limitations stand on the delivered layouts.

* The pair rate meets its goal on the sustained workload, whose events give
  every partition the same pairs (Himlung-RTP specification, section
  12.1). On random events, with track i on partition i mod 4, the busiest
  partition bounds the rate: 0.933 of plan for the fixed random case, and
  0.852 to 0.947 over eight other seeds (section 12.3). A source of seeds
  that knows each track's pairs could order the tracks as the workload
  does.
* The top's own area is used to 45.7% against 52%, because the narrower
  column of a 1.5:1 die did not route.
* An uncontended hit reaches the solver input register 8 cycles after the
  west port, but the solver starts it only in a lane's next start slot, 9 to
  23 cycles after the port at M = 4, against the 8 cycles asked for
  (Himlung-RTP specification, section 5.2).
* The delivered netlists leave out the antenna diodes, whose pins the SPEF
  names. A timer that reads the two together loses the diodes' pin
  capacitance and reports those nets as partly annotated. Flat timing of
  the block was run on netlists written from the layout with the diodes.
* Inside the spine, the TopMetal1 supply pairs over the partitions' clock
  pin columns have no via stacks to the Metal1 rails within 8 um of the
  pins, so that the clock trunk reaches the pins on Metal4. Those rails
  are fed from the next pairs, 45.6 um away. Metal2 is blocked, and no
  cell is placed, in a 14.4 um column at each pin across the spine, except
  10.8 um either side of the trunk buffer at the spine's middle.
* The partition's fail bit in the BIST status covers all three of its
  SRAMs.

Further limits follow from the views and constraints.

* The timing models are written from the final SDC without its driving
  cells, so each input arc starts at an ideal edge and the top adds its own
  driver's delay.
* The top's typical timing model has no hold check on ``test_si[7:0]``,
  because the top's flow reads no typical view of the partition.
* No scan capture mode is timed.
