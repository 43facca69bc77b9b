.. ============================================================================
.. interface.rst : ports, registers and ordering of Himlung-RTP
.. ============================================================================

######################
Himlung-RTP interface
######################

=======
1 Ports
=======

1.1 Top
-------

The ports of ``himlung_rtp`` are listed in the following table. Budgets are
external delays counted from the mean clock arrival at the port registers,
and the ports marked "register" are driven straight from a flip-flop.

=====================  ===  =====  =====  ==============  ====================
Port                   Dir  Width  Edge   Budget          Notes
=====================  ===  =====  =====  ==============  ====================
``core_clk``           in   1      south  Clock           137.5 MHz
``core_rst_n``         in   1      south  Asynchronous    Active low
``ring_clk``           in   1      south  Clock           20 MHz
``ring_rst_n``         in   1      south  Asynchronous    Active low
``hit_valid``          in   1      west   4.73 ns
``hit_data``           in   64     west   4.73 ns         Hit word
``hit_ready``          out  1      west   4.73 ns         Register
``seed_valid``         in   1      north  3.3 ns
``seed_data``          in   64     north  3.3 ns          Seed word
``seed_ready``         out  1      north  3.3 ns          Register
``result_valid``       out  1      east   2.9 ns          Register
``result_data``        out  32     east   2.9 ns          Result word, register
``result_ready``       in   1      east   2.9 ns
``ring_in``            in   8      south  25 ns           ``ring_clk``
``ring_in_frame``      in   1      south  25 ns           ``ring_clk``
``ring_out``           out  8      south  25 ns           ``ring_clk``, register
``ring_out_frame``     out  1      south  25 ns           ``ring_clk``, register
``test_mode``          in   1      south  25 ns           Static in a mode
``test_se``            in   1      south  25 ns (shift)   Scan enable
``test_si``            in   8      south  25 ns (shift)   Chain inputs
``test_so``            out  8      south  25 ns (shift)   Chain outputs
=====================  ===  =====  =====  ==============  ====================

The hit, seed, result and configuration words are laid out as in the
Himlung-RTP specification, section 2, and events are framed as in section 3
of that specification.

1.2 Partition
-------------

The ports of ``rtp_partition`` are listed in the following table. All of
them are on ``core_clk``, and every output is driven from a register. The
partition's port budgets follow from the top's timing and are held in the
partition's sign-off configuration. An input leaves the top half of the
7.27 ns cycle (3.635 ns) for its register's clock to output and up to 2 mm
of repeated wire. An output leaves the top 5.77 ns, because the top's ready
and merge logic after these ports runs across the spine in the same cycle.

==================  ===  =====  =============================================
Port                Dir  Width  Notes
==================  ===  =====  =============================================
``core_clk``        in   1
``core_rst_n``      in   1      Synchronized reset from the top
``hit_valid``       in   1
``hit_x``           in   15
``hit_y``           in   15
``hit_mask``        in   8      One bit per slot
``hit_eoe``         in   1      End of event, x, y and mask ignored
``hit_ready``       out  1
``seed_valid``      in   1
``seed_kind``       in   2      0 track word, 1 end of seeds, 2
                                configuration, 3 unused
``seed_slot``       in   3
``seed_word``       in   2      1 or 2
``seed_data``       in   64     Partition bus word
``seed_ready``      out  1
``result_valid``    out  1
``result_data``     out  32     Partition result word
``result_ready``    in   1
``bist_start``      in   1      Level
``bist_done``       out  1
``bist_fail``       out  1
``test_mode``       in   1
``test_se``         in   1
``test_si``         in   2
``test_so``         out  2      Tied low in the RTL, stitched by the flow
==================  ===  =====  =============================================

1.3 Handshakes
--------------

Every valid/ready port transfers one word on a rising ``core_clk`` edge at
which valid and ready are both high. A sender inside the design keeps valid
high and the data unchanged until the transfer, unless a core reset or the
start of BIST withdraws the word. An outside sender may drop
valid or change the data in any cycle without a transfer. No ready depends
on the valid of the same cycle.

