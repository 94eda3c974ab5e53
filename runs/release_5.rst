Release 2.0 build and sign-off
==============================

The build is ``make -j2 signoff THREADS=4 SIGNOFF_JOBS=6`` in one clean
checkout of commit 32d4d93 with an empty build folder, started at 10:47 and
ended at 14:23 (3 h 36 min, exit 0). It rebuilt the 678 ps flow and every release
stage from synthesis, signed off the closed layout and releases 1.0 to 1.3
in turn, built the grade's flow to ``12_spares`` beside them and signed it
off, ran the project's own checks on each, and wrote the hand-off views of
release 1.3 (``build/handoff``) and of the grade (``build/fast/handoff``).
Run ``release-5`` is ``signoff run
signoff/garcinia_ntt_fast.toml -j 6 --release --out
build/signoff/garcinia_ntt_fast_release`` in the same checkout and build,
started once the grade's own sign-off had ended, beside the 678 ps runs.

=======================================  ============  ==========================================
Configuration                            Run           Verdict
=======================================  ============  ==========================================
``garcinia_ntt`` (``9_eco``)             signoff-22    SIGNOFF PASS, 29 passed
``garcinia_ntt_recovered`` (1.0)         signoff-23    SIGNOFF PASS, 30 passed
``garcinia_ntt_error_clear`` (1.1)       signoff-24    SIGNOFF PASS, 31 passed, faults 4 of 4
``garcinia_ntt_spares`` (1.2)            signoff-25    SIGNOFF PASS, 31 passed, faults 4 of 4
``garcinia_ntt_to_fabric`` (1.3)         signoff-26    SIGNOFF PASS, 31 passed, faults 8 of 8
``garcinia_ntt_fast`` (2.0)              signoff-27    SIGNOFF PASS, 31 passed, faults 11 of 11
``garcinia_ntt_fast`` (2.0)              release-5     SIGNOFF PASS, 31 passed, ``--release``,
                                                       faults 11 of 11
=======================================  ============  ==========================================

Every run compared the locked limits and the committed record (record 17
of 17). The grade's release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 410 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 330 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=48987 die_area_um2=58273 cell_area_um2=9987.7 power_mw=201.75
     period_ns=0.625 setup_slack_ns=0.000298 hold_slack_ns=0.00687 lane_cycles_per_block=256
   SIGNOFF PASS garcinia_ntt_fast: 31 passed; not applicable: antenna, rebuilt, levels

Every DEF of ``build/layout``, from ``1_floorplan`` to ``13_to_fabric`` with
the spare and fix stages' intermediate DEFs, equals release-4's byte for
byte (21 files, sha256 compared with the list kept from release-4's build).
The grade's ``9_eco``, ``10_recovered`` and ``12_spares`` DEFs equal the
working build's, and its ``spares.gds`` equals the working build's in every
record but the date stamps of the library and its cells, so the DRC draws
made on the working build drew this layout.

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Sign-off figure        9_eco       1.0         1.1         1.2         1.3         2.0
=====================  ==========  ==========  ==========  ==========  ==========  ==========
setup at SS            +19.1 ps    +8.92 ps    +8.85 ps    +8.74 ps    +8.74 ps     +0.30 ps
hold at SS and FF      +6.99 ps    +6.88 ps    +6.88 ps    +6.88 ps    +6.88 ps      +6.87 ps
power (workload)       188.2 mW    187.2 mW    187.2 mW    187.2 mW    187.2 mW     201.8 mW
=====================  ==========  ==========  ==========  ==========  ==========  ==========

The project's own checks in the same build all passed: for the grade, the
floorplan and scan targets, the spare check (6 passed) and its bad inputs
(9 of 9), clock insertion and skew (288.1 and 41.2 ps at SS, 189.8 and 30.1
ps at FF), scan shift through 20 chains, reset, equivalence of ``12_spares``
with the grade's RTL, the hand-off views (VIEWS PASS), the LEF against
release 1.3's (LEF SAME: size, pin names, directions and pin shapes, 0 pin differences) and the Vt reports. The 678 ps releases' checks
gave the figures of release-4, and the fix map regenerated equal to the
committed one. The expected failures of the fix checks' bad inputs (15 of
15) and of the spare checks' (7 of 7) appear in the log as errors of their
own sub-makes, each followed by the line that it failed as it should.

The 678 ps runs ran one after another, and the grade's layout, checks and
sign-off beside them, two sign-offs at most at a time. The machine's memory
in use peaked at 40 GB of 47 GB while two sign-offs and two DRC draws ran,
after which the DRC draws waited for the release run to end.
