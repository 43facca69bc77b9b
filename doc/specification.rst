.. ============================================================================
.. specification.rst : Himlung-RTP specification
.. ============================================================================

##########################
Himlung-RTP specification
##########################

========
1 Design
========

Himlung-RTP is the Cherenkov angle histogram engine of one detector sector of
a RICH trigger. Tracks arrive on the seed port at the north edge and detector
hits on the hit port at the west edge. A window filter tests each hit against
the ring boxes of the current event's tracks, queues the hits that fall in at
least one box and sends each to the partitions that own a matching track.

Each of the four identical partitions (``u_partition_0`` to
``u_partition_3`` of module ``rtp_partition``) owns eight tracks of an event.
For every hit-track pair its angle solver finds the reflection point on the
spherical mirror and the cosine of the emission angle against the track
direction. The histogram unit bins that cosine in a window set for each
track, and at the end of the event the peak finder returns one 32-bit result
for each track. The result merger at the top sends the results out of the
result port at the east edge, event by event.

Configuration and memory BIST are controlled from an 8-bit daisy-chained
register ring. The design is synthesized for IHP SG13G2 with the kit's
standard cells and 14 SRAM macros. The partition is hardened once and placed
four times.

The design uses two clocks, which are asynchronous to each other. They are
listed in the following table.

=============  ==========  ==========  =========================================
Clock          Frequency   Period      Domain
=============  ==========  ==========  =========================================
``core_clk``   137.5 MHz   7.27 ns     All logic except the ring node
``ring_clk``   20 MHz      50 ns       Ring node and its side of the handshakes
=============  ==========  ==========  =========================================

The behaviour is specified at these rated frequencies only.

The core clock is timed at the slow corner (1.08 V, 125 C). Setup
uncertainty is 220 ps and hold uncertainty 50 ps at both levels, with 5% OCV.
Coordinates are in detector pixels and solver values are in units of the
mirror radius.

The size parameter ``SOLVER_MULTIPLIERS`` (M) in package ``rtp_pkg`` sets
the number of multipliers in each angle solver. It is planned at 6 and may
take any value from 4 to 8. No instance overrides it.

==============
2 Word formats
==============

Detector coordinates are 15-bit unsigned pixel indices. Solver values are
16-bit signed Q2.13 numbers (value = integer / 8192, range -4 to 4).

2.1 Hit word
------------

A hit word carries one detector hit or the end of an event. Its fields are
given in the following table.

============  ===============================================================
Bits          Field
============  ===============================================================
14:0          x
30:16         y
63            End of event (EOE). The other bits of an EOE word are ignored
15, 62:31     Ignored
============  ===============================================================

2.2 Seed words
--------------

A track record has three seed words, sent in the order 0, 1, 2. Word 0 holds
the ring box and the framing bits, as shown in the following table.

============  ===============================================================
Bits          Field
============  ===============================================================
14:0          ``x_min``
29:15         ``x_max``
44:30         ``y_min``
59:45         ``y_max``
60            Ignored
61            Last track of the event
63:62         Kind (0 track, 1 empty-event marker, 2 and 3 reserved)
============  ===============================================================

The box bounds are unsigned and inclusive. An empty-event marker and a
reserved word are single words. A reserved word is accepted and discarded.
The other bits of an empty-event marker and of a reserved word are ignored.
Words 1 and 2 follow word 0 of a track and are taken in sequence whatever
their upper bits hold. Their fields are given in the following table.

======  ========  ===========================================================
Word    Bits      Field
======  ========  ===========================================================
1       15:0      ``ex``, emission point x in the mirror frame (Q2.13)
1       31:16     ``ey``, emission point y in the mirror frame (Q2.13)
1       47:32     ``ux``, unit track direction x (Q2.13)
1       63:48     ``uy``, unit track direction y (Q2.13)
2       15:0      Window offset, cosine at the lower edge of bin 0 (Q2.13)
2       31:16     Window scale, bins per unit of cosine (unsigned integer)
2       63:32     Ignored
======  ========  ===========================================================

2.3 Configuration word
----------------------

The configuration word is 64 bits. It is written through the ring and
forwarded to the partitions. Its fields are given in the following table.

============  ======================  =======================================
Bits          Field                   Use
============  ======================  =======================================
14:0          ``mirror_cx``           Mirror centre x in pixels
29:15         ``mirror_cy``           Mirror centre y in pixels
44:30         ``mirror_scale``        Pixel to mirror frame factor (6.2)
60:45         ``peak_threshold``      Smallest reported signal (5.5)
62:61         ``sideband_distance``   d, sidebands at peak +/- (2 + d)
63            Ignored
============  ======================  =======================================

All fields are unsigned. The 15-bit ``mirror_scale`` enters the solver as a
positive signed 16-bit operand.

2.4 Result word
---------------

Every track of an event gives one result word, and an event without tracks
gives one empty-event word. The fields are given in the following table.

============  ===============================================================
Bits          Field
============  ===============================================================
31            Last word of the event
30            Empty event (all other bits 0, bit 31 set)
29:27         Slot of the track in its partition
26:25         Partition
24:20         Peak bin, centre of the best three-bin window (1 to 30)
19:18         Zero
17:0          Peak signal
============  ===============================================================

Bits 29:25 equal the track's index in seed order, because track i is slot
i div 4 of partition i mod 4.

2.5 Partition bus words
-----------------------

The seed loader drives the partitions' seed bus. The meaning of its data
depends on ``seed_kind``, as shown in the following table.

=============  =============================  ===============================
``seed_kind``  Word                           ``seed_data``
=============  =============================  ===============================
0              Track word                     Seed word 1 or 2 of the track
                                              at ``seed_slot``, ``seed_word``
1              End of seeds                   Bits 3:0 hold the loaded track
                                              count (0 to 8)
2              Configuration                  Configuration word
3              Unused
=============  =============================  ===============================

A partition result word has the layout of 2.4 with three differences. Bit 31
marks the partition's last result of the event, bit 30 marks a partition that
had no track in the event (one such word), and bits 26:25 are 0. The merger
inserts the partition index and recomputes bits 31 and 30 for the event.

================
3 Event framing
================

A seed event consists of the track records up to and including the one whose
word 0 has the last flag set, or of one empty-event marker. Track i of an
event (0-based, in seed order) is loaded into partition i mod 4 at slot
i div 4, so consecutive tracks go to different partitions. A partition's
loaded count is the number of its slots that were written in the event.