No port accepts a transfer while the logic behind it is in reset. From
``core_rst_n`` low until the synchronized release and the partitions' clear
of both histogram banks that follows, ``hit_ready``, ``seed_ready`` and
``result_valid`` are low. The first transfer after a reset is taken in the
first cycle in which the port's ready is high. ``seed_ready`` also stays low
until a configuration is held and has been sent to the partitions.

================
2 Ring registers
================

2.1 Register map
----------------

The ring node holds a 72-bit update register U, written by frames on
``ring_in``. Its fields are given in the following table.

========  =====================  ============================================
Bits      Field                  Meaning
========  =====================  ============================================
63:0      Configuration word     Layout as in the specification, 2.3
64        Configuration valid    The configuration word may be loaded
65        BIST request           Level, a rising edge starts a test
66        Status read            The frame only reads the status, and U
                                 keeps its value
71:67     Ignored
========  =====================  ============================================

The node returns a 72-bit status in every frame. Its fields are given in the
following table.

========  =====================  ============================================
Bits      Field                  Meaning
========  =====================  ============================================
0         Configuration loaded   The core holds the configuration in U
1         BIST busy              A test is running
2         BIST done              All controllers finished, held until the
                                 request falls
3         BIST fail              Some SRAM failed, valid with done
7:4       Zero
8         Fail, queue SRAM 0     Valid with done
9         Fail, queue SRAM 1     Valid with done
13:10     Fail, partitions 3..0  Bit 10 is partition 0, valid with done
71:14     Zero
========  =====================  ============================================

Every frame with bit 66 clear updates U. A frame with bit 66 set returns
the status like any other, but U, the configuration handshake and
configuration loaded are left as they are.

Configuration loaded is set when a configuration handshake completes while
the core holds a configuration. It is cleared by a ring reset, by every
update of U and whenever the core reports that it holds no configuration.
Configuration loaded reads 0 in every status captured at or after the edge
at which U is updated, the update's own edge included. Every update that
leaves the valid bit set starts a new load, even if the configuration word
is unchanged, and the seed port then pauses at its next event boundary until
the configuration word has been sent to the partitions. Busy and done read 0
after a core reset, and done clears when the request falls.

2.2 Frame timing
----------------

A frame is the run of ``ring_clk`` cycles in which ``ring_in_frame`` is high,
one byte on ``ring_in`` per cycle. The node keeps the last nine bytes of the
frame in U, the byte received last becoming U[7:0]. The sequence for a frame
of exactly nine bytes is given in the following table, where edge 0 is the
last rising edge at which ``ring_in_frame`` is sampled low.

=====  =================  ==============  ==================  ==============
Edge   ``ring_in_frame``  ``ring_in``     ``ring_out_frame``  ``ring_out``
       sampled            sampled         after the edge      after the edge
=====  =================  ==============  ==================  ==============
0      0                  Ignored         0                   Don't care
1      1                  U[71:64]        1                   Status[71:64]
2      1                  U[63:56]        1                   Status[63:56]
k      1                  U[79-8k:72-8k]  1                   Status[79-8k:72-8k]
9      1                  U[7:0]          1                   Status[7:0]
10     0                  Ignored         0                   Don't care
=====  =================  ==============  ==================  ==============

U takes its new value at edge 10. The status is the capture sampled at edge
0. A longer frame passes its earlier bytes on behind the nine status bytes,
so the outgoing frame has the same length and starts one cycle later. A
frame shorter than nine bytes loads status bits into the upper bytes of U
and must not be used. Consecutive frames need at least one edge with
``ring_in_frame`` low between them. After ``ring_rst_n`` rises, the first
frame may begin on the third rising ``ring_clk`` edge, once the node's reset
synchronizer has released.

2.3 Sequences
-------------

