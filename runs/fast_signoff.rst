Sign-off of the 1.6 GHz grade
=============================

The grade is signed off on its spare layout (``12_spares`` in
``build/fast/layout``), the Vt-recovered layout with 867 spare and tie
cells, under the grade's locked limits with
``signoff/garcinia_ntt_fast.toml``. Its RTL is the grade's patch as
committed in d0752ad, frozen since the first whole sign-off run called for
no change. The runs below are in the working build, at four layout threads.

Runs
----

===================  ========  ==============================================
Run                  Commit    Verdict
===================  ========  ==============================================
fast-recovered-1     1eaeba3   SIGNOFF FAIL, 30 passed; failed: record (no
                               recorded figures yet), the first whole run,
                               with ``-D final=10_recovered -D gds=recovered``
fast-record          70d5f29   SIGNOFF PASS with ``--record`` on
                     +wt       ``10_recovered``, 30 passed
fast-release         f88a7c0   SIGNOFF PASS with ``--release`` on
                               ``10_recovered``, 31 passed; record 17 of 17
fast-spares-slack    5429ee9   ``--only slack,electrical`` on ``12_spares``:
                     +wt       setup +0.30 ps, hold +6.87 ps, both passed
fast-spares-record   5429ee9   SIGNOFF PASS with ``--record`` on
                               ``12_spares``, 30 passed; not applicable:
                               antenna, rebuilt, levels, record
===================  ========  ==============================================

The first three runs judged ``10_recovered``, before the grade had spares.
The working tree of fast-spares-slack held the configuration of 5429ee9
given as ``-D final=12_spares -D gds=spares``. fast-spares-record ran the
committed configuration of 5429ee9, and 32d4d93 commits its figures.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  slack        36 of 36 items passed, 619 s
   PASS  rtl          7 of 7 items passed, 1246 s
   PASS  ir           2 of 2 items passed, 2264 s
   PASS  gatesim      24 of 24 items passed, 2400 s
   PASS  mutants      2 of 2 items passed, 2752 s
   PASS  drc          3 of 3 items passed, 2800 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: synth_cells=48987 die_area_um2=58273 cell_area_um2=9987.7 power_mw=201.75
     period_ns=0.625 setup_slack_ns=0.000298 hold_slack_ns=0.00687 lane_cycles_per_block=256
   SIGNOFF PASS garcinia_ntt_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

The spares cost 0.37 ps of setup slack on the worst path, which they do
not touch (+0.67 ps on ``10_recovered``). The tie nets and the fill they
replace change the extracted coupling near it. The cause was not traced
further. Power moves by 0.01 mW and the IR drop not at all.

The layout that these runs judge is reproducible from committed files: the
clean clone of CI run ci-14 (f88a7c0) rebuilt the grade's ``9_eco`` and, with
``make fast-recover``, its ``10_recovered``, and both DEFs equal the working
build's byte for byte (sha256 bb1f0097... and a2b4846a...).

Drop-in check
-------------

The frozen table holds the grade to release 1.3's ``13_to_fabric``. On the
grade's first whole run it printed, item by item: ports, pins, pin_order,
outline, layer/M8, layer/V8, layer/M9, layer/V9 and layer/Pad, each with 0
changes, and fast-spares-record printed the same. The grade therefore takes
release 1.3's place on the die with the same pins and power feed.

Worst paths
-----------

.. code-block:: text

   setup/func/SS   +0.30 ps  out_ready to u_emitter.credit[0]$_DFF_P_/D
   setup/func/TT   +90.9 ps  out_ready to u_emitter.credit[2]$_DFF_P_/D
   hold/func/FF    +6.87 ps  u_crossbar.lower_high[54] to u_twiddle.u_multiply.partial[4][32] (SI)
   hold/func/SS    +14.5 ps  u_twiddle.high_value[3] to u_twiddle.u_multiply.partial[3][29] (SI)
   ir              2.59%     VDD (18.1 mV) and VSS (18.2 mV), of at most 3%

Every worst setup path starts at ``out_ready`` and ends at the emitter's
credit and skid counters, plain registers whose data pins are timed against
the registers' mean clock. No path ends at a clock gate's enable. On
``10_recovered`` (fast-record) the next paths were ``out_ready`` to
``credit[2]`` at +2.1 ps and the bank reads into the emitter's side
registers at +8.4 ps.

Own checks
----------

