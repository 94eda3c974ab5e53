Sign-off with scan_en timed in shift mode
=========================================

Shift mode now leaves ``scan_en`` free against its 2.5 ns budget, so
sign-off times its paths to the SE pins of the scan flip-flops and clock
gates and to the SRAM enables. Before, every configuration held it at 1 in
shift mode and at 0 in functional mode, and no such path was timed. No
layout changed, so every configuration was signed off again on the same
databases.

The build is ``make -j2 signoff THREADS=4 SIGNOFF_JOBS=6`` in one clean
checkout of commit c33e06a, beside the locked limits, started at 00:02 and
ended at 03:09 (3 h 7 min, exit 0). It rebuilt both flows from synthesis
and signed off the six configurations, with the project's own checks on
each. Run
``release-7`` is ``signoff run signoff/garcinia_ntt_fast.toml -j 6
--release --out build/signoff/garcinia_ntt_fast_release``, started once the
grade's own sign-off had ended, and run ``release-6`` the same on
``signoff/garcinia_ntt_to_fabric.toml``, started after release-7. Release-6
needs release 1.3's patched copy, its synthesis and its GDS, which ``make
-j2 signoff`` builds only when it reaches release 1.3, so ``make
to-fabric-src to-fabric-synth to-fabric-gds THREADS=4`` made them in the
same checkout first. The build later found them current. A first start of
release-6 before they existed stopped on ``there is no file
build/eco/to_fabric/synth/garcinia_ntt.v`` and was ended by hand.

A first clean build of 5299f4a, with the new shift constraints and the old
record, gave the same 36 DEFs (run ``rel6-flow``). Its closed layout failed
sign-off's record alone (run ``signoff-28``)::

   FAIL  record       16 of 17 items passed, 0 s
           fail timed_endpoints: 57068, recorded as 47338 (within 947)

so ``signoff run --only timing --record`` renewed ``timed_endpoints`` of
every configuration first (run ``record-timing``, commit c33e06a). The
timing group passed on all six there.

=======================================  ============  ==========================================
Configuration                            Run           Verdict
=======================================  ============  ==========================================
``garcinia_ntt`` (``9_eco``)             signoff-29    SIGNOFF PASS, 29 passed
``garcinia_ntt_recovered`` (1.0)         signoff-30    SIGNOFF PASS, 30 passed
``garcinia_ntt_error_clear`` (1.1)       signoff-31    SIGNOFF PASS, 31 passed, faults 4 of 4
``garcinia_ntt_spares`` (1.2)            signoff-32    SIGNOFF PASS, 31 passed, faults 4 of 4
``garcinia_ntt_to_fabric`` (1.3)         signoff-33    SIGNOFF PASS, 31 passed, faults 8 of 8
``garcinia_ntt_fast`` (2.0)              signoff-34    SIGNOFF PASS, 31 passed, faults 11 of 11
``garcinia_ntt_to_fabric`` (1.3)         release-6     SIGNOFF PASS, 31 passed, ``--release``,
                                                       faults 8 of 8
``garcinia_ntt_fast`` (2.0)              release-7     SIGNOFF PASS, 31 passed, ``--release``,
                                                       faults 11 of 11
=======================================  ============  ==========================================

Every run compared the locked limits and the committed record. The release
runs of the grade and of release 1.3:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 555 s
   PASS  frozen       9 of 9 items passed, 257 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 310 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=48987 die_area_um2=58273 core_area_um2=29773 cell_area_um2=9987.7
     wire_length_um=1.4014e+06 power_mw=201.75 period_ns=0.625 setup_slack_ns=0.000298
     hold_slack_ns=0.00687 timed_endpoints=61012 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS garcinia_ntt_fast: 31 passed; not applicable: antenna, rebuilt, levels

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       20 of 20 items passed, 316 s
   PASS  slack        36 of 36 items passed, 577 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 309 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=49366 die_area_um2=58273 core_area_um2=29773 cell_area_um2=9400.4
     wire_length_um=1.381e+06 power_mw=187.24 period_ns=0.678 setup_slack_ns=0.008737
     hold_slack_ns=0.006881 timed_endpoints=57078 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS garcinia_ntt_to_fabric: 31 passed; not applicable: antenna, rebuilt, levels