A configuration is loaded by a frame with the valid bit set and bit 66
clear. The load is complete when configuration loaded reads 1, and it
applies from the next seeded event. After a core reset the ring loads the
configuration in U again without a new frame.

The host polls the status with frames that set bit 66. A poll changes
nothing in the node or the core, so polls may follow each other as closely
as the frame timing of 2.2 allows, during traffic, a load or a test alike.
Each poll returns the status captured just before it. A frame with bit 66
clear is an update instead, and with the valid bit set it restarts the load
of the word it carries.

A test is started by a frame that sets the BIST request and ended by a frame
that clears it, both with bit 66 clear. The core arms only after it has seen
the request low since its own reset, so a request that is already high after
a core reset must be cleared once before it starts a test. Results are read
when done is 1. A request cleared before done aborts the test.

====================
3 Requests that meet
====================

The outcome wherever two requests meet on one resource is given in the
following table. "Free" means that the order is not specified and a checker
must accept any order that the table allows.

======================  =====================================================
Meeting                 Outcome
======================  =====================================================
Hit queue full with     Back-pressure. The filter stalls, the ingress skid
hits in flight          fills and ``hit_ready`` falls. No hit is lost or
                        reordered.
A partition's           The dispatcher waits for that partition only. The
``hit_fifo`` full       head hit goes to the other partitions as they are
                        ready, and the next hit waits until the full
                        partition has taken the head.
Seed write against      Reads first. The seed word waits in a one-entry
solver read on the      holding register, and the partition's ``seed_ready``
track store             falls while that register is full.
Histogram bank swap     The end of event is held until the peak finder has
against the scan        cleared the other bank. Pairs of the next event wait
                        behind it. No count is lost or mixed.
Two increments of one   Both count, also on successive cycles. Counts stop
bin                     at 65535.
Results of several      Events leave in event order, every word of event N
partitions              before any of N+1. Within an event the partitions
                        are served round-robin, so the order across
                        partitions is free. The words of one partition keep
                        ascending slot order. Bit 31 marks the last word
                        sent, whichever it is.
Result port stalled     The scans stall and back-pressure reaches the hit
                        and seed ports through the pair sequencer. Nothing
                        is lost. The number of hit words taken before
                        ``hit_ready`` stays low is not fixed. It depends on
                        how many results each partition holds and on the
                        events' hits, and beyond the 256 queue entries it
                        is free.
Seeds ahead of hits     The seed loader works at most one event ahead of the
                        filter's hit event. ``seed_ready`` falls until the
                        hit EOE of the current event releases a bank. The
                        hits of an event need only its own seeds, so a host
                        may keep its seeds one event ahead and wait on each
                        port in turn, also while a configuration is
                        applied.
Hits ahead of seeds     Hits wait. Only the words that fit in the ingress
                        skid are taken, and ``hit_ready`` stays low until
                        the event's bank is ready.
Configuration against   An event whose first seed word is taken before the
traffic                 end of the frame that writes a configuration keeps
                        the old one, an event whose first word is taken
                        after configuration loaded reads 1 uses the new one,
                        and an event begun in between uses either.
BIST against traffic    Destructive. ``hit_ready`` and ``seed_ready`` fall,
                        all traffic in flight is lost and no further
                        result of it is sent. The datapath is reinitialized after the
                        test, keeping the configuration.
Configuration against   A reset of either side before the core commits
resets                  (specification 7.2, step 3) aborts the handshake,
                        and nothing is loaded. A partial word is never used.
                        A ring reset after the commit leaves the new
                        configuration in use, and configuration loaded
                        reads 0. A ring reset leaves a held configuration in
                        use.
BIST against resets     A core reset stops the test and disarms the core. A
                        ring reset clears the request and aborts the test.
======================  =====================================================

The traffic lost to BIST or to a core reset includes events that had started
but not returned their last result. Their seeds and hits must be sent again
after the port's ready rises.