An event holds at most 32 tracks. A 32nd record without the last flag
closes the event as if the flag were set, and the records that follow it, up
to and including the next one with the flag, are accepted and discarded.

A hit event consists of the hit words up to and including an EOE word. The
n-th hit event belongs to the n-th seed event, so every seed event, an empty
one included, must be matched by exactly one EOE on the hit port. Hits of an
event are compared only with the boxes of that event.

A hit lies in a box when ``x_min`` <= x <= ``x_max`` and
``y_min`` <= y <= ``y_max``. It forms one pair with every track whose box
contains it. A hit that lies in no box is dropped.

==============
4 Top units
==============

The top contains the units listed in the following table.

===================  ========================================================
Unit                 Function
===================  ========================================================
``hit_ingress``      Two-entry skid register at the west pins
``window_filter``    Two banks of 32 boxes with a valid bit each, one-cycle
                     compare, registered 32-bit track mask
``hit_queue``        256-entry queue in two 256x32 two-port SRAMs, bypassed
                     while empty
``hit_dispatcher``   Delivers the head hit to the partitions with a set mask
                     bit, EOE to all four
``seed_loader``      Frames seed events, loads boxes and track words, sends
                     end of seeds and configuration
``result_merger``    Orders results by event and marks each event's last word
``config_ring``      Ring node on ``ring_clk`` and its crossings to the core
``mbist_march``      March controller for the queue SRAMs
===================  ========================================================

4.1 Hit path
------------

``hit_ready`` is driven from a register. It is high only when the skid still
has a free entry after taking a word in that cycle, so a word offered while
``hit_ready`` is high is always taken. The hit port's external delay of
4.73 ns leaves about 2.3 ns inside the block, so both the data and the ready
path end in registers next to the pins.

The window filter holds two banks of 32 boxes (60 bits each) in flip-flops.
The seed loader writes the idle bank, and the first write of an event clears
that bank's valid bits. A bank becomes ready when its end-of-seeds word has
been accepted by all four partitions. The filter compares a hit only with the
bank of the hit's event and holds it while that bank is not ready. An EOE
switches the filter to the other bank and releases the old bank for loading.
The compare uses 128 unsigned comparators in one cycle, and only valid boxes
set mask bits.

The filter takes one hit in every cycle while its mask register can move
on, and a hit in no box takes no queue entry. A hit with a zero mask that is
not an EOE is dropped before the queue. An EOE
is queued with a zero mask, which marks the end of an event in the queue.
Queue SRAM 0 holds {y, x} in 30 of its 32 bits and queue SRAM 1 holds the
mask. Read data are registered at the macro pins, because the SRAM's clock to
data time is 5.3 ns at the slow corner. While the queue is empty a hit takes
the bypass register instead.

The dispatcher splits the head mask into four 8-bit masks. It delivers the
head hit to each partition whose mask is not zero as that partition becomes
ready, and keeps a sent flag for each. An EOE goes to all four. The head is
popped when every delivery is done. A dispatcher register at the west end of
the spine and a spine register in the middle of the die carry the hit to the
partitions.

4.2 Seed path
-------------

The seed loader writes box word 0 into the filter's idle bank and sends words
1 and 2 to the owning partition (``seed_kind`` 0). It closes every event with
an end-of-seeds word to all four partitions, each with its own loaded count.
An empty-event marker gives end-of-seeds words with count 0. The loader works
at most one event ahead of the filter's current hit event.

``seed_ready`` is driven from a register. At an event boundary in the words
taken at the port it is low while the filter has no idle bank left for
another event, since every event whose first word has been taken holds one,
and while a committed configuration waits to be sent (7.2). It is also low
while no configuration is held, during BIST and during reset.

4.3 Result path
---------------

The merger completes event N from all four partitions before it passes any
result of event N+1. Within an event it serves the partitions round-robin.
It writes the partition index into bits 26:25, drops the partitions'
empty words and sets bit 31 on the event's last word. When all four
partitions report no track, it sends one word with bits 31 and 30 set.

===================
5 Partition units
===================

The partition contains the units listed in the following table.

===================  ========================================================
Unit                 Function
===================  ========================================================
``hit_fifo``         48-entry flip-flop FIFO of x, y, mask and EOE (39 bits)
``track_store``      One 64x64 single-port SRAM holding two halves of eight
                     tracks
``pair_sequencer``   Issues hit-track pairs and the end-of-event marker
``angle_solver``     M pipelined multipliers under a static schedule
``histogram``        Bins the cosine into two 256x16 two-port SRAM banks
``peak_finder``      Scans and clears the idle bank, one result per track
``mbist_march``      March controllers for the partition's three SRAMs
===================  ========================================================

5.1 Track store and pair sequencer
----------------------------------

The track store address is {half, slot, word[1:0]}, and only words 1 and 2
are used. The write half flips when an end-of-seeds word is accepted, and the
loaded count is stored for each half. The read half flips when the pair
sequencer consumes a hit EOE. ``seed_ready`` of the partition is low while
the write half holds an event that has not been read, while a second
configuration word waits behind a first one that is not yet active (7.2),
during BIST and during reset. Solver reads take priority over seed
writes. A seed word that meets a read waits in a one-entry holding register.

The hit FIFO writes its 48 entries through a one-hot pointer, with a clock
gate for each entry. Entry i belongs to bank i mod 4, so consecutive hits
lie in consecutive banks of 12 entries. Each bank keeps a copy of its oldest
hit in a bank register, and the head register holds a copy of the head
bank's one. A pop loads the head from the next bank's register, so the pair
sequencer's pop decision starts at a flip-flop and selects only between
registers. The popped bank reloads its register through its 12-way row
multiplexer in the next cycle, from registered state alone. This is in time,
because the head reads that bank again three pops later at the earliest. A
hit pushed into an empty queue goes straight to the head, and one pushed into
an empty bank straight to that bank's register, so the latency is the same
as with a head read from the entries.

For the head hit the pair sequencer issues one pair for every set mask bit
whose slot is below the read half's loaded count, in ascending slot order.
Each pair reads track words 1 and 2 of its slot. A hit with no such bit gives
no pair. At the head EOE the sequencer waits until the peak finder reports
the other histogram bank clear. It then sends an end-of-event marker through
the solver behind the event's last pair, flips the read half and pops the
EOE. While the read event's configuration is not yet active (7.2),
the sequencer issues no pair and sends no marker.

5.2 Hit latency
---------------

