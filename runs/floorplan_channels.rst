Bank pin channels
=================

The plan stands the bank SRAMs along the north and south edges as mirrored
pairs whose pin edges face a shared channel of 8 to 12 um. Each fakeram7_64x256
has about 520 signal pins on one M4 edge, so a shared channel carries about
1,040. A global route of the placed design, run outside the flow, failed
with the pairs:

.. code-block:: text

   [WARNING GRT-9012] 28% of the die asks for more than detailed routing can
   fill, up to 165% near (143.6, 202.9) um. With 21459 tracks over 115% and
   525 gcell edges short of free tracks ...
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat at the channel mouths, where the pins of two banks fan out
at once. We turned every bank of an edge row the same way, pins east, so
each gap between banks is the channel of exactly one bank. Six banks and six
gaps fill the core width: (270.1 - 6 x 33.25) / 6 = 11.8 um a gap, inside
the plan's 8 to 12 um. The floorplan script fails if the gap leaves that
range. The two upright pairs in the band and the tables at its centre are
unchanged.

=============================  ==============  ===============  ===========
Edge rows                      Tracks > 115%   Edges short      Peak use
=============================  ==============  ===============  ===========
pairs, 12 um shared channel    21,459          525              165%
one bank a channel, 11.8 um    8,826           0                136%
=============================  ==============  ===============  ===========

The second route completed on the same netlist. It still reports 26% of
the die above what detailed routing can fill, mostly around the twiddle
tables at the band centre, so the detailed route is the next test of this
floorplan. The change was taken into the design review.
