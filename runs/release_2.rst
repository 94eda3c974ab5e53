Release 1.1 sign-off
====================

Run ``release-2`` is ``signoff run signoff/garcinia_ntt_error_clear.toml
--release`` at commit 3cf3a3c, on the build that ``make signoff THREADS=4
SIGNOFF_JOBS=6 ERROR_CLEAR_FLAGS=--record`` made from a clean clone of commit
f96061f (the two commits differ in ``runs/``, the documents and a message of
``flow/eco_windows.py``). In that build, ``make signoff`` rebuilt both
release 1.0 layouts, whose DEFs equal those of the working build byte for
byte, then the ECO, whose DEF does too, and signed off all three:

=======================================  ============  ==========================================
Configuration                            Run           Verdict
=======================================  ============  ==========================================
``garcinia_ntt`` (``9_eco``)             signoff-10    SIGNOFF PASS, 29 passed, lock compared
``garcinia_ntt_recovered`` (1.0)         signoff-11    SIGNOFF PASS, 30 passed, record compared
``garcinia_ntt_error_clear`` (1.1)       signoff-12    SIGNOFF PASS, 30 passed, ``--record``
``garcinia_ntt_error_clear`` (1.1)       release-2     SIGNOFF PASS, 31 passed, ``--release``
=======================================  ============  ==========================================

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 14 changes
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  goals        5 of 5 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS garcinia_ntt_error_clear: 31 passed; not applicable: antenna, rebuilt, levels

``release-2`` ran in the same folder as ``signoff-12`` and emptied it, so
``signoff-12``'s report is gone. Its lines and figures are in the build's
log, and its recorded figures are the rows of ``runs/signoff.csv`` that
``release-2`` matched.

=========================  ================  ================
Figure                     signoff-11        release-2
                           (10_recovered)    (11_error_clear)
=========================  ================  ================
Setup at SS                +8.92 ps          +8.85 ps
Hold at FF                 +6.88 ps          +6.88 ps
Hold at SS                 +21.8 ps          +21.8 ps
Static IR drop             2.11%             2.11%
Power (workload)           187.22 mW         187.23 mW
Cells synthesized          49,575            48,792 (patched copy)
Cells placed               65,475            65,495
Cell area                  9,322.7 um2       9,324.3 um2
SLVT share (own)           8.0%              8.0%
RVT share (own)            66.2%             66.2%
TT leakage, std. cells     0.1676 mW         0.1677 mW
Clock insertion SS, FF     312.1, 216.5 ps   312.5, 216.6 ps
Clock skew SS, FF          34.2, 28.3 ps     34.5, 28.3 ps
Lines, branches            100%, 100%        100%, 100%
Mutants                    30/30, 19/20      30/30, 19/20
=========================  ================  ================

The frozen check of ``release-2`` gave cells added 34, removed 14, resized
0, moved 0 and nets rerouted 157. The own checks of the ECO layout in the
same build passed: clock insertion and skew at SS, FF and TT (248.4 and
28.4 ps at TT), scan shift through all 20 chains, the reset check, the
equivalence of the routed netlist with the patched RTL (exit 0), and the
Vt report (``make vt-report-error-clear``), whose targets are the Vt shares
and closed timing at SS and FF. The surviving mutant is release 1.0's
(``groups_left[16]`` in the decrement, reached only by a group count above
the largest that a valid setup allows).

Not covered by this run: the drc check's draw of 124 windows, which the
runs of ``make drc-cover-error-clear`` extend to every window that the ECO
changed (``runs/drc_windows.rst``), and the SRAMs' timing and power, which
rest on the typical-only fakeram models and are estimates.

Hand-off views
--------------

``make handoff`` in the same build wrote the views from ``11_error_clear``
and checked them against each other:

.. code-block:: text

   views: 563 ports, 3376 tables at SS and 3376 at FF, 37967 points compared, die 274.59 by 212.22 um
   VIEWS PASS

``make handoff HANDOFF_DESIGN=10_recovered`` in the working build still
gives release 1.0's views (``VIEWS PASS``, 37973 points).

CI
--

``.ci/run`` in a fresh clone of commit 3cf3a3c with an empty ``HOME``,
while ``release-2`` ran beside it, ended with exit 0 after 1,233 s, within
the 30-minute aim, with the ECO stage, its slack gate (+7.4 ps), its
equivalence proof and the function checks of the patched copy in it.