Sign-off's figures
------------------

The functional figures are those of release-4 and release-5. Shift mode's
worst setup is now a path from ``scan_en`` into an SRAM enable, and its hold
is set by the capture paths, as in functional mode.

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Sign-off figure        9_eco       1.0         1.1         1.2         1.3         2.0
=====================  ==========  ==========  ==========  ==========  ==========  ==========
setup at SS            +19.1 ps    +8.92 ps    +8.85 ps    +8.74 ps    +8.74 ps    +0.30 ps
hold at SS and FF      +6.99 ps    +6.88 ps    +6.88 ps    +6.88 ps    +6.88 ps    +6.87 ps
shift setup at SS      +1.374 ns   +1.372 ns   +1.372 ns   +1.372 ns   +1.371 ns   +1.453 ns
timed endpoints        57,068      57,068      57,068      57,068      57,078      61,012
power (workload)       188.2 mW    187.2 mW    187.2 mW    187.2 mW    187.2 mW    201.8 mW
=====================  ==========  ==========  ==========  ==========  ==========  ==========

Paths from scan_en
------------------

``make scan-en-slack`` ran after each sign-off on its own DEF and SPEF
(``build/scan_en/NAME``), one corner a session. The 678 ps configurations
reach 9,186 scan flip-flops (9,188 in release 1.3, whose fix uses two
spare flip-flops), 526 clock gates and the 18 SRAMs from ``scan_en``, and
the grade 9,973, 529 and 18. Unused spare flip-flops have SE tied low. On
release-6's own folder the report gives release 1.3's figures to 0.1 ps. Worst slack in ps, and the kind of endpoint:

=====================  ==================  ==================  ==================  ==================
Configuration          setup at SS         hold at SS          setup at FF         hold at FF
=====================  ==================  ==================  ==================  ==================
``9_eco``              +1,372.4 SRAM       +131.0 scan flop    +1,883.9 SRAM       +45.9 scan flop
1.0                    +1,372.1 SRAM       +130.7 scan flop    +1,883.6 SRAM       +45.5 scan flop
1.1                    +1,372.3 SRAM       +131.4 scan flop    +1,883.5 SRAM       +45.7 scan flop
1.2                    +1,372.2 SRAM       +131.4 scan flop    +1,883.1 SRAM       +45.4 scan flop
1.3                    +1,371.3 SRAM       +130.6 scan flop    +1,883.0 SRAM       +45.3 scan flop
2.0                    +1,452.0 SRAM       +222.0 SRAM         +1,924.1 SRAM       +79.4 SRAM
=====================  ==================  ==================  ==================  ==================

On the closed layout, sign-off's own endpoint report (``timing/shift``)
gives the same worst endpoints within 1.6 ps (+1,374.0 ps setup at SS into
``g_bank[14].u_bank.u_macro/ce_in``, +45.5 ps hold at FF into
``u_crossbar.assembly_low[73]$_DFF_P_/SE``). It lists each endpoint's worst
path only, so hold from ``scan_en`` into the SRAM enables, where the path
from the enable register is worse, is in the project's report alone. With
the former shift constraints (``scan_enable 1``) the report finds no path
from ``scan_en`` and fails, as it does with the functional constraints.

Own checks and layout
---------------------

The project's own checks in the same build passed and gave release-4's and
release-5's figures: clock insertion and skew (312.5 and 34.5 ps at SS for
1.3, 288.1 and 41.2 ps for the grade), scan shift through 20 chains, reset,
equivalence with the RTL, the floorplan, spare and fix checks with their bad
inputs, the hand-off views and the Vt reports. ``runs/layout_hashes.txt``
holds the hashes of this build's 36 DEFs, and the first clean build passes
``make layout-hashes-check`` against it. The DEFs with an earlier recorded
hash (both ``9_eco`` and the grade's ``10_recovered``) equal the earlier
releases', and the later ones come from the same scripts and inputs, so the
DRC runs of releases 1.3 and 2.0 stand for these layouts and none was made
again. The hand-off shift SDC now has no case analysis on ``scan_en``.
