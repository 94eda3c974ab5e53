Release 1.3 sign-off
====================

The build is ``make signoff THREADS=4 SIGNOFF_JOBS=6`` in a clean clone of
commit 4482fcb with an empty build folder, which rebuilt and signed off the
closed layout and releases 1.0, 1.1 and 1.2 as before and wrote release
1.2's hand-off views. The clone was then updated to 533af72, which adds
release 1.3, and ``make signoff-to-fabric handoff THREADS=4 SIGNOFF_JOBS=6
TO_FABRIC_FLAGS=--record`` built the copy, checked the fix map, made the fix,
ran the project's own checks and signed it off with ``--record``. Release run
``release-4`` is ``signoff run signoff/garcinia_ntt_to_fabric.toml -j 6
--release --out build/signoff/garcinia_ntt_to_fabric_release`` on that build
at commit b09b1bd, which adds the recorded figures of the fix. Each run has
its own folder under ``build/signoff``.

=======================================  ============  ==========================================
Configuration                            Run           Verdict
=======================================  ============  ==========================================
``garcinia_ntt`` (``9_eco``)             signoff-17    SIGNOFF PASS, 29 passed, lock compared
``garcinia_ntt_recovered`` (1.0)         signoff-18    SIGNOFF PASS, 30 passed, record compared
``garcinia_ntt_error_clear`` (1.1)       signoff-19    SIGNOFF PASS, 31 passed, record compared
``garcinia_ntt_spares`` (1.2)            signoff-20    SIGNOFF PASS, 31 passed, record compared
``garcinia_ntt_to_fabric`` (1.3)         signoff-21    SIGNOFF PASS, 30 passed, ``--record``
``garcinia_ntt_to_fabric`` (1.3)         release-4     SIGNOFF PASS, 31 passed, ``--release``
=======================================  ============  ==========================================

The DEFs of ``9_eco``, ``10_recovered``, ``11_error_clear``, ``12_spares``
and ``13_to_fabric`` and the netlist of ``13_to_fabric`` in the clean build
equal the working build's byte for byte, so the drc runs of
``drc-cover-to-fabric`` on the working build drew this layout. The
regenerated fix map equals the committed one (``make fix-map``).

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS garcinia_ntt_to_fabric: 31 passed; not applicable: antenna, rebuilt, levels

The recorded run ``signoff-21``:

.. code-block:: text

   PASS  frozen       20 of 20 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 451 s
   PASS  slack        36 of 36 items passed, 354 s
   PASS  drc          3 of 3 items passed, 2055 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 331 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS garcinia_ntt_to_fabric: 30 passed; not applicable: antenna, rebuilt, levels, record

==================  ==========  ==========  ==========  ==========  ==========
Sign-off figure     9_eco       1.0         1.1         1.2         1.3
==================  ==========  ==========  ==========  ==========  ==========
setup at SS         +19.1 ps    +8.92 ps    +8.85 ps    +8.74 ps    +8.74 ps
hold at SS and FF   +6.99 ps    +6.88 ps    +6.88 ps    +6.88 ps    +6.88 ps
power (workload)    188.3 mW    187.2 mW    187.2 mW    187.2 mW    187.2 mW
cell area           9,322.7     9,322.7     9,324.3     9,400.4     9,400.4 um2
synthesized cells   49,575      49,575      48,792      48,792      49,366
nets rerouted       n/a         0           157         75          16
==================  ==========  ==========  ==========  ==========  ==========

The project's own checks passed on ``13_to_fabric`` in the same build:
clock insertion and skew (312.5 and 34.5 ps at SS, 216.6 and 28.3 ps at FF,
as on ``12_spares``), scan shift through all 20 chains on the fix's own chain
report (SCAN PASS, chains 2 and 4 at 460), the reset check, equivalence of
the routed netlist with the patched RTL of release 1.3 (EQUIVALENT, on the
copy with the spare flops named after their registers), the floorplan and
scan target check with the used spares held to the fix map and the others
to the plan (``7 passed, 0 failed``), and its failing inputs (``bad inputs:
15 of 15 cases as expected``, and the scan check with the placement stage's
chain report failing as it should). The Vt report of 1.3 against 1.2 reads
the same shares (SLVT 9.0%, RVT 65.5%) and the same standard-cell TT leakage
(0.1766 mW), since no master changed. ``make handoff`` wrote the views from
``13_to_fabric`` (VIEWS PASS). Their LEF equals release 1.2's but for its
title line, and their timing-model figures equal the working build's; only
the latest ``clk`` to ``in_ready`` moved against release 1.2 (482 and 294 ps,
from 477 and 292 ps).

The record of the fix is ``runs/to_fabric.rst``, and the drc runs over the
windows that it changed are in ``runs/drc_windows.rst``.