The requirements ask that an uncontended hit reach any partition's solver
within 8 cycles of the west port. With the queue empty the hit reaches the
solver input register 8 cycles after its transfer at the west port, through
the stages given in the following table.

=======  ====================================================================
Cycle    Stage
=======  ====================================================================
0        Transfer at the west port, captured in ``hit_ingress``
1        Window compare, mask registered
2        Bypass register (queue empty)
3        Dispatcher register at the west end of the spine
4        Spine register in the middle of the die
5        Partition ``hit_fifo``
6        Pair issued, first track word addressed
7        Track word registered at the track store
8        Hit and track words registered at the solver input
=======  ====================================================================

A hit that is queued takes one more cycle for the registered SRAM read.

The solver takes the pair only in the next start slot of a lane (5.3). The
lanes' start slots repeat every 192 cycles and lie 11 to 15 cycles apart at
M = 4, so the solver starts an uncontended hit 9 to 23 cycles after its
transfer at the west port, depending on the phase, in every partition. The
8-cycle target is therefore missed by up to 15 cycles. ``make latency``
times the start at every phase of the 192 cycles.

5.3 Angle solver
----------------

The solver has M lanes. Each lane holds one pipelined signed multiplier that
is used in every cycle under a static schedule. A 16 x 16 multiplier is
enough, because every operand fits in 16 bits (6.1). Each lane
interleaves several pairs to cover the round trip from operand read through
the multiplier to write-back. M pairs or markers can start in every 48-cycle
frame, 48 / M cycles apart on average. The latency is fixed, so results
leave in start order. A pair carries its slot, window offset and window scale
to the output, and uses the configuration held at its start.

5.4 Histogram
-------------

For every solved pair the bin is

    bin = ((cos - window_offset) * window_scale) >>> 13

with a 17-bit signed difference and an arithmetic (floor) shift. The pair is
counted only when 0 <= bin <= 31. The count address is {slot, bin[4:0]}, and
counts saturate at 65535.

Two banks alternate by event. The fill bank is read on port A and written on
port B, and the scan bank belongs to the peak finder. The read-modify-write
is pipelined over three cycles with forwarding between consecutive
increments, so two increments of one address on successive cycles count
twice. The end-of-event marker flips the fill bank after every earlier
increment is written and starts the peak finder on the bank just filled,
with the event's loaded count.

5.5 Peak finder
---------------

For each slot s below the count the peak finder reads bins 0 to 31 of slot s
and writes zero behind each read, which leaves the bank clear. With h(b) the
count of bin b, and h(b) = 0 outside 0 to 31, it forms the following values.

=======================  ====================================================
Value                    Definition
=======================  ====================================================
Window sum w(c)          h(c-1) + h(c) + h(c+1), for c = 1 to 30
Peak bin c               Smallest c with the largest w(c)
Sideband                 h(c-2-d) + h(c+2+d), d = ``sideband_distance``
Background               (3 x sideband) >> 1
Signal                   w(c) - background, clamped to 0 to 262143
Reported signal          Signal, or 0 when signal < ``peak_threshold``
=======================  ====================================================

The peak bin is reported even when the signal field is 0. Results leave in
slot order with bit 31 on the last. A count of 0 gives one word with bits 31
and 30 set. A low ``result_ready`` stalls the scan.

After reset and after BIST the peak finder writes zeros to all 256 words of
both banks, holding the pair sequencer, and then reports idle. Gate-level
simulation and silicon can therefore start from any SRAM contents.

=========================
6 Angle solver arithmetic
=========================

The reference model (``model/solver.py``, function ``solve``) is normative,
and the RTL must match it bit for bit. This section restates its fixed-point
choices.

6.1 Number handling
-------------------

Every stored value is a 16-bit signed integer. Sums, differences and small
multiples are formed exactly at full width and then saturated once to
-32768..32767 (written sat). Right shifts are arithmetic, so they round
toward minus infinity. The two multiply forms are

    mul(a, b) = sat((a * b + 2^12) >> 13)

    mul_k(a, b) = sat((a * b + 2^(k-1)) >> k)

so products round half up. Every multiplier operand lies in the 16-bit
signed range, including the intermediate operands of the reciprocal and the
inverse square root. The shift k ranges from 4 to 18.

Two normalizations feed the tables. ``normalize`` clamps a magnitude to
1..32767 and shifts it left one bit at a time until it is at least 2^14,
which gives a mantissa in [2^14, 2^15) and a shift of 0 to 14.
``normalize_even`` clamps the same way and shifts two bits at a time until
the value is at least 2^13, which gives a mantissa in [2^13, 2^15) and an
even shift of 0 to 14.

6.2 Steps
---------

The 48 multiplications of one pair fall into four groups, listed in the
following table.

===================  =======  ===============================================
Group                Count    Multiplications
===================  =======  ===============================================
Setup                6        dx, dy, then p1 to p4
Newton iterations    3 x 10   4 for g, 3 for the slope, 2 for the
                              reciprocal, 1 for the step
Reflection point     5        t^2, 2 for the reciprocal, cosine and sine
Emission angle       7        2 for the dot product, 2 for the length
                              squared, 2 for the inverse square root, 1 for
                              the cosine
===================  =======  ===============================================

Setup moves the hit into the mirror frame and forms the quartic. With x, y
the hit, ``ex``, ``ey`` the emission point and ``cx``, ``cy``, ``scale`` from
the configuration:

* ox = sat(x - cx), oy = sat(y - cy), dx = mul_15(ox, scale),
  dy = mul_15(oy, scale)
* p1 = mul(ex, dx), p2 = mul(ey, dy), p3 = mul(ex, dy), p4 = mul(ey, dx)
* a = sat(p1 - p2), b = sat(p3 + p4), sx = sat(ex + dx),
  sy = sat(ey + dy)
* a4 = sat((-(b + sy)) >> 1), a3 = sat(-(2a + sx)), a2 = sat(3b),
  a1 = sat(2a - sx), a0 = sat((sy - b) >> 1)
* d3 = sat((3 a3) >> 2), d2 = sat(a2 >> 1), d1 = sat(a1 >> 2)
* t = sat((sy >> 3) + (sy >> 5))

One pixel therefore spans ``mirror_scale`` x 2^-28 in the mirror frame. The
negation in a4 comes before the shift, so it rounds toward minus infinity.
The d coefficients are those of the derivative divided by four.

Each of the three Newton iterations evaluates the quartic g(t) and the
quarter slope by Horner's rule, with a saturated add after every
multiplication:

* g = (((a4 t + a3) t + a2) t + a1) t + a0
* slope = ((a4 t + d3) t + d2) t + d1
* (m, k) = normalize(abs(slope)), r = reciprocal(m)
* step = mul_(18-k)(g, r), negated with saturation when slope < 0
* t = sat(t - step)

The product a4 t is formed twice, once for each polynomial, which keeps the
count at 48. The shift 18 - k undoes the normalization and the factor of
four in the slope.

The reflection point on the unit circle follows from the final t:

* q = mul(t, t), (m, k) = normalize(sat(2^13 + q)), r = reciprocal(m)
* cos_point = mul_(16-k)(sat(2^13 - q), r)
* sin_point = mul_(16-k)(sat(2t), r)

The emission angle cosine is the normalized dot product of the direction
from the emission point to the reflection point with the track direction:

* wx = sat(cos_point - ex), wy = sat(sin_point - ey)
* dot = sat(mul(wx, ux) + mul(wy, uy))
* l = sat(mul(wx, wx) + mul(wy, wy)), (m, k) = normalize_even(l)
* v = inverse_sqrt(m)
* cosine = mul_(15-k/2)(dot, v)

6.3 Reciprocal and inverse square root
--------------------------------------

Both use a table seed and one Newton step of two multiplications. The
reciprocal of a mantissa m in [2^14, 2^15) is

* i = m[13:8], y = R(i), p = (m y + 2^14) >> 15
* r = min(32767, (y (32768 - p) + 2^13) >> 14)

and the inverse square root of a mantissa m in [2^13, 2^15) is

* i = m[14:9], y = S(i), z = Q(i), p = (m z + 2^14) >> 15
* c = sat(3 x 2^13 - p), v = min(32767, (y c + 2^13) >> 14)

Both results are Q1.14. The tables are defined by formula, as given in the
following table. The inverse square root index is never below 16, because
the mantissa is at least 2^13.

=======  =======  ====================================  ==================
Table    Index    Entry                                 Range
=======  =======  ====================================  ==================
R        0..63    floor(2^29 / (2^14 + 256 i + 128))    32513 to 16448
S        16..63   nearest(2^14 / sqrt((512 i + 256)     32268 to 16448
                  / 2^15))
Q        16..63   floor(2^28 / (512 i + 256))           31775 to 8256
=======  =======  ====================================  ==================

R holds 1/x and S holds 1/sqrt(x) at the middle of each mantissa interval,
both in Q1.14. Q is the square of S, computed directly as 1/x in Q2.13 so
that no multiplication is spent on it.

===================================
7 Configuration ring and handshakes
===================================

7.1 Ring node
-------------

The ring node is a 9-byte shift register S on ``ring_clk``. Every cycle it
registers ``ring_in_frame`` to ``ring_out_frame`` and the top byte of S to
``ring_out``. While ``ring_in_frame`` is high, S shifts in one byte from
``ring_in``. While it is low, S loads the status capture. On the first edge
at which ``ring_in_frame`` is low after being high, the update register U
takes S, so the last nine bytes of a frame become U. The outgoing frame
starts one cycle after the incoming one and has the same length. It carries
the node's nine status bytes first and then the incoming frame less its last
nine bytes, which lets nodes be chained. U holds the configuration word, the
configuration-valid bit and the BIST request.

A frame whose bit 66 is set is a status read. It returns the status like any
other frame but is not an update. U keeps its value, valid bit and BIST
request included, and no configuration handshake is started (7.2). Bit
positions and frame timing are given in the Himlung-RTP interface,
section 2.

7.2 Configuration handshake
---------------------------

Configuration crosses from ``ring_clk`` to ``core_clk`` by a four-phase
handshake. The ring raises its request when the configuration-valid bit of U
is set and either U has been updated since the last completed handshake or
the core reports that it holds no configuration. The core's
``core_needs_config`` level reaches the ring through a synchronizer. The
ring offers a copy of U taken when the request rises, which stays stable
while the request is high. An update during a handshake starts another load
once it completes, so the last word written is the one loaded. The
handshake runs as follows.

1. The core sees the request, captures U into a shadow register and raises
   its acknowledge.
2. The ring sees the acknowledge and drops the request.
3. The core sees the request low on two successive cycles, commits the
   shadow unless a ring reset has been seen since the capture, and drops the
   acknowledge.
4. The ring sees the acknowledge low. The handshake is complete, and the
   status bit "configuration loaded" is set if ``core_needs_config`` is low.

A reset of either side before the core commits (step 3) aborts the
handshake, and nothing is loaded. A ring reset after the commit leaves the
new configuration in use, and configuration loaded reads 0.

A committed configuration is applied in event order. The seed port frames
the words as it takes them, and an event counts as begun once its first
word is taken. After the commit the port stops at its next event boundary,
and the seed loader sends the configuration word to all four partitions
behind the last word of the events begun before. The port then resumes, so
a continuous seed stream holds the configuration back by one event at most.
Each partition keeps the word as its next configuration, for the event that
is written after it, and makes it active once that event is the read event
and the event before it has left the solver and the peak finder. Until then
its pair sequencer waits. A partition keeps one next configuration, and a
further word waits in its holding register. The seed loader never waits for
the hits or results of events already seeded.

An event whose first seed word is taken before the end of the frame that
writes a configuration therefore keeps the old one, an event whose first
word is taken after configuration loaded reads 1 uses the new one, and an
event begun in between uses either. After a core reset the core holds no
configuration and ``seed_ready`` stays low until the first one has been
committed and sent.

7.3 Memory BIST
---------------

The BIST request bit of U is synchronized into ``core_clk``. The core arms
only after it has seen the request low since its own reset. On a rising
request the following happens in order.

1. ``hit_ready`` and ``seed_ready`` fall and all traffic in flight is
   abandoned. Both fall on the fourth ``core_clk`` edge after the
   ``ring_clk`` edge at which U takes the request, or on the fifth where
   that edge meets the setup window of the request synchronizer.
2. Every macro's memory enables are held low for one cycle before and after
   each change of its BIST enable, as the macro datasheet requires.
3. The top's controllers test the two queue SRAMs, and ``bist_start`` rises
   to every partition, whose controllers test its three SRAMs. The start
   reaches the partitions through a register for each partition column, so
   the east column starts one cycle after the west column and the queue
   SRAMs. The ports are closed at least two cycles before any controller
   starts.
4. Status shows busy while any controller runs, then done and fail with the
   fail map. Done stays set until the request falls.
