Release history
===============

Release 1.0 of Garcinia-NTT is the closed layout after the Vt recovery, and
every later release is made on the routed database of the one before it.
``make signoff`` rebuilds and signs off all of them from a clean checkout.
The newest release comes first below.

=======  ==================  ============  =======================================
Release  Stage               Sign-off run  Change
=======  ==================  ============  =======================================
2.0      ``12_spares``       release-7     the 625 ps grade with 867 spare and tie
         (``build/fast``)    (release-5)   cells
1.3      ``13_to_fabric``    release-6     bit 9 of the pass setup, in metal alone
                             (release-4)
1.2      ``12_spares``       release-3     702 spare cells and 75 tie cells
1.1      ``11_error_clear``  release-2     the error clear, a functional ECO
1.0      ``10_recovered``    release-1     the Vt-recovered layout
=======  ==================  ============  =======================================

Scan enable timed at sign-off
-----------------------------

Before commit 5299f4a every sign-off configuration held ``scan_en`` at 1
in shift mode and at 0 in functional mode, so sign-off timed no path from
it: not the SE pins of the scan flip-flops and clock gates, and not the SRAM
enables. Shift mode now leaves it free against its 2.5 ns budget at 5 ns
(the specification, section Timing exceptions), and so does the hand-off
shift SDC. No layout changed. ``make -j2 signoff`` in one clean checkout of
commit c33e06a rebuilt every stage, with the 36 DEFs of both flows equal to
those of a first clean build of 5299f4a (``runs/layout_hashes.txt``) and,
where a hash was kept, to the earlier releases' builds, and signed off all
six configurations again. Runs ``release-6`` (release 1.3) and ``release-7``
(release 2.0) passed the release bars in that build, and ``make
scan-en-slack`` gives the paths from ``scan_en`` by endpoint kind. The
record is ``runs/release_6.rst``.

Release 2.0
-----------

Release 2.0 is the 1.6 GHz grade: release 1.3's function at 625 ps at SS in
release 1.3's outline, with the same pins and power grid. Its RTL adds a
register after each side's bank mux (the loop grows from 11 to 12 cycles),
moves the inverse transform's halving out of the lanes' first stage, and
takes ``out_ready`` off every clock-gate enable. The specification gives the
changes in section The 1.6 GHz grade, the trial that led to them is in
``runs/fast_trial.rst``, and the layout and sign-off in
``runs/fast_layout.rst`` and ``runs/fast_signoff.rst``.

Its final database is ``12_spares``: release 1.2's spare plan on the grade's
netlist and Vt-recovered layout, 867 cells in 85 groups, with one rule
added for two emitter registers that have no free place for a spare
flip-flop within 25 um (the specification, section Spare cells of the
grade). ``make -j2 signoff`` in one clean checkout of the release commit
32d4d93 rebuilt and signed off every configuration, and run ``release-5``
passed the release bars on the grade in that build (setup +0.3 ps, hold
+6.9 ps, ``runs/release_5.rst``). The seeded DRC runs drew every window
of the grade's final layout, or of ``10_recovered`` where the spares left
it unchanged, with no judged marker (Sign-off of the 1.6 GHz grade, section
DRC), so release 2.0 is released as signed off. Release 1.3 stays the
678 ps design, buildable and signed off by the same ``make signoff``.

Release 1.3
-----------

Release 1.3 adds bit 9 of the pass setup, ``to_fabric``. With 1, every group
of that setup leaves with ``out_dest = 0``, its final pass included, so
transforms whose results are not committed return to the fabric instead of
the Merkle hash engine. A host that writes 0 there sees release 1.2's
behaviour. The Garcinia-NTT interface gives the field and its outcomes in
section Pass setup (operation 0), and the specification says how it travels
with the buffer and how it was made in sections Buffers and Metal fix for
the destination bit.

