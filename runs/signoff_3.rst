Third whole sign-off
====================

The third whole sign-off ran on the database with the port buffer kept, the
ECO that locks only untouched cells, and the first power grid (M7, M8 and M9
straps at a 20 um pitch). Setup and hold closed at every corner and mode.
It ended with 26 checks passed and three failed (ir, drc and record, the
last only because the run table had not been recorded yet).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  ir           fail drop/VDD: 4.433 % (at most 3), 31 mV at rebuffer10590 (173.583, 158.49)
                      fail drop/VSS: 5.4997 % (at most 3), 38.5 mV at g_bank[13].u_bank.u_macro (243.857, 25.248)
   FAIL  drc          fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm'
   figures: setup_slack_ns=0.006402 hold_slack_ns=0.008869 power_mw=190.26 synth_cells=49575

The flow's own ECO report gave +7.0 ps at SS, within 1 ps of sign-off.

IR drop
-------

At M1 the drop lies between 20 and 38 mV over the whole block, highest under
the south row of banks, so no single region causes it. The SRAMs draw 121 of
the 190 mW, because sign-off adds their Liberty power (about 78 mW at the
workload's activity) to the 2.5 mW per bank and 1.5 mW per table that the
specification gives for IR analysis. Two meshes were tried on the same
netlist:

=========================================  ==========  ===========  ============
Mesh                                       IR drop     Setup (ECO)  Overflow
=========================================  ==========  ===========  ============
M7, M8, M9 at 20 um (this run)             5.50%       +7.0 ps      23 tracks
M7, M8, M9 at 10 um                        not run     -35.9 ps     3,867 tracks
M7 at 20 um, M8 and M9 at 10 um            2.17%       -13.8 ps     40 tracks
=========================================  ==========  ===========  ============

Denser M7 straps took signal tracks and lost the route. Denser M8 and M9,
which carry no signals, brought the drop within the limit, but that run's
placement came out differently and its ECO left 13.8 ps of setup, which a
second ECO round could not take back without leaving router violations.
The mesh change therefore waits for a run that closes both, and the drop
stays open in ``signoff/pending``.

DRC
---

Every M4.S.2 marker lies between a pin of a twiddle table and the same
macro's VSS stripe, 24 nm apart in the kit's abstract of fakeram_256x128.
It stays open.

Not checked: the GDS DRC ran on 124 of 616 windows, as sign-off samples them.