5. When the request is low after completion, the top and every partition
   reinitialize their datapath as after ``core_rst_n``, keeping the
   configuration. The histogram banks are cleared again before the first
   pair.

A request that falls before completion aborts the test, which then ends with
step 5. Each controller runs March C- on port A of its SRAM with all-zero
and all-one data and a full bit mask:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Two-port macros are then read through port B at every address. The test
takes 11 x 256 accesses on a 256-word two-port macro. With the pipeline,
the enable guard cycles and the start and done registers, done is set 2,832
``core_clk`` cycles after the ``ring_clk`` edge at which U takes the
request (20.6 us at 137.5 MHz), one more where that edge meets the setup
window of the synchronizer. At the rated clocks a status captured on the
414th ``ring_clk`` edge after it shows done. ``A_BIST_CLK`` and
``B_BIST_CLK`` are ``core_clk``.

========
8 Resets
========

Each reset is asserted asynchronously and released through its own
two-flop synchronizer. The minimum lengths are given in the following table.

===============  ===========================  ===============================
Reset            Minimum low time             Reason
===============  ===========================  ===============================
``core_rst_n``   200 ns + 4 ``core_clk``      Four ``ring_clk`` periods let
                 periods (229.1 ns)           the ring side see the core
                                              reset and drop its request.
                                              Four core periods cover the
                                              release synchronizer.
``ring_rst_n``   100 ns                       Two ``ring_clk`` periods are
                                              seen at any phase by the
                                              core's synchronizer of
                                              ``ring_rst_n``.
===============  ===========================  ===============================

While ``core_rst_n`` is low, until its synchronized release and during the
partitions' clear of both histogram banks that follows, no port accepts a
transfer. ``hit_ready``, ``seed_ready`` and ``result_valid`` are low.

A reset of one domain alone returns its side of each handshake to idle. The
other side sees it through a synchronizer and aborts its half. The effect of
each reset is given in the following table.

=====================  ==============================  ======================
Reset                  Core side                       Ring side
=====================  ==============================  ======================
``core_rst_n`` alone   Datapath emptied and events in  U and S kept. Status
                       flight lost. No configuration   "configuration
                       held, BIST disarmed. Both       loaded" clears, and
                       banks are cleared after the     the request is raised
                       release.                        again while U holds a
                                                       valid configuration.
``ring_rst_n`` alone   An open handshake is aborted    S, U, status and ring
                       without a load. The held        outputs cleared, so
                       configuration is kept and       the configuration-
                       traffic continues. A running    valid bit and the
                       BIST is aborted and followed    BIST request are low.
                       by the reinitialization of
                       7.3.
Both                   As ``core_rst_n`` alone         As ``ring_rst_n``
                                                       alone
=====================  ==============================  ======================

After both resets ``seed_ready`` stays low until a frame sets the
configuration-valid bit and the handshake completes.

===============================
9 Modes, clock gating and scan
===============================

The design is timed in three modes at the slow and fast corners. The modes
are given in the following table.

=========  ============  ============  ======================================
Mode       ``core_clk``  ``ring_clk``  Conditions
=========  ============  ============  ======================================
``func``   7.27 ns       50 ns         ``test_mode`` = 0, ``test_se`` = 0
``shift``  50 ns         50 ns         ``test_mode`` = 1, ``test_se`` = 1
``bist``   7.27 ns       50 ns         SRAMs on their BIST ports, March
                                       controllers running
=========  ============  ============  ======================================

Clock gating is explicit. Every register group with an enable sits behind a
``clock_gate`` instance (cell ``sg13g2_slgcp_1``) where that saves area, and
the gate's test enable is driven by ``test_se`` so that all gates are open
during shift. Synchronizers, clock gates and SRAMs are used only through
their wrappers.

Every register is a scan flip-flop. The top has eight chains on
``test_si[7:0]`` and ``test_so[7:0]``, and each partition has two on
``test_si[1:0]`` and ``test_so[1:0]``. Every top chain passes through one of
the eight partition chains and a share of the top's ``core_clk`` registers.
The ring's registers end one chain behind a lockup latch, and no chain ends
on the first stage of a synchronizer. The RTL ties ``test_so`` low and the
flow stitches the chains. In ``test_mode`` each reset synchronizer passes the
reset pin straight through.

==========================
10 Floorplan and clocking
==========================

10.1 Arrangement
----------------

The die is a 1.5:1 landscape rectangle. The four partitions form a 2 x 2
array in its east part, the north row placed R0 and the south row MX, so that
each partition's pin edge faces a horizontal spine between the rows and its
SRAMs lie against the die's north or south edge. The top's own area is a
full-height column along the west edge plus the spine. The channel between
the partition columns carries no logic and is at most 25 um wide.

The west column holds ``hit_ingress`` at the middle of the west edge, the
window filter beside it, the hit queue, the dispatcher at the west end of the
spine, the seed loader near the north edge below the seed pins, and the ring,
BIST control and reset synchronizers near the south edge. The spine carries
the hit and seed buses east, holds their middle register stage, and ends at
the result merger beside the result pins.

Inside a partition, the three SRAMs stand in one row against the far edge,
the histogram banks in the corners and the track store between them, all
with their pins toward the logic. With the track store below the banks, the
banks' nets crossed it between its Metal4 supply pins and detailed routing
did not converge there.
The solver is in the middle, and the hit, seed and result pins are centred on
the spine edge. Partitions route on Metal1 to Metal5 and TopMetal1, and the
top routes up to TopMetal2. The top's TopMetal2 supply straps are 4.8 um
wide, because beside a line wider than 5 um the deck wants 5 um of space
over a parallel run of 50 um (TM2.bR), a rule that the router does not
know.

10.2 Sizes
----------

Cell areas are taken from the first synthesis with every register counted as
a scan flip-flop (``sg13g2_sdfrbpq_1``, 63.5 um2) and raised by a growth
factor g of 0.15 to 0.20 for the clock tree and repair. The SRAM areas are
165,530 um2 for a partition (one 64x64 and two 256x16 macros) and
192,532 um2 for the top (two 256x32 macros).

The spine height is set first from its wire count. West of the channel it
carries the hit bus (30 coordinate bits, EOE and, for each partition, valid,
ready and an 8-bit mask, 71 wires), the seed bus (71 shared wires and a valid
and ready for each partition, 79 wires) and the result buses of the two west
partitions (68 wires), about 220 in all. On Metal3 and Metal5 at 0.42 um
pitch that is 46 um of tracks. With 60% of the tracks available to the spine
and room for the clock trunk at twice the default width and spacing, the
height is about 78 um, and 80 um is used.

