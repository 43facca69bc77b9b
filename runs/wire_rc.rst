Wire estimates of the top
=========================

The top's placement and clock tree stages estimate every wire from its
Steiner length and one resistance and capacitance per micron.  This record
fits those two values to sign-off's extraction of a routed top, so that
the stages repair and balance on wires that the extraction will confirm.
The runs named here are listed in ``runs.csv``, and the tool output is in
``runs/wire_rc_1.txt``.

1. Correlation
--------------

The placement estimate of every net of ``himlung_rtp_eco6_2`` was written
as SPEF with the platform's wire values (``wire_rc/correlate.tcl``) and
compared, net by net, with sign-off's slow-corner extraction of the same
layout (``himlung_rtp_signoff_7``) by ``wire_rc/correlate.py``.  The
following table lists the nets of at least 500 um of estimated length by
kind: the hit broadcast (nets into a partition input), the result gather
(nets from a partition output), the clock tree, the trunk and the rest.
Ratios are extracted over estimated totals, and the fit is the extracted
value per micron of estimated length (run ``wire_rc_1``).

===========  =====  =========  =========  ===========  =========  ==============  ===============
Kind         Nets   Length     C ext/est  C per net    R ext/est  C fit (pF/um)   R fit (kOhm/um)
===========  =====  =========  =========  ===========  =========  ==============  ===============
broadcast    245    334.8 mm   1.291      0.56-1.68    0.316      2.234e-4        6.57e-4
gather       41     29.7 mm    1.263      0.76-1.66    0.308      2.185e-4        6.40e-4
other        1543   1296.7 mm  1.207      0.58-2.06    0.384      2.090e-4        7.98e-4
all signal   1829   1661.3 mm  1.225      0.56-2.06    0.369      2.121e-4        7.67e-4
clock tree   90     58.8 mm    1.308      0.71-2.04    0.429      1.894e-4        9.65e-4
trunk        2      3.5 mm     0.826      0.61-0.98    0.527      1.196e-4        6.57e-4
all clock    92     62.3 mm    1.281      0.61-2.04    0.433      1.856e-4        9.48e-4
===========  =====  =========  =========  ===========  =========  ==============  ===============

The platform's values read the capacitance of long nets 18 to 31% low
and their resistance 2.3 to 3.3 times high, so the estimate put too little
load on each driver and too much delay in each wire.  That is the pattern
of all three misses: small repeaters that met slew on the estimate, nets
over their capacitance limit once routed, and a clock tree whose own
branches the estimate made slower than they were.  The extraction's slow
corner scales capacitance by 1.12 and its fast corner by 0.88, so the fit
is taken at the slow corner and scaled for the fast one.
``flow/himlung_rtp/wire_rc.tcl`` sets the signal and clock values of the
"all" rows for placement and the clock tree stage.  Global routing keeps
the platform's layer values.

On the fit, 95% of the long signal nets extract at most 1.317 times their
estimate (largest 1.683).  The electrical repairs keep 1 - 1/1.317, or 25%,
of each limit in hand (``CAP_MARGIN`` and ``SLEW_MARGIN``, 20% before).
The 330 worst setup endpoints of the same layout were timed on both
estimates and on the extraction.  The fitted estimate reads the worst
slack at +0.162 ns against +0.358 ns extracted (the platform's values read
-0.422 ns), and hold at +0.033 ns against +0.035 ns.  Per endpoint the
fitted estimate is at most 0.18 ns better than extraction for 95% of them
and at most 0.31 ns for 99%, so setup is repaired with 0.3 ns of margin
(``SETUP_SLACK_MARGIN``, none before).

2. Check on the rebuilt top
---------------------------

The same correlation was run on the top rebuilt with these values
(``make wire-rc`` on ``himlung_rtp_eco_3`` against ``himlung_rtp_signoff_8``,
run ``wire_rc_2``, output in ``runs/wire_rc_2.txt``).  The following table
compares the fits.

======================  ==============  ==============
Fit on nets >= 500 um   eco6_2 (used)   eco_3
======================  ==============  ==============
Signal C (pF/um)        2.121e-4        2.084e-4
Signal R (kOhm/um)      7.67e-4         7.52e-4
Clock C (pF/um)         1.856e-4        1.860e-4
Clock R (kOhm/um)       9.48e-4         1.021e-3
95% of signal nets      1.317           1.324
within (x fit)
Setup, 99% of           +0.31 ns        +0.20 ns
endpoints within
======================  ==============  ==============

The signal values hold within 2%, and the clock resistance of the long
clock nets reads 8% higher on the rebuilt top.  The fitted estimate of the
rebuilt top reads setup at +0.055 ns and hold at +0.051 ns, against
+0.202 ns and +0.059 ns in the same session on sign-off's extraction, and
at most 0.20 ns better than extraction at 99% of its 356 worst endpoints,
within the 0.3 ns setup margin.  Nets under 500 um were not fitted, and the
clock tree's short leaf nets are among them.
