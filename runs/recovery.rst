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
TT leakage, std. cells     0.265 mW           0.168 mW
=========================  =================  =================

5,489 swaps from SLVT to LVT and 6,831 from LVT to RVT were kept, in 11,440
cells of 187 master pairs, and 18,598 were taken back. The clock tree keeps
its 2,031 SLVT cells, which hold 0.071 mW of the leakage before and after.
``flow/check_flavours.py`` found the size and pin shapes of all 187 pairs
equal, so no wire was touched and the GDS is streamed again from the new DEF.

Sign-off
--------

In the clean build of commit 9272c77, ``make signoff`` signed off the closed
layout (``signoff-8``) and the recovered one (``signoff-9``, with
``--record``). The recovered configuration holds the same locked limits and
a frozen table against ``9_eco``. ``make vt-report`` then wrote this report
(excerpt of ``build/layout/reports/vt_report.rst``), with both slack columns
from the sign-off runs.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS garcinia_ntt_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   Leakage at TT, mW        9_eco   10_recovered
   RVT                      0.0061  0.0072
   LVT                      0.0302  0.0293
   SLVT                     0.2290  0.1312
   standard cells           0.2652  0.1676
   of which clock tree      0.0707  0.0707
   SRAMs (estimate)         2.3202  2.3202

   Worst slack, ps          9_eco   10_recovered
   setup SS                 +19.1   +8.9
   hold SS                  +20.3   +21.8
   hold FF                  +7.0    +6.9

Standard cells take their leakage from the kit's TT Liberty (0.7 V, 25 C).
The SRAM figure comes from the fakeram model, which has a typical view
only, so it is an estimate. The recovery gave up 10.2 ps of setup slack at
SS for 37% less standard-cell leakage. The worst setup paths are still the
bank SRAMs' read paths into the crossbar (``make worst-paths`` on the
recovered run):

.. code-block:: text

   g_bank[2].u_bank.u_macro   u_crossbar.lane_lower[111]$_DFF_P_         8.9  SRAM read
   g_bank[13].u_bank.u_macro  u_crossbar.lane_lower[121]$_DFF_P_         8.9  SRAM read
   g_bank[5].u_bank.u_macro   u_crossbar.upper_word[144]$_DFF_P_         9.2  SRAM read
   u_crossbar.lane_upper[98]$_DFF_P_  u_crossbar.lane_lower[109]$_DFF_P_   6.9  scan (hold, FF)

Own checks seen to fail
-----------------------

``flow/check_flavours.py`` stopped with "pin shapes differ: A" (exit 1) on a
copy of the RVT LEF with one pin rectangle of AND2x2_ASAP7_75t_R moved, on a
truncated LEF, and when given the same DEF twice ("no master differs").
``flow/vt_report.py`` reported the leakage target as missed (exit 1) with the
two layouts swapped, and stopped on a stage report without its FF hold line.