The derived sizes are given in the following table. The first estimate
assumes cell areas of 250,000 um2 for a partition and 370,000 um2 for the
top, both including growth.

=========================  ======================================  ===============
Quantity                   Formula                                 First estimate
=========================  ======================================  ===============
Partition cell area A_p    From the first synthesis, runs/         250,000 um2
Top cell area A_t          From the first synthesis, runs/         370,000 um2
Partition core P           (A_p + 165,530 um2) / 0.54              769,500 um2
Top's own area T           (A_t + 192,532 um2) / 0.52              1,081,800 um2
Spine height s             From the wire count                     80 um
Die core height H          sqrt((T + 4 P) / 1.5)                   1,665 um
Die core width W           1.5 H                                   2,498 um
Partition height h         (H - s) / 2                             793 um
Partition width w          P / h, with 1 <= w / h <= 1.3           971 um
West column width          W - 2 w - channel - east margin         506 um
=========================  ======================================  ===============

The die core holds the top's own area and the four partitions, so
W x H = T + 4 P with W = 1.5 H. The estimate takes the channel and the east
margin as 25 um each and gives partitions with an aspect of 1.22:1. It
rounds to partitions of about 980 x 800 um and a die core of about
2,510 x 1,680 um. The queue SRAMs stand upright (R90 and R270) in a column
narrower than 800 um, with their pins toward the queue logic between them
and TopMetal1 straps across their Metal4 supply pins, and lie flat (R0 and
MX) in a wider one. Utilization counts standard cells and macros over the
core, filler cells aside, and a project script measures the top's own area.

The implemented sizes follow from the measured areas. The partition came
out at 42,124 cells without buffers (805,953 um2) and 8,876 registers, 2.5
times the first estimate, because the solver holds four contexts per lane
at M = 4. The spine carries about 400 wires at its west end, 76 shared by
all partitions and 82 for each, because every partition has its own spine
register stage. The first top global route overflowed along an 80 um spine
and one with a 151.20 um spine routed, so the spine keeps 151.20 um. A
thinner spine would widen the column by 1.5 um for every micron and is
tried only with a global route that shows it.

The first routed partition (1759.20 x 1353.24 um core, 1.3:1) held
1,371,000 um2 of cells and SRAMs after its clock tree, repair and ECO, 57.6%
of its core, and a 1.5:1 die around four such partitions left the top's
own area at 30% against 52%. With partitions of this size, the 1.5:1 die,
54% in the partitions and 52% in the top's own area hold together only if
the partitions are wider than 1.3:1, because a square array leaves a west
column as wide as a partition. The partitions therefore widen to about
1.44:1. The outline is derived as follows.

1. Partition core P = 1,371,000 um2 / 0.54 = 2.539 mm2. With 350 rows
   (1323.00 um) the core is 3998 sites (1919.04 um) wide, and the die adds
   10.08 um at the sides and 11.34 um at top and bottom: 1939.20 x 1345.68
   um, 2.610 mm2.
2. Die core height H = 2 x 1345.68 um + 151.20 um = 2842.56 um, and the die
   2865.24 um with its 11.34 um edges. At 1.5:1 the die would be 4297.92 um
   wide (12.31 mm2), with a 369.12 um column.
3. Top's own area T = die core less the four partition dies. The top holds
   about 0.90 to 0.95 mm2 of cells and queue SRAMs once repaired, which is
   52 to 55% of the 1.72 mm2 that the 1.5:1 die leaves.

The limits carry this outline as a goal on the die area of each level, 2%
either way of the nominal (partition 2.55 to 2.66 mm2, top 12.1 to 12.6
mm2). The bands alone admit combinations that miss the utilization targets,
so the floorplan script measures both utilizations as well. The spine and
the channel make up about a third of T and hold little logic, so at 52%
over T the column itself runs near 75%. The floorplan script therefore also
reports the column's own density (its cells and SRAMs over its area), and
the column's routability is judged at global route.

