Sixth whole sign-off
====================

The sixth whole sign-off ran on the rebuilt layout: banks stepped by whole
grid pitches, M8 and M9 at a 10 um pitch, and the two-round timing ECO. It
ended in SIGNOFF OPEN, with every check but one passed and that one listed
in ``signoff/pending``. It was run with ``--record`` and wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 4 items passed
         fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (154.48, 66.49) ...
   figures: setup_slack_ns=0.019108 hold_slack_ns=0.006988 power_mw=188.25 synth_cells=49575
   SIGNOFF OPEN garcinia_ntt (not signed off): 27 passed; open: drc

=================  ===============  ===============
Figure             signoff-3        signoff-6
=================  ===============  ===============
Setup at SS        +6.4 ps          +19.1 ps
Hold               +8.9 ps          +7.0 ps
IR drop            5.50%            2.13%
Placed cells       67,045           65,475
Power              190.3 mW         188.2 mW
=================  ===============  ===============

The drop went from 5.5% to 2.1% with the denser M8 and M9 mesh, and the
flow's own ECO report (+13.7 ps) lay 5.4 ps below sign-off's setup slack.
The same flow in a clean checkout, as CI runs it, gave the same placement
and ECO figures. Not checked: the GDS DRC ran on 124 of 616 windows, as
sign-off samples them, so the M4.S.2 count covers those windows only.
