Layout of the 1.6 GHz grade
===========================

The grade runs the 678 ps design's stage scripts on its own netlist in
``build/fast/layout`` (``make fast-eco fast-recover``), with the die and core
fixed to the 678 ps design's and the constraints at 625 ps. Run
``fast-layout-1`` is that flow at commit 41b12d6 with the working tree of
76f57d6, at four threads. Slack below is the flow's own, with propagated
clocks, after extraction from the routed stages on.

=============  =======  ===========  ===========  ==========  =====================
Stage          Cells    Setup SS,    Hold FF,     Hold SS,    Notes
                        ps           ps           ps
=============  =======  ===========  ===========  ==========  =====================
4_place        57,203   +40.7                                 ideal clock, 64.8%
5_cts          64,722   +9.9         +5.5
7_route        67,165   +6.4         +6.4                     0 DRC, 29 edges of
                                                              global overflow
8_final        67,165   +17.1        +6.0         +14.4
9_eco          67,843   +16.9        +7.0         +14.3       6 nets rerouted
10_recovered   67,843   +8.0         +7.0         +14.1       Vt recovery
=============  =======  ===========  ===========  ==========  =====================

Vt and leakage
--------------

The recovery stage swapped 9,208 cells from SLVT to LVT and 11,017 from LVT
to RVT, and took 17,964 swaps back where slack ran short
(``make fast-vt-report``, with release 1.3 beside it).

=======================  ===========  ==============  ===============
Share or figure          9_eco        10_recovered    release 1.3
=======================  ===========  ==============  ===============
SLVT (at most 25%)       20.0%        6.4%            9.0%
RVT (at least 35%)       52.4%        68.6%           65.5%
TT leakage, std cells    0.2956 mW    0.1506 mW       0.1766 mW
=======================  ===========  ==============  ===============

Clock
-----

``make fast-clock-report`` on ``10_recovered``: insertion 288.1 ps and skew
41.2 ps at SS, 189.8 ps and 30.1 ps at FF (limits 380 and 60 ps). The 568
port registers' clocks lie from -15.4 to +12.3 ps around the mean register
arrival, inside the 31 ps window of 5% of the period. The tree has 1,485
buffers and inverters over 9,973 registers, 18 SRAM clock pins and 529 clock
gates.

Spares
------

The spare stage did not run. ``flow/spare_plan.py`` with release 1.2's plan
(the emitter's side words left out as data words) derives the same
distances on the grade's netlist, 15.3 um for gate groups and 25.4 um for
flop groups against the plan's 15 and 25 um, but stops with registers that
no group can reach:

.. code-block:: text

   spare plan: registers left beyond a distance after 200 further groups:
   u_emitter.stage_one_dest$_DFF_P_ flops/sdff, u_emitter.stage_one_valid$_DFF_P_ flops/sdff,
   u_sequencer.pipe_inverse[1]$_DFF_P_ flops/inv_q, ... u_sequencer.pipe_inverse[3]$_DFF_P_ gates/and2, ...

These registers sit above the twiddle tables at about (140, 150) um, among
the side registers of the north banks, where the nearest free run of 25
sites is up to 27.6 um away. A first attempt with the flop groups at 24 um
(before the side words were left out, when the derived distance was 24.7
um) failed the same way. Leaving room there needs a change to the grade's
placement, which has not been tried, so the grade is signed off on
``10_recovered`` and its spares are an open item.

Pictures
--------

``make fast-pictures`` draws ``runs/fast/placed.png`` (cell density after
placement), ``runs/fast/clock_tree.png`` and ``runs/fast/routed.png`` (bits 0
and 128 of every SRAM's read and write data) from the grade's databases.

.. image:: fast/placed.png
   :width: 400

.. image:: fast/routed.png
   :width: 400
