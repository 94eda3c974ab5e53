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

Not covered by this run: the drc check's draw of 124 windows, and the
SRAMs' timing and power, which rest on the typical-only fakeram models and
are estimates. Later runs of the drc check alone took in the rest of the die
(runs ``drc-cover`` and ``drc-cover-recovered``, in the record of the DRC
windows).

Hand-off views
--------------

``make handoff`` in the same build wrote the views from ``10_recovered``
and checked them against each other:

.. code-block:: text

   views: 563 ports, 3376 tables at SS and 3376 at FF, 37973 points compared, die 274.59 by 212.22 um
   VIEWS PASS

``flow/check_views.py`` was run on doctored copies of the views of the
closed layout, and each failed as it should:

==========================================  ==========================================  ====
Bad input                                   Message                                     Exit
==========================================  ==========================================  ====
LEF with SIZE 274.59 BY 210.00              LEF SIZE ... differs from the die           1
FF max_clock_tree_path set to 400 ps        ... 289.92 at SS, 400.00 at FF              1
netlist without ``in_data[255]``, and       in_data[255]: in the LEF, not in the        1
``out_valid`` as an input                   netlist; out_valid: input in the netlist
SS and FF files swapped                     fails on the clock tree paths               1
LEF without the VSS pin                     VSS: no GROUND pin in the LEF               1
truncated Liberty file                      cannot check: ... cannot read the           2
                                            statement
missing LEF                                 cannot check: No such file or directory     2
==========================================  ==========================================  ====
