Release 1.2 sign-off
====================

The build is ``make signoff THREADS=4 SIGNOFF_JOBS=6 SPARES_FLAGS=--record``
in a clean clone of commit dc3eb64 with an empty build folder. The clone
was updated to 727e384 while its first layout stages ran, before any step
that reads a file that the two commits change (``flow/vt_report.py``, the
tool notes that the patched copy takes in, ``mk/drc.mk`` and the new picture
script), so the build ran 727e384's flow. Release run ``release-3`` is
``signoff run signoff/garcinia_ntt_spares.toml -j 6 --release --out
build/signoff/garcinia_ntt_spares_release`` on that build at commit 0b51f24,
which adds the recorded figures of the spare layout. Each run has its own
folder under ``build/signoff``.

=======================================  ============  ==========================================
Configuration                            Run           Verdict
=======================================  ============  ==========================================
``garcinia_ntt`` (``9_eco``)             signoff-13    SIGNOFF PASS, 29 passed, lock compared
``garcinia_ntt_recovered`` (1.0)         signoff-14    SIGNOFF PASS, 30 passed, record compared
``garcinia_ntt_error_clear`` (1.1)       signoff-15    SIGNOFF PASS, 31 passed, record compared
``garcinia_ntt_spares`` (1.2)            signoff-16    SIGNOFF PASS, 30 passed, ``--record``
``garcinia_ntt_spares`` (1.2)            release-3     SIGNOFF PASS, 31 passed, ``--release``
=======================================  ============  ==========================================

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS garcinia_ntt_spares: 31 passed; not applicable: antenna, rebuilt, levels

The DEFs of ``9_eco``, ``10_recovered``, ``11_error_clear`` and
``12_spares`` in the clean build equal the working build's byte for byte,
and so does CI's ``12_spares.def`` (run ``ci-12``).

.. code-block:: text

   PASS  frozen       8 of 8 items passed
         note: clock_tree: frozen.except allows 29 changes
         note: logic: frozen.except allows 29 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       4 of 4 items passed
   figures: cells_added=777 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=75

==================  ==========  ==========  ==========  ==========
Sign-off figure     9_eco       1.0         1.1         1.2
==================  ==========  ==========  ==========  ==========
setup at SS         +19.1 ps    +8.92 ps    +8.85 ps    +8.74 ps
hold at SS and FF   +6.99 ps    +6.88 ps    +6.88 ps    +6.88 ps
power (workload)    188.3 mW    187.2 mW    187.2 mW    187.2 mW
cell area           9,322.7     9,322.7     9,324.3     9,400.4 um2
synthesized cells   49,575      49,575      48,792      48,792
==================  ==========  ==========  ==========  ==========

The project's own checks passed on every layout in the same build: clock
insertion and skew (312.5 and 34.5 ps at SS, 216.6 and 28.3 ps at FF on
``12_spares``, as on ``11_error_clear``), scan shift through all 20 chains
(SCAN PASS, 777 spare cells set aside, none off a tie net), the reset check,
equivalence of each routed netlist with its RTL (``12_spares`` against the
patched RTL of release 1.1), the floorplan and scan target check with the
spares held to the plan, and its seven failing inputs (``bad inputs: 7 of 7
cases as expected``). The Vt report of 1.2 against 1.1 and 1.0 read SLVT
9.0% and RVT 65.5% with the spares counted, and 0.1766 mW of standard-cell
TT leakage against 0.1677 mW (release 1.1), of which the spares leak
0.0089 mW. ``make handoff`` wrote the views from ``12_spares`` (VIEWS PASS), with the
same LEF and the same timing-model figures (``flow/view_figures.py``) as
the working build's.

The record of the stage is ``runs/spares.rst``, and the drc runs over the
windows that the spares changed are in ``runs/drc_windows.rst``.
