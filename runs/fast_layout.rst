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

Run ``fast-spares-1`` is ``make fast-spares fast-spares-gds`` at the content
of commit 5429ee9, at four threads. ``flow/spare_plan.py`` with the grade's
plan (release 1.2's, with the emitter's side words left out as data words)
derives the same distances on the grade's netlist, 15.3 um for gate groups
and 25.4 um for flop groups against the plan's 15 and 25 um. Two registers
have no free place for a scan flip-flop within 25 um, so the plan's beyond
rule (the specification, section Spare cells of the grade) serves them:

.. code-block:: text

   beyond: u_emitter.stage_one_dest$_DFF_P_ has no free place for SDFHx1_ASAP7_75t_R within 25 um
     (nearest 27.6 um); group 75 at 27.6 um, wire 32.7 ps, setup slack 353.6 ps
   beyond: u_emitter.stage_one_valid$_DFF_P_ has no free place for SDFHx1_ASAP7_75t_R within 25 um
     (nearest 26.7 um); group 76 at 28.2 um, wire 33.4 ps, setup slack 254.8 ps
   groups: 85 (flops beyond: 2, flops cover: 1, flops grid: 28, flops thin: 3, gates cover: 2,
     gates grid: 46, gates thin: 3)
   spares: 867 cells, of them 85 tie cells, 1.28% of the 67843 placed cells

With the rule's share set to 0.05 in a copy of the plan, the plan stops as
it should (``the wire to its flops group costs 32.7 ps, more than 0.05 of
its setup slack of 353.6 ps``), and the spare check's bad inputs include a
group whose recorded wire is dearer than the rule allows.
An earlier attempt without the rule stopped after 200 further groups, and a
placement at a density of 0.60, to leave room there, cost 30 ps of setup
slack at the clock tree and was dropped.

The stage placed the 867 cells on fill and routed their 85 tie nets alone,
with every other net held (``splice: wiring of 85 nets copied, 74625 nets
as they were``). ``flow/eco_windows.py`` finds 1,238 cells and fillers
added, 3,167 fillers removed, none resized, 85 nets rewired and 166 DRC
windows touched.

=============  =======  ===========  ===========  ==========
Stage          Cells    Setup SS,    Hold FF,     Hold SS,
                        ps           ps           ps
=============  =======  ===========  ===========  ==========
10_recovered   67,843   +8.0         +7.0         +14.1
12_spares      68,710   +6.7         +7.0         +14.1
=============  =======  ===========  ===========  ==========

Sign-off's slack check on ``12_spares`` (run ``fast-spares-slack``, ``--only
slack,electrical``) gives +0.30 ps of setup slack at SS, against +0.67 ps on
``10_recovered``, and +6.87 ps of hold. With the spares the block is 7.5%
SLVT and 67.8% RVT by the stage's count.

Pictures
--------

``make fast-pictures`` draws ``runs/fast/placed.png`` (cell density after
placement), ``runs/fast/clock_tree.png`` and ``runs/fast/routed.png`` (bits 0
and 128 of every SRAM's read and write data) from the grade's databases.

.. image:: fast/placed.png
   :width: 400

.. image:: fast/routed.png
   :width: 400
