Release 1.0 sign-off
====================

Run ``release-1`` is ``signoff run signoff/garcinia_ntt_recovered.toml
--release`` at commit 1c7db5c, on the build that ``make signoff`` made from a
clean clone of commit 9272c77 (the two commits differ in ``runs/`` and the
README only). The same build had signed off the closed layout
(``signoff-8``) and recorded the recovered one (``signoff-9``). Under the
release bars nothing may be open, and the recorded figures must repeat.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
         note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  record       17 of 17 items passed
   SIGNOFF PASS garcinia_ntt_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

=========================  ===============  ===============
Figure                     signoff-8        release-1
                           (9_eco)          (10_recovered)
=========================  ===============  ===============
Setup at SS                +19.1 ps         +8.9 ps
Hold                       +7.0 ps          +6.9 ps
Static IR drop             2.13%            2.11%
Power (workload)           188.2 mW         187.2 mW
SLVT share                 16.4%            8.0%
RVT share                  55.8%            66.2%
TT leakage, std. cells     0.265 mW         0.168 mW
=========================  ===============  ===============

Not covered by this run: the drc check's draw of 124 windows (see the
record of the DRC windows), and the SRAMs' timing and power, which rest on
the typical-only fakeram models and are estimates.