The change is a patch on release 1.1's copy (``eco/to_fabric``), two
registers and one gate. It was made in the layout of release 1.2 in metal
alone, with its spares: two spare scan flip-flops, one INVx4 and one AND2,
on 16 nets (4 made, 8 that gain or lose a pin, 4 tie nets), with M2 to M4
and V1 to V3 changed and nothing from V4 up. No cell was added, removed,
moved or resized, fill included. The stage ``13_to_fabric`` (``make
to-fabric``) reads the committed fix map ``eco/to_fabric/fix_map.json``,
which ``flow/fix_map.py`` generates, and its record is ``runs/to_fabric.rst``.
``make signoff`` makes the fix from that map (``make fix-map`` fails if the
generator now writes another map) and signs it off under
``signoff/garcinia_ntt_to_fabric.toml``, with the project's own checks on
the fix's own chain report and with the fix checks and their failing inputs.
Its other targets are ``to-fabric-src``, ``to-fabric-synth``,
``to-fabric-bench``, ``fix-map-update``, ``check-to-fabric``,
``check-to-fabric-faults``, ``equivalence-to-fabric``,
``vt-report-to-fabric``, ``to-fabric-picture`` and ``drc-cover-to-fabric``.

Run ``release-4`` is the sign-off of release 1.3 with ``--release`` at
commit b09b1bd, on the build of ``make signoff`` from a clean clone of
commit 4482fcb, updated to 533af72 for release 1.3's steps
(``runs/release_4.rst``). Commit b09b1bd adds the recorded figures
(``runs/signoff.csv``) that a release run compares with. The run ended in
SIGNOFF PASS under the release bars (31 passed, record 17 of 17), and so did
the recorded run ``signoff-21`` (30 passed, frozen 20 of 20 with the two
spare flip-flops excepted, goals 7 of 7: no cell added, removed, moved or
resized, 16 nets rerouted, faults 8 of 8). In the same clean build the
closed layout (``signoff-17``) and releases 1.0, 1.1 and 1.2 (``signoff-18``
to ``-20``) passed too, with the project's own checks on all five. Against
release 1.2, setup at SS (+8.74 ps), hold (+6.88 ps), IR drop (2.11%), power
(187.2 mW), clock insertion and skew (312.5 and 34.5 ps at SS), the Vt
shares and the TT leakage are unchanged. Every net of the fix was within the
30 ps wire budget before routing, and after it the paths through the fix had
at least +238.0 ps of setup at SS and +14.2 ps of hold at FF in the flow's
timing. Four drc runs drew the 19 windows that the fix changed, with no
marker.

With release 1.3, CI ends with the timing ECO (``9_eco``). The stages built
on its routed database (``10_recovered`` to ``13_to_fabric``) change only
with the release that they belong to, so they and their gates, equivalence
and checks are left to ``make signoff``, to keep CI within its 30-minute
aim:

==================  ==========================================================
Stage               Left to ``make signoff``
==================  ==========================================================
``10_recovered``    Vt recovery (``recover``, ``recover-gate``)
``11_error_clear``  synthesis of release 1.1's copy, the ECO, its slack gate
                    and equivalence (``eco-error-clear``,
                    ``eco-gate-error-clear``, ``equivalence-error-clear``)
``12_spares``       spare plan and stage of release 1.2 (``spares``,
                    ``check-spares``)
``13_to_fabric``    synthesis of release 1.3's copy, the metal fix and its
                    checks
==================  ==========================================================

The RTL and testbench patches of releases 1.1 and 1.3 are still checked on
every landing, by the function checks of their patched copies. Run target by
target on a loaded machine (load 10 to 20 on 15 cores), release 1.2's CI
took 1,977 s, of which these stages took 364 s and the function checks of
the two source sets 510 s. Without these stages, and with the function
checks of release 1.3 beside the flow, CI took 994 s at about the same load
(run ``ci-13``). The flow took 993 s of it and the three function checks
866 s.

Release 1.2
-----------

