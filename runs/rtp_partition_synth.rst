First synthesis of both levels
==============================

1. Hit FIFO inferred as a memory
--------------------------------

The first partition synthesis (``rtp_partition_synth_1``) stopped in the
flow's final check::

    Warning: Cell rtp_partition.u_hit_fifo.entry is an unmapped internal cell of type $mem_v2.
    ERROR: Found 1 problems in 'check -assert'.

The slang front end takes every unpacked array as a memory candidate.  The
hit FIFO entries are registers behind one clock gate each, so the inferred
memory had one write clock per entry, and ``memory_map`` refused it::

    Not mapping memory \u_hit_fifo.entry in module \rtp_partition (write clock 1 is incompatible with other clocks).

Both levels now pass ``--no-implicit-memories`` to slang (``SYNTH_SLANG_ARGS``),
which leaves arrays as registers.  The RTL contains no array that should
become a memory, since the SRAMs are kit macros behind their wrappers.

The first top synthesis (``himlung_rtp_synth_1``) failed in elaboration
because the partition's SRAM wrappers are read with the rest of the RTL and
name macros whose Liberty the top did not load.  The top's synthesis now
reads the partition SRAM views as black boxes as well.

2. Sizes
--------

The partition was synthesized on five versions of its RTL while the flow
was brought up.  The following table gives every synthesis,
with buffers left out (ABC inserts them, and the floorplan step removes
them) and with every register counted as a scan flip-flop of 63.5 um2.

=====================  ==================  =========  ===============  ===============  ====================
Run                    Cells (no buffers)  Registers  Cell area (um2)  With scan (um2)  Used for
=====================  ==================  =========  ===============  ===============  ====================
rtp_partition_synth_2  55,050              9,576      889,434          1,028,432        first figures
rtp_partition_synth_3  52,900              9,396      873,412          1,009,797        place_1
rtp_partition_synth_4  38,964              7,234      644,131          749,134          place_2
rtp_partition_synth_5  42,441              8,773      731,229          858,571          floorplan of place_3
rtp_partition_synth_6  41,759              8,816      727,514          855,480          place_3
himlung_rtp_synth_2    18,418              5,527      389,741          469,967          top place_3, place_4
=====================  ==================  =========  ===============  ===============  ====================

The partition's latest figure is about 3.4 times the plan's estimate of
250,000 um2.  The solver lanes hold most of the registers (6,672 of 9,576
in the first synthesis).  With about 42,000 cells the partition is over the
cell ceiling of 34,000 in its limits file before any buffer or clock tree
cell is counted.  The top is close to the plan (370,000 um2 estimated).

3. Consequence for the floorplan
--------------------------------

The partition's core follows from its cell area as planned: 858,571 um2
with 17.5% growth and 165,530 um2 of SRAM at 54% gives 2,174,724 um2, here
1680.00 x 1292.76 um at 1.3:1.  The top's die is then two partition rows and
a 79.38 um spine high and 1.5 times that wide, which leaves the top an own
area of 2,109,425 um2.  The top needs only 744,743 um2 of it (cells with
growth and the queue SRAMs), which is 35.3%, not 52%.

The 1.5:1 die, 52% in the top's own area and a partition between 1:1 and
1.3:1 cannot all hold at these sizes.  A partition of about 1.39:1 would
meet both top targets, with a column about 410 um wide.  The flow keeps the partition at 1.3:1, the widest shape
allowed, which leaves the top the least spare area, and the top's
utilization is reported as a miss until the partition shrinks.

4. Not checked
--------------

Synthesis ran at the slow corner only, with the ABC area script.  The cell
counts come from Yosys's statistics.  No equivalence check was run.
