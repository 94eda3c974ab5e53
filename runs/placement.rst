Placement of the full design
============================

The full design was placed on the floorplan with one pin channel per edge
bank, with the scan flops swapped in after the floorplan, 20 chains
stitched by location after global placement, and repair at SS and FF with
the clock still ideal.

.. code-block:: text

   Setup at SS, ideal clock, with the constraints' derates and uncertainty
     wns                  26.3 ps
     tns                   0.0 ps
   Area
     standard cells      55763
     cell area          8372.8 um2
     utilization          64.3 %

==============  ========  ============  ===========  ==========
Stage           Cells     RVT           LVT          SLVT
==============  ========  ============  ===========  ==========
floorplan       49,142    75.1%         23.1%        1.9%
placement       55,763    51.5%         41.1%        7.4%
==============  ========  ============  ===========  ==========

The floorplan gives a core of 270.1 x 207.9 um at 61.9% utilization. The
chains hold 454 to 455 flops each. The same run at 4 and 8 threads gave the
same figures. The early sign-off on the placed DEF passed its constraint,
exception and tap checks (SIGNOFF PARTIAL, as an early run always is).

Not yet checked: hold, the clock tree and its insertion and skew, routing
and everything after it. Setup slack here rests on the ideal clock and the
placer's wire estimate.