Release 1.2 puts 702 spare cells and 75 tie cells into release 1.1's
layout, so that the next fix of the control logic can be made in metal
alone. The function, ports, pins, outline and clock tree are release 1.1's.
The stage ``12_spares`` (``make spares``) places the spares on fill only,
so no cell of 1.1 moved, was removed or changed master, and it routes the 75
tie nets alone with every other net held, so the wiring of no other net
changed (``runs/spares.rst``). ``runs/spares.png`` shows the spare groups
around the control registers. Ten drc runs drew every window that the
spares changed, with no marker. Its configuration,
``signoff/garcinia_ntt_spares.toml``, has the same locked limits, a frozen
table against ``11_error_clear`` that also keeps the logic, with the spare
prefix excepted, and goals taken from the plan: 777 cells added, none moved,
removed or resized, at most 75 nets rerouted. ``make signoff`` runs it with
the project's own checks, the spare check and its failing inputs, and
``make release-spares`` runs its release bars. Its other targets are
``spare-plan``, ``check-spares-faults``, ``equivalence-spares``,
``vt-report-spares``, ``spares-picture``, ``view-figures`` and
``drc-cover-spares``, and the Vt report of the spares against releases 1.1
and 1.0 is written to ``build/layout/reports/vt_report_spares.rst``.

Run ``release-3`` ended in SIGNOFF PASS under the release bars (31 passed,
record 17 of 17), and so did the recorded run ``signoff-16``. In the same
clean build the closed layout (``signoff-13``), release 1.0 (``signoff-14``)
and release 1.1 (``signoff-15``) passed too, with the project's own checks
on all four. Against release 1.1 in the same build, setup at SS went from
+8.85 to +8.74 ps on the same worst path (bank 2's read data into the
crossbar, whose wiring did not change; the cause was not traced), hold
stayed at +6.88 ps, IR drop (2.11%), power (187.2 mW), clock insertion and
skew (312.5 and 34.5 ps at SS) are unchanged, the Vt shares moved to SLVT
9.0% and RVT 65.5%, and the standard cells' TT leakage rose from 0.1677 to
0.1766 mW, of which the spares leak 0.0089 mW.

Spare cells for the next fix
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 carries 702 spare cells and 75 tie cells in 75 groups, so that
a fix of the control logic (input queue, group counter and setup,
table-write wait, pass sequencer, emitter) can be made in metal alone.
Release 1.3 used four of them (``spare_g52_sdff_0``, ``spare_g53_sdff_0``,
``spare_g23_inv4_0``, ``spare_g64_and2_0``), so 698 are left: 27 flop groups
with their flip-flop and 29 with their inverter, and every gate function in
every gate group except the INVx4 of group 23 and the AND2 of group 64.
Every listed control register still has a gate of each function within
15 um and a spare flip-flop with its inverter within 25 um, except
``u_sequencer.stride_log16[1]``, whose nearest unused AND2 is now 15.15 um
away. The plan, its reasons and the rules for connecting a spare are in the
specification, sections Spare cells and Metal fix for the destination bit.

* Find spares by name: ``spare_g<group>_<function>_<n>``, with the tie cell
  ``spare_g<group>_tie_0`` on net ``spare_g<group>_tie``. The spare map
  ``build/eco/spares/spare_map.csv`` lists them all (group, kind, function,
  master, flavour and place), and the fix map of release 1.3 lists the four
  that are used, with the net on every pin.
* Cut a spare's inputs off its tie net before joining them to logic. Its
  output is open. Gates and inverters are SLVT, flip-flops RVT. Leave the
  tie cell, even when its group is used up.
* Clock a spare flip-flop from a leaf net whose clock root is the one the
  new register needs (the ungated tree, or the clock gate with its enable),
  never from the nearest gate output. Put it into the nearest chain of 459
  flops with SE on that chain's scan enable net. Chains 2 and 4 now have
  460, so the next fix takes another chain.
* The next fix starts from ``13_to_fabric`` and its fix map. ``make
  check-to-fabric`` holds the unused spares to the plan and the used ones to
  the map, so a fix must add the spares it uses to a map of its own.

Release 1.1
-----------