Run ``fast-checks-2`` is the project's own checks on ``12_spares``
(``mk/fast_checks.mk`` at 5429ee9, the Vt report's second part at a31f680).
The hand-off views and the LEF comparison are from the release build
(``runs/release_5.rst``), which ran every one of these checks again with the
same results.

============================  ===============================================
Check                         Result
============================  ===============================================
Clock report                  insertion 288.1 ps and skew 41.2 ps at SS,
                              189.8 and 30.1 ps at FF, 223.0 and 33.3 ps at TT
Scan shift                    20 chains, 9,973 flops, SCAN PASS, on the
                              grade's own chain report, 867 spares set aside
Reset                         RESET PASS
Equivalence with the RTL      EQUIVALENT (the grade's copy in build/fast/src)
Floorplan and scan targets    utilization 62.2%, 20 chains of 498 to 499
                              flops
Spare check                   867 cells in 85 groups held to the plan and
                              the spare map, 695 listed registers, 6 passed;
                              two registers served under the beyond rule
                              (27.6 and 28.2 um)
Spare check, bad inputs       9 of 9 cases fail as they should, among them a
                              beyond group whose wire costs more than the
                              rule allows and a map without the rule's reason
Vt and TT leakage             12_spares: SLVT 7.5%, RVT 67.8%, 0.1606 mW;
                              10_recovered 6.4%, 68.6%, 0.1506 mW; 9_eco
                              20.0%, 52.4%, 0.2956 mW; release 1.3 9.0%,
                              65.5%, 0.1766 mW
Hand-off views                VIEWS PASS, 563 ports, 3,376 tables at SS and
                              at FF (release build, from 12_spares)
LEF against release 1.3's     LEF SAME: size, pin names, directions and pin
                              shapes, 565 pins (release build)
============================  ===============================================

DRC
---

The grade is a new layout, so its windows are drawn afresh, one seeded run
of the drc check at a time (``--only drc``, four threads, 20 to 35
minutes). No run found a marker of a rule that the check judges.

Run ``drc-fast`` is the 24 draws of ``make fast-drc-cover`` on
``10_recovered`` (``recovered.gds``), with the closed layout's seed list:
the default draw and seeds 1, 4, 8, 11, 12, 13, 17, 20, 21, 26, 35, 36, 40,
42, 43, 51, 52, 135, 151, 162, 174, 270 and 5003, at 70d5f29 to c280dcc.
They drew 488 of the die's 616 windows (``runs/fast_drc_windows.txt``).

The spares changed 166 windows (``flow/eco_windows.py``: every window
within 1 um of a spare, a tie cell, changed fill or a tie net's wiring).
The other windows of ``12_spares`` hold the same shapes as in
``10_recovered``. ``make fast-drc-cover-spares`` therefore needs, on
``12_spares``, the 166 changed windows and the 128 that the draws on
``10_recovered`` never drew, 282 in all.

The draw of a seed depends on the layout, but the spares left it as it was
for every seed tried on both, so the seeds were chosen from draws read
without running the deck: ``flow/drc_screen.py`` starts a run, waits until
its clips are written and its deck has started, lists the windows and stops
it, in about 3 minutes on one core. Run ``drc-screen-fast`` read the draws of 60 seeds so, and
for the 14 of them that also had a full run both lists are the same. Each
full run was chosen for the most required
windows not yet drawn. Given a configuration that does not exist, the
screen stops with ``the run of seed 1 ended (exit 2) before its deck
started``.

Run ``drc-fast-spares`` is the 15 full runs on ``12_spares``
(``spares.gds``) at 5429ee9 to 3cf528d (no input of the check changed
between them): seeds 17, 18, 68, 110, 144, 34, 95, 336, 114, 31, 196, 2,
105, 88 and 69, each PASS. They drew 226 of the 282 required windows.

Run ``drc-fast-spares-2`` is 26 more full runs on the same layout and GDS at
4814b31 (the check's inputs unchanged; the working build's ``12_spares``
DEF still equals the release build's of run ``release-5``, sha256
compared), three at a time at four threads,
each PASS in 871 to 1,086 s with no marker of a rule that the check judges:
seeds 191, 142, 150, 145, 72, 233, 54, 187, 335, 30, 107, 170 and 185, each
for the most required windows not yet drawn, and then 405, 53, 87, 437,
409, 203, 428, 7, 115, 326, 221, 101 and 462, the fewest that an exhaustive
search over the screened draws found for the 19 windows left (run
``drc-screen-fast-2`` screened 150 more seeds, 400 to 549, for that). Every
full run drew the windows that its screen had read.

The 41 runs of ``make fast-drc-cover-spares`` (``FAST_DRC_SEEDS_SPARES``)
draw all 282 required windows and 558 of the die's 616 on ``12_spares``
(``runs/fast_spares_drc_windows.txt``). The other 58 were drawn on
``10_recovered`` by ``drc-fast`` and hold the same shapes in ``12_spares``,
so every window of the grade's final layout has been drawn and none has a
judged marker. Each run's note counts markers of the 14 rules that stock
blocks break too, which the check does not judge.

``runs/fast_drc_draws.txt`` holds the draws of the 210 screened seeds and of
seed 17's full run, written by ``make fast-drc-draws``
(``flow/drc_draws.py``), which fails where a seed's full run and its screen
list different windows: given seed 191's screen and a copy of its full
run's list with one window changed, it stopped with ``seed 191 draws other
windows in its full run than in its screen``. The 40 seeds with both lists
agree.
