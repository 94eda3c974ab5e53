Closure sign-off
================

Run ``signoff-7`` is ``make signoff`` from a clean clone of commit 8f143be,
with ``--record``. It ended in SIGNOFF PASS for garcinia_ntt, with every
own check of the Makefile passing before the sign-off command ran. The
layout is the same as that of ``signoff-6`` (identical DEF), so every timing
and power figure repeats. What changed is the GDS: the SRAMs are now streamed
as the kit has them, with no layout of their own.

.. code-block:: text

   clock insertion 312 / 217 / 248 ps, skew 34 / 28 / 28 ps at SS / FF / TT
   scan shift: 20 chains, 984 cycles at 5.0 ns, 0 chains with mismatches
   reset: 4 edges low from edge 3, 105 checks to edge 23, 0 failed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
         note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS garcinia_ntt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lay outside the project's parent folder, so the run had no lock to
compare (lock N/A). ``signoff lock`` in the working tree passes.

===========================  ===============  ===============
Figure                       signoff-6        signoff-7
===========================  ===============  ===============
Verdict                      OPEN             PASS
Setup at SS                  +19.1 ps         +19.1 ps
Hold                         +7.0 ps          +7.0 ps
Static IR drop               2.13%            2.13%
DRC M4.S.2 markers           42               0
Die area (goal 58,300 um2)   58,273.5 um2     58,273.5 um2
Placed cells                 65,475           65,475
Power (workload)             188.2 mW         188.2 mW
===========================  ===============  ===============

DRC rule M4.S.2
---------------

The 42 markers of ``signoff-6`` lay in four columns, at x = 120.120 and
120.144 um (8 markers each) and at x = 154.480 and 154.504 um (13 each).
The twiddle tables are placed at x = 120.096 um (``u_twiddle.u_low``, N)
and x = 137.808 um (``u_twiddle.u_high``, FN, 16.72 um wide). Each marker
is therefore the gap between a signal pin 24 nm inside a table's edge and
that table's VSS stripe 48 nm inside it, both drawn by the GDS merge from
the kit's LEF abstract onto the drawing datatype. No wire of the block took
part. The merge now leaves the SRAM cells empty (``flow/gds.py``), and sign-off
takes them as black boxes whose pins come from their LEFs.

=====================  ===================  ================================
Run                    M4.S.2 markers       lvs
=====================  ===================  ================================
signoff-6              42                   pass (abstract shapes traced)
drc-black-box          0                    pass (black boxes, LEF pins)
signoff-7              0                    pass (black boxes, LEF pins)
=====================  ===================  ================================

Worst paths
-----------

From ``signoff-7`` by ``make worst-paths``. Every one of the five worst setup
paths at SS starts at a bank SRAM's read data. The five worst hold paths at
FF in functional mode all end on the scan input of the next flop of a chain.

.. code-block:: text

   Worst setup paths at SS
   g_bank[5].u_bank.u_macro   u_crossbar.lane_lower[30]$_DFF_P_            19.1  SRAM read
   g_bank[13].u_bank.u_macro  u_crossbar.lane_lower[91]$_DFF_P_            20.5  SRAM read
   g_bank[8].u_bank.u_macro   u_emitter.stage_one_data[174]$_DFF_P_        20.8  SRAM read
   g_bank[2].u_bank.u_macro   u_emitter.stage_one_data[145]$_DFF_P_        21.1  SRAM read
   g_bank[10].u_bank.u_macro  u_emitter.stage_one_data[204]$_DFF_P_        22.5  SRAM read

   Worst hold paths at FF
   u_crossbar.lane_upper[98]$_DFF_P_                   u_crossbar.lane_lower[109]$_DFF_P_          7.0  scan
   g_lane[2].u_lane.multiply.partial[1][33]$_DFFE_PP_  g_lane[2].u_lane.multiply.group_low[39]$_DFFE_PP_  7.5  scan
   g_lane[1].u_lane.multiply.group_low[1]$_DFFE_PP_    g_lane[1].u_lane.multiply.partial[2][27]$_DFFE_PP_  8.0  scan
   u_twiddle.twiddle[61]$_DFF_P_                       u_twiddle.twiddle[60]$_DFF_P_               8.4  scan
   u_twiddle.u_multiply.full_product[9]$_DFFE_PP_      u_twiddle.u_multiply.group_low[16]$_DFFE_PP_  8.7  scan

DRC over the whole die
----------------------

The drc check samples the die. Its default draw covers 124 of the 616
windows of 10 um, and ``--seed`` draws others. The draw favours windows with
standard cells, and the windows over the SRAMs and the twiddle tables come
up in one draw in twenty to one in several hundred. Later runs of the drc
check alone, on this layout, drew every window: 58 draws (``make
drc-cover``, run ``drc-cover``) with no marker of a rule that the check
judges. The seeds, the windows of each run and how the seeds were chosen
are in the record of the DRC windows.