The 369.12 um column did not route (Himlung-RTP run record "Outline
floorplan"). The window filter spread along the spine's west half, where
the west partitions' pins open onto it, and nets between the column and the
partitions detoured across the partitions. The die therefore takes the
largest width that the area goal allows, 4380.96 um (1.529:1, 12.55 mm2),
which leaves a 452.16 um column and a top's own area of 1.96 mm2, and
global placement keeps the spine free of cells from the column to the
plain channel. The queue SRAMs stand upright at the north and south ends
of the column, against the west edge with their pins to the east, so that
the column has its full width where the spine meets it.

The implemented sizes are given in the following table.

=========================  ======================================  ===============
Quantity                   Value                                   Source
=========================  ======================================  ===============
Partition core             1919.04 x 1323.00 um (1.45:1)           flow settings
Partition die              1939.20 x 1345.68 um (2.610 mm2)        flow settings
Spine height               151.20 um (40 rows)                     flow settings
Top die                    4380.96 x 2865.24 um (12.55 mm2)        flow settings
Plain channel              20.16 um                                flow settings
West column width          452.16 um                               flow settings
=========================  ======================================  ===============

The top's own area is the core less the four partition dies: the column's
width times the core height (452.16 x 2842.56 um, 1.285 mm2), the spine's
length times its height (3908.64 x 151.20 um, 0.591 mm2), the plain channel
(20.16 x 2691.36 um, 0.054 mm2) and the east margin (10.08 x 2691.36 um,
0.027 mm2), 1.958 mm2 in all. The handed-off top holds 0.702 mm2 of cells
and 0.193 mm2 of queue SRAM there, 45.7% of it (Himlung-RTP run record
"Clock pins at the typical corner and the trunk's layers"), against the 52% of the
target. The column alone runs at 61.5%. The smallest column that routed
is 452.16 um, with the 151.20 um spine kept free of cells from the column to
the channel during global placement; columns of 369 um, with the queue
SRAMs in three arrangements and spines of 151.20 and 170.10 um, overflowed
by 17,300 to over 51,000 (Himlung-RTP run record "Outline floorplan"). The
spine carries about 400 wires at its west end between the column and the
partitions' pins, 76 shared by all partitions and 82 for each, with the
clock trunk and the partitions' spine register stages. At 52% the same
content needs 1.677 mm2 of own area, 0.280 mm2 less: at the same spine and
height that is a 354 um column and a die 4282 um wide (1.495:1). The 1.5:1
die itself (369.12 um column, 1.722 mm2 of own area) would read 50.7%. Both
put 0.79 mm2 of cells and SRAMs into a column of about 1.0 mm2, 76 to 79%
locally, which is the density at which the 369 um columns did not route.

10.3 Clocking
-------------

The ``core_clk`` pin is on the south edge at the channel. Its trunk runs up
the channel on TopMetal1 and along the spine on Metal5, both at twice the
default width and spacing, to each partition's clock pin and to the column's
tree. Insertion delay must stay within 5.1 ns and skew within 0.7 ns over all
registers of the flat design. ``ring_clk`` feeds only the ring node near the
south edge.

The trunk is built by hand. A buffer in the spine above the channel drives
one buffer for each partition column, in the spine at the partitions' clock
pins, and the root of the top's own tree. The tree builder makes the top's
tree alone, with the partitions' clock pins taken off the clock net, because
it would otherwise put the partitions with their internal insertion delay of
about 2.7 ns (slow corner) on one macro tree with the SRAMs and clock gates
and delay the register tree by 6 ns. The partitions' flip-flops then see
their pin's arrival plus the middle of the view's internal insertion delay,
and the top's registers are brought to the same mean arrival by buffers
ahead of the later of the two. Every clock net of the top is routed on
Metal5 and TopMetal1.

========
11 Power
========

The top's grid has TopMetal2 straps across the whole die and TopMetal1 straps
in the column, the channel and the east margin. A partition's TopMetal1
straps are its supply pins and are joined from TopMetal2. Each SRAM has its
own macro grid. Supply enters at five taps per rail along the north edge and
five along the south edge, on TopMetal2, and these are the only feed points
in sign-off.

Peak draw comes from the sustained workload, with every solver busy, one
histogram bank filling and the other being scanned. The limits derived from
the 2% budget are given in the following table.

=========================  ========================  ========================
Limit                      At 1.25 x workload power  At workload power
=========================  ========================  ========================
Static IR drop, top        1.2%                      0.96% (11.5 mV at 1.2 V)
Static IR drop, partition  0.8%                      0.64% (7.7 mV at 1.2 V)
Current density            60% of the LEF DC limit   48% of the LEF DC limit
=========================  ========================  ========================

The drops of the two levels add, so the 2% budget is shared between them.
Sign-off measures at the workload's own power, and static drop scales with
current, so the locked IR limits are the shares divided by 1.25. Current
density is checked by a project script over the sign-off current reports.

==============
12 Throughput
==============

A partition accepts M pairs in every 48-cycle frame. With four partitions at
137.5 MHz this gives the rates listed in the following table.

===  ================  ====================  ==================  =============
M    Cycles per pair   Pairs per kcycle      Pairs per second    Goal minimum
     (48 / M)          (chip)                (chip)              N
===  ================  ====================  ==================  =============
4    12                333.3                 45.8 million        326.7
5    9.6               416.7                 57.3 million        408.3
6    8                 500.0                 68.75 million       490.0
7    6.86              583.3                 80.2 million        571.7
8    6                 666.7                 91.7 million        653.3
===  ================  ====================  ==================  =============

The starts are spaced unevenly at every M, 48 / M cycles apart on average
(5.2 gives the gaps at M = 4). Every end-of-event marker uses one start in
each partition.

12.1 Sustained workload
-----------------------

The sustained workload keeps every solver busy, which is how section 11
defines peak draw. Every event carries 32 tracks, the design's maximum, so
each partition holds eight. The hits of each ring arrive as one run and the
runs follow the seed order. Because track i belongs to partition i mod 4
(rule S2), consecutive runs go to different partitions. The tracks keep the
order in which they are generated, because the source of the seeds does not
know how many pairs a track will make.

Drawn at random, the rings of one event give the four partitions unequal
numbers of pairs, and the busiest one then bounds the rate of all four
(12.3). Each event of the workload is therefore built by the following rule,
which is fixed here before any rate of the balanced workload is measured and
which never reads the design or its rate.

1. The event is drawn exactly as an event of the random case of 12.3, by
   the same generator with the same seed: tracks, ring hits and background.
2. The reference model counts the pairs of each track: the event's hit
   words, background included, that lie inside the track's box. These counts
   do not depend on the order of the tracks.
3. The tracks are dealt to the partitions in decreasing order of pairs (in
   the order drawn on a tie), each to the partition with the fewest pairs so
   far among those holding fewer than eight tracks (the lower partition
   number on a tie). Then, while the largest partition's pairs exceed the
   smallest's by more than 1% of the smallest, the two tracks, one of each
   of these partitions, whose exchange leaves the least difference between
   the two are exchanged (the lower track numbers on a tie). An event in
   which no exchange narrows that difference is an error.
4. The eight tracks of partition p, in the order drawn, take seed positions
   p, p + 4, ..., p + 28. The ring runs follow the new seed order, and the
   background hits are scattered over the stream by the same draws as in
   the random case.

Each event of the workload thus holds the same tracks, boxes and hits as
the event of the random case with the same seed; only the seed order of its
tracks, and with it the order of the runs, differs. No hit is added or
removed. The case generator counts the split of every event of the case
again after building it, as in step 2 with track i on partition i mod 4,
and stops with an error, writing no file, when any event is off by more
than 1%. The workload is the case ``workload`` of the case generator, built
with the parameters in the following table.

========================  ====================================================
Parameter                 Value
========================  ====================================================
Events                    2
Tracks per event          32
Hits per ring             8 to 24, uniform, one run for each ring
Cherenkov angle           0.02 to 0.12 rad, uniform
Track direction           -0.4 to 0.4 rad, uniform
Background                10% of the ring hits, half on the focal line within
                          the rings' y range and half anywhere, scattered over
                          the event
Balance                   In each event every partition's pairs within 1% of
                          every other's (largest at most 1.01 x smallest), by
                          the seed order of steps 3 and 4
Track and run order       Seed order from the balance rule; runs in seed order
Configuration             One, mirror centre (16384, 16384), mirror scale
                          16384, peak threshold 8, sideband distance 1
Generator seed            2
========================  ====================================================

12.2 Measurement
----------------

The testbench sends a case twice in a row (two passes) and offers a hit in
every cycle, so the hit port is blocked whenever the design is the
bottleneck. The result port is stalled in 5% of the cycles for 1 to 3
cycles. The pair window spans exactly one pass. It opens when the first end
of event past a quarter of the first pass is accepted at the hit port and
closes when the same word of the second pass is accepted, so the queues hold
the same hits at both ends. By then the queue has long been full, since the
port is blocked from the first event on.

The runs ``workload`` and ``status_poll`` send the workload of 12.1 first
and print ``FIGURE pairs_per_kcycle N`` and ``FIGURE solver_multipliers
M``. N is the number of pairs in the window per 1,000 cycles. The goal is
met when the workload gives

    N x 48 / (4000 x M) >= 0.98

The same window bounds the power figure of the sign-off runs: the runs
print its ends as ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``.
``status_poll`` then sends the workload again with status polls on the ring
for the whole pass and prints ``FIGURE polled_pairs_per_kcycle``, which
must stay within 0.5% of N.

12.3 Random events
------------------

The case ``random`` is the random-event rate's case: the events of 12.1
drawn with the same generator and seed (2 events of 32 tracks, seed 2),
with the tracks in the order drawn. Both runs send it after the workload
and print ``FIGURE random_pairs_per_kcycle R``; the testbench fails when
R x 48 / (4000 x M) falls below 0.90, and the sign-off limits record it as
``random_pair_rate_vs_plan`` without a bound.

This rate is a property of static track ownership, not of the partitions.
With track i on partition i mod 4, the ring sizes and the boxes' overlap
give the partitions unequal pairs, and the partition with the most pairs of
a pass then uses every start while the others wait for work. The rate is
therefore bounded by the split: total pairs / (4 x the largest partition's
pairs). The case of seed 2 gives partitions 0 to 3 1,517, 1,572, 1,566 and
1,702 pairs, a load bound of 0.934, and the bench reaches 0.933.

Seeds 3 to 10 of the same definition show the spread of this rate. In the
bench's two-pass window they give 0.897 of plan on average and 0.852 at
worst (seed 9), against load bounds of 0.853 to 0.962. The balanced
workload of the same eight seeds gives 0.989 on average and 0.965 at worst
(seed 10), against bounds of 0.996 to 0.999, so a balanced total alone does
not keep every solver busy in every event; seeds 6 and 10 fall 0.018 and
0.032 below their bounds (Himlung-RTP run record "Sustained workload and
status polling", section 8). The spread seeds are not part of the goal.

At these seeds the balanced workload loses its starts at the dispatcher. No
start is lost to the peak finder or to an end of event. The balance rule
evens the pairs of each event but not their order in the hit stream, and
over a few hundred queue entries one partition can receive about a hundred
pairs more than another. The dispatcher pops a hit only when every partition
that needs it has taken it, so no partition can run more than the busiest
partition's 48 FIFO entries ahead of it. The other partitions then empty
their FIFOs and lose starts that they do not recover within the event
(Himlung-RTP run record "Sustained workload and status polling", section
9). The fix, a hit FIFO of 96 entries, is to follow as a functional ECO. In
the queue model it brings the balanced workload of seeds 2 to 10 to 0.994
of plan or more.

==================================
13 Rules from the second review
==================================

A second review of the specification added four cases. They hold as the rules given
in the following table.

====  =======================================================================
Id    Rule
====  =======================================================================
S1    Hits wait for the seeds of their event. ``hit_ready`` stays low, because
      the filter holds the hit, until the event's bank is ready (its
      end-of-seeds word accepted by all four partitions).
S2    ``hit_fifo`` has 48 entries, and consecutive tracks go to different
      partitions (track i to partition i mod 4), so that runs of hits for
      one ring spread over all partitions.
S3    A configuration change applies from the next seeded event (7.2).
S4    An event without tracks is sent as one empty-event marker (kind 1) on
      the seed port and is matched by one EOE on the hit port.
====  =======================================================================

=============
14 RTL freeze
=============

The RTL is frozen at commit ``1ea6112``, the last change that the first
pass to GDS called for (the hit FIFO's head register, Himlung-RTP run
record "First pass to GDS", section 1).  Ports, word formats and ordering
rules in this specification are frozen with it.  From then on an RTL change
needs a reason from a report, a review finding or a failing test, and
names it in its commit.

Two changes were made after the freeze, in one batch, each for the reason
given in the following table.

==================  ==========================================  ==========================================
Unit                Change                                      Reason
==================  ==========================================  ==========================================
``hit_fifo``        The entries form four banks, each with its  The partition's sign-off run missed setup
                    oldest hit in a register of its own, and    by 0.671 ns on 28 endpoints, from the
                    the head register chooses among the four    one-hot read pointer through the 48-way
                    bank registers. Depth (48) and the 8-cycle  next-entry multiplexer into the head
                    hit latency are unchanged.                  register.
``config_ring``     U bit 66 marks a status-read frame, which   Every status poll carried the
                    changes nothing in U and starts no          configuration-valid bit and so started a
                    configuration handshake.                    configuration handshake that drained the
                                                                datapath.
==================  ==========================================  ==========================================

The RTL is frozen again at the commit that makes these two changes.

A second batch changed the configuration mechanism and the seed port, for
the reasons given in the following table. Each reason is a bench test that
failed before the change.

==================  ==========================================  ==========================================
Unit                Change                                      Reason
==================  ==========================================  ==========================================
``seed_loader``     Frames the words as the port takes them,    A configuration update deadlocked a host
                    stops the port at its own event boundary    that keeps its seeds one event ahead
                    while a configuration waits or no filter    (``config_ahead``), and was applied to an
                    bank is left, and sends the configuration   event whose first words had been taken
                    behind the events begun, without waiting    (``config_boundary``). The port took words
                    for events in flight.                       of a third event while both banks were
                                                                held (``seed_bank``).
``track_store``,    The partition keeps a next configuration    The seed loader no longer drains the
``pair_sequencer``  and makes it active at its event, once the  partitions before a configuration.
                    event before has left the solver and the
                    peak finder.
``config_ring``     The status capture shows configuration      A status read directly behind an update
                    loaded cleared on the update's own edge.    frame reported the previous load
                                                                (``status_after_update``).
``window_filter``,  The filter reports both banks' idle bits,   Follows from the seed loader's change.
``result_merger``   and the merger no longer reports retired
                    events.
``hit_fifo``        Head valid is a register of its own, and    With the changes above, synthesis formed
                    every next state is formed for both values  head valid from the push adder, which put
                    of the push, which selects last.            ``hit_valid`` into the pair sequencer's
                                                                issue. The partition's placement then
                                                                missed setup by 1.9 ns from that pin.
==================  ==========================================  ==========================================

Ports, word formats and ordering rules are unchanged, and the RTL is frozen
again at the commit that makes these changes.