Release 1.1 adds configuration operation 2, the error clear, which clears
``in_error`` between groups without a reset, as the Garcinia-NTT interface
gives in section Error clear (operation 2). It also holds a data beat beyond
the group count behind a waiting table write, as the interface says of every
faulty beat. It is a functional ECO on release 1.0's routed database: the
RTL and testbench changes are patches in ``eco/error_clear`` that make
applies to a copy, and ``flow/eco_error_clear.tcl`` carries the changed
logic into ``10_recovered`` as ``11_error_clear``. It added 34 cells and
removed 14, moved none, and 157 nets were routed again
(``runs/eco_error_clear.rst``). Its configuration,
``signoff/garcinia_ntt_error_clear.toml``, has the same locked limits, a
frozen table against ``10_recovered`` and the ECO's own targets, and four
faults that the patched testbench must catch. ``make signoff`` runs it with
the project's own checks against the patched RTL. Its other targets are
``eco-src``, ``eco-synth``, ``eco-bench``, ``eco-patch``,
``vt-report-error-clear``, ``eco-pictures`` and ``drc-cover-error-clear``,
and the Vt report of the ECO against release 1.0 is written to
``build/layout/reports/vt_report_error_clear.rst``.

Run ``release-2`` ended in SIGNOFF PASS under the release bars, and so did
the recorded run ``signoff-12``. In the same clean build the closed layout
(``signoff-10``) and release 1.0's recovered layout (``signoff-11``) passed
too. The project's own checks passed on all three layouts. Against release
1.0 in the same build, setup at SS went from +8.92 to +8.85 ps, hold at FF
stayed at +6.88 ps, IR drop (2.11%), power (187.2 mW) and the Vt shares
(SLVT 8.0%, RVT 66.2%) are unchanged to the reported digit, clock insertion
and skew at SS moved from 312.1 and 34.2 ps to 312.5 and 34.5 ps, and the
standard cells' TT leakage went from 0.1676 to 0.1677 mW. The run records
are ``runs/eco_error_clear.rst`` and ``runs/release_2.rst``.

Release 1.0
-----------

Release 1.0 is the Vt-recovered layout, ``10_recovered``. Its sign-off run
``release-1`` ended in SIGNOFF PASS under the release bars, and so did its
recorded run ``signoff-9`` and the closed layout before the recovery
(``9_eco``, run ``signoff-8``), both in the same clean build of commit
9272c77. Its figures are in ``runs/release_1.rst``. They differ from release
1.3's figures (README, section Targets and results) in the cells (49,575
synthesized, 65,475 placed, no spares), the Vt shares and leakage (SLVT
8.0%, RVT 66.2%, 0.168 mW) and by less than 0.5 ps in the slack and clock
figures, as the sections on the later releases say. ``make`` still builds
it, and ``make handoff HANDOFF_DESIGN=10_recovered`` writes its views
(``HANDOFF_DESIGN=11_error_clear`` those of release 1.1). The RTL of release
1.0 is frozen at commit e768c76.

``make signoff`` runs the Vt recovery on the closed layout and signs off the
recovered layout under ``signoff/garcinia_ntt_recovered.toml``, the same
limits as the closed layout's ``signoff/garcinia_ntt.toml`` with a frozen
table. The Vt mix and TT leakage report before and after the recovery is
written to ``build/layout/reports/vt_report.rst`` (excerpt in
``runs/recovery.rst``).

DRC over the whole die
----------------------

The drc check samples the die: each run draws 124 of its 616 windows of
10 um, favouring windows with standard cells, and ``--seed`` draws others.
Runs of 58 draws (run ``drc-cover``; ``make drc-cover`` repeats them) took
in every window of the closed layout. On the recovered layout, 17 runs
(run ``drc-cover-recovered``) passed whose draws take in every window within
1 um of a cell that the Vt recovery swapped, and the coverage check over
their saved window lists passes. The recovered layout's DEF is the
closed one's outside the swapped masters (``flow/changed_windows.py`` checks
this), so its GDS differs only inside those cells. On the ECO's layout,
14 runs (run ``drc-cover-error-clear``) drew every window within 1 um of an
added or removed cell or filler and of a wire of the 157 nets whose wiring
changed (``flow/eco_windows.py`` lists them from a comparison of the two
DEFs). On the spare layout, 10 runs (run ``drc-cover-spares``) drew every
window within 1 um of a spare, a tie cell, changed fill or a tie net's
wiring. On the fixed layout of release 1.3, four runs (run
``drc-cover-to-fabric``) drew the 19 windows that the fix changed. No run
found a marker of a rule that the check judges (``runs/drc_windows.rst``).
The ``drc-cover`` targets repeat these runs and are not part of ``make
signoff``.
