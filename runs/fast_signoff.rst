Sign-off of the 1.6 GHz grade
=============================

The grade is signed off on its Vt-recovered layout (``10_recovered`` in
``build/fast/layout``) under the grade's locked limits, with
``signoff/garcinia_ntt_fast.toml``. Its RTL is the grade's patch as
committed in d0752ad, frozen since the first whole sign-off run called for
no change. All runs below are in the working build, at four layout threads;
no clean checkout of a release commit has run them yet.

Runs
----

===================  ========  ==============================================
Run                  Commit    Verdict
===================  ========  ==============================================
fast-recovered-1     1eaeba3   SIGNOFF FAIL, 30 passed; failed: record (no
                               recorded figures yet), the first whole run,
                               with ``-D final=10_recovered -D gds=recovered``
fast-record          70d5f29   SIGNOFF PASS with ``--record``, 30 passed; not
                     +wt       applicable: antenna, rebuilt, levels, record
fast-release         f88a7c0   SIGNOFF PASS with ``--release`` in its own
                               folder (build/signoff/garcinia_ntt_fast_release),
                               31 passed; record 17 of 17, faults 11 of 11,
                               goals 2 of 2
===================  ========  ==============================================

The working tree of fast-record held documents and make targets only; the
configuration, limits, design file, RTL patch and layout were those of
70d5f29, which differs from 1eaeba3 only in making 10_recovered the
configuration's default. f88a7c0 commits the recorded figures. All three
runs gave the same figures.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 371 s
   PASS  slack        36 of 36 items passed, 386 s
   PASS  rtl          7 of 7 items passed, 793 s
   PASS  gatesim      24 of 24 items passed, 2024 s
   PASS  mutants      2 of 2 items passed, 2448 s
   PASS  drc          3 of 3 items passed, 2649 s
   PASS  faults       11 of 11 items passed, 394 s
   figures: synth_cells=48987 die_area_um2=58273 power_mw=201.74 period_ns=0.625
     setup_slack_ns=0.000669 hold_slack_ns=0.006865 lane_cycles_per_block=256
   SIGNOFF PASS garcinia_ntt_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

The layout that these runs judge is reproducible from committed files: the
clean clone of CI run ci-14 (f88a7c0) rebuilt the grade's ``9_eco`` and, with
``make fast-recover``, its ``10_recovered``, and both DEFs equal the working
build's byte for byte (sha256 bb1f0097... and a2b4846a...).

Drop-in check
-------------

The frozen table holds the grade to release 1.3's ``13_to_fabric``. On the
grade's first whole run it printed, item by item: ports, pins, pin_order,
outline, layer/M8, layer/V8, layer/M9, layer/V9 and layer/Pad, each with 0
changes. The grade therefore takes release 1.3's place on the die with the
same pins and power feed.

Worst paths
-----------

.. code-block:: text

   setup/func/SS   +0.67 ps  out_ready to u_emitter.credit[0]$_DFF_P_/D
   setup/func/SS   +2.1 ps   out_ready to u_emitter.credit[2]
   setup/func/SS   +8.4 ps   g_bank[3].u_bank.u_macro to u_emitter.stage_one_east[50]
   hold/func/FF    +6.87 ps  u_crossbar.lower_high[54] to u_twiddle.u_multiply.partial[4][32] (SI)
   hold/func/SS    +14.5 ps  u_twiddle.high_value[3] to u_twiddle.u_multiply.partial[3][29] (SI)
   port_skew/func  13.9 ps   of at most 31.25 ps, 0 of 568 port registers over
   ir              2.59%     VDD and VSS, of at most 3%

Every worst setup path now starts at ``out_ready`` and ends at the emitter's
credit and skid counters, plain registers whose data pins are timed against
the registers' mean clock. No path ends at a clock gate's enable. The bank
reads into the emitter's side registers have 8.4 ps.

Own checks
----------

Run ``fast-checks-1`` is the project's own checks on the same
``10_recovered`` (``mk/fast_checks.mk``, at 76f57d6 with the checks' files
in the working tree, as committed in 1eaeba3):

============================  ===============================================
Check                         Result
============================  ===============================================
Clock report                  insertion 288.1 ps and skew 41.2 ps at SS,
                              189.8 and 30.1 ps at FF, 223.0 and 33.3 ps at TT
Scan shift                    20 chains, 9,973 flops, SCAN PASS, on the
                              grade's own chain report
Reset                         RESET PASS
Equivalence with the RTL      EQUIVALENT (the grade's copy in build/fast/src)
Floorplan and scan targets    utilization 62.2%, 20 chains of 498 to 499
                              flops, 5 passed
Vt and TT leakage             SLVT 6.4%, RVT 68.6%, 0.1506 mW (9_eco 20.0%,
                              52.4%, 0.2956 mW; release 1.3 9.0%, 65.5%,
                              0.1766 mW)
Hand-off views                VIEWS PASS, 563 ports, both corners
LEF against release 1.3's     LEF SAME: size, pin names, directions and pin
                              shapes (565 pins, 617 rectangles)
============================  ===============================================

The spare check did not run, because the grade has no spares (the layout
record says why).

DRC
---

The grade is a new layout, so its windows are drawn afresh: ``make
fast-drc-cover`` runs seeded draws of the drc check on ``10_recovered``
(``recovered.gds``), one run each at four cores, with the closed layout's
seed list. Run ``drc-fast`` is the 24 draws that ended in this session:
the default draw and seeds 1, 4, 8, 11, 12, 13, 17, 20, 21, 26, 35, 36, 40,
42, 43, 51, 52, 135, 151, 162, 174, 270 and 5003, at 70d5f29 to c280dcc (no
input of the check changed between them). Each passed: 258 rules ran, and
no marker lies in a rule that the check judges.

Together they drew 488 of the die's 616 windows. The other 128, most of them
over the bank SRAMs and the twiddle tables, which the draw seldom picks, are
not drawn, so the grade's DRC is not complete. ``runs/fast_drc_windows.txt``
(written by ``flow/drc_windows.py``) gives each window's count and the
windows missing. Three more draws (seeds 31, 34 and 69) were stopped
unfinished when the session ended and count for nothing.
