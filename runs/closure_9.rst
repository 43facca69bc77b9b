Clock pins at the typical corner and the trunk's layers
=======================================================

This record covers the stage that holds every clock pin to the clock slew
limit at the typical corner on each routed layout, the trunk's layers in
the ECO rounds, and the layouts and sign-off runs that follow from them.
The runs named here are listed in ``runs.csv``.  Slack is at the slow
corner (1.08 V, 125 C) unless a corner is named.

1. Clock pins at the typical corner
-----------------------------------

Sign-off's clocks check holds every clock pin to 150 ps of slew at the
typical corner.  On ``himlung_rtp_eco2_7`` it failed on
``u_seed_loader.u_skid.tail_data[61]`` at 170.5 ps
(``himlung_rtp_signoff_14``).  The tree builder had put that register on
the leaf ``clknet_4_9__leaf_u_seed_loader.u_skid.tail_clk``, whose buffer
stands at (327, 2381) um, 771 um from the register at (321, 1610) um and
230 um from the leaf's other three registers; the clock gate that feeds
the tree stands beside the register.  The tree's own slew repair
(``flow/himlung_rtp/cts/leaves.tcl``) reads the slow corner with placement
parasitics and found it within 150 ps.  After the first ECO round put a
diode at the register's clock pin and routed the net again, the pin read
170.5 ps; on ``himlung_rtp_eco2_6`` it had read 145.77 ps.  No step after
the tree measured clock pins at the typical corner: the ECO rounds load
the slow and fast corners only and repair no clock net.

``flow/scripts/clock_routes.tcl`` now runs on every routed database of
both levels before its final report: the base after detailed routing, and
each ECO round (``flow/flow.mk``).  A session with the typical corner alone
writes the database to a second session, which extracts it with the
flow's extraction rules, the nominal rules that sign-off reads for the
typical corner, and measures every register, latch, macro and clock gate
clock pin.  Pins over 140 ps get a ``sg13g2_buf_8``: halfway along the wire
when they lie more than 300 um from their driver, else at their centre,
or beside a driver that is not a ``buf_8`` or ``buf_16``.  Every other cell
is locked while the new buffers are legalised, and only the changed nets
and the trunk are routed again.  The layout is then measured again, for
at most three rounds; a pin still over the target stops the stage.  The
extraction is made in a session of its own because extraction re-encodes
the wires it reads: in one session, the detailed router then stopped on
non-orthogonal wires of untouched nets (DRT-1010).

On a copy of ``himlung_rtp_eco2_7`` the measurement read 170.504 ps at
that pin, where sign-off read 170.5 ps.  It measures 5,648 clock pins:
5,555 register, latch and macro clock pins (the four partitions' clock
pins among them) and 93 clock gate pins.  Sign-off counts 5,547 clock
pins; the difference was not broken down.

2. The trunk's layers
---------------------

``make clock-tree`` failed on ``himlung_rtp_eco2_7`` because the second
ECO round laid ``clk_spine`` 42.72 um and 31.20 um on Metal3 at y = 1502
um.  The round routes the trunk again with its other changed nets, after
a global route of the whole design.  That global route gave the spine new
guides: up on Metal4 inside the plain channel (x = 2412 to 2419 um) to y =
1498 um, then east on Metal5.  The first round's guides had run the spine
east on Metal5 at y = 1433 to 1440 um and up on Metal4 at x = 2578 um.
On the second round's guides the detailed router laid the spine on Metal3
from the channel to x = 2462 um on every try: routed again alone with
every other net kept, 43.68 um on Metal3; with the 59 nets that had wires
on Metal4 or Metal5 inside the spine's guides held out of the router, the
same 43.68 um.  With the first round's guides put back on the spine, the
router laid it on its layers at the first try (a test on a copy of the
database, not used further).

``flow/scripts/route_checks.tcl`` now

* keeps the trunk's guides through each ECO round's global route, so that
  the trunk is routed again under the guides of its last route;
* after each round's routes, finds every trunk run over 20 um below
  Metal4 (the bounds of ``make clock-tree``) and routes the trunk nets
  that have one again, from the second try with the nets in their way held
  out until the trunk is routed, at most three times, else stops the
  round.

The clock stage routes the trunk again whenever it routes: on the top's
base, the first version of the stage kept the trunk's wires and routed 7
other nets, and two trunk nets, ``core_clk`` and ``clk_east_pin``, came
out with an open, which sign-off's extraction of that base reported as
partial parasitics.  The measuring session now names every net with
partial parasitics (the timer's annotation report), and the stage routes
those nets again as well; on that database it named the two nets.
