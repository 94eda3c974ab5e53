Vt recovery
===========

The recovery is a stage of its own on the closed routed database
(``flow/vt_recovery.tcl``, ``make recover``). It reads ``9_eco`` with its
SPEF and raises the threshold of every standard cell whose slack allows it,
SLVT to LVT first and then LVT to RVT, in batches of 1,000 cells from the
most slack down. After each batch it takes back the swaps on every path that
falls under the margins. Clock gates, the buffers and inverters on clock nets,
every dont_touch cell, taps and fill are never swapped. The stage takes about
a minute, and runs at four and eight threads gave the same DEF.

Margins
-------

We compared the flow's slack with sign-off's at the five worst endpoints of
each check. On ``9_eco`` the flow read setup at SS up to 2.4 ps optimistic,
hold at FF up to 1.5 ps and hold at SS up to 0.3 ps. A first trial with
margins of 5 ps (setup) and 3 ps (hold), twice those errors, left the flow at
+5.0 ps and sign-off at only +1.6 ps. That path starts at a bank SRAM, and
sign-off extracts its nets with about 7% more capacitance, so the flow was
5.6 ps optimistic there. The more paths the recovery brings near the margin,
the larger the worst such error, so each margin is the largest error seen,
rounded up, plus 2 ps: 8 ps for setup and 4 ps for hold.

Result
------

=========================  =================  =================
Figure                     9_eco              10_recovered
=========================  =================  =================
Setup at SS, flow          +13.7 ps           +8.0 ps
Hold at FF, flow           +7.1 ps            +7.0 ps
RVT                        36,516 (55.8%)     43,347 (66.2%)
LVT                        18,226 (27.8%)     16,884 (25.8%)
SLVT                       10,733 (16.4%)     5,244 (8.0%)
SLVT without clock tree    13.7%              5.1%
TT leakage, standard cells 0.265 mW           0.168 mW
=========================  =================  =================

5,489 swaps from SLVT to LVT and 6,831 from LVT to RVT were kept, in 11,440
cells of 187 master pairs, and 18,598 were taken back. The clock tree keeps
its 2,031 SLVT cells, which hold 0.071 mW of the leakage before and after.
``flow/check_flavours.py`` found the size and pin shapes of all 187 pairs
equal, so no wire was touched and the GDS is streamed again from the new DEF.
