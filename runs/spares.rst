Spare cells (release 1.2)
=========================

Release 1.2 puts 702 spare cells and their 75 tie cells into release 1.1's
routed layout, ``11_error_clear``, as the scripted stage ``12_spares``
(``make spares``). The plan and its reasons are in the specification,
section Spare cells. The figures below are from the working build, whose
``12_spares.def`` equals that of the clean build of run ``release-3`` and
that of CI (run ``ci-12``) byte for byte, unless a run name says otherwise.

.. image:: spares.png
   :width: 640

``runs/spares.png`` (``make spares-picture``, ``flow/picture_spares.tcl`` on
``12_spares.def``): gate groups in cyan, flop groups as magenta crosses, the
693 listed control registers in yellow, over the placement density.

Count and mix
-------------

``flow/spare_plan.py`` placed 75 groups: 46 gate groups of 15 cells (NAND2x1,
NOR2x1, AND2x2, AND3x1, OR2x2, AO21x1, OA21x2, AO32x1, OAI22x1, XOR2x2, two
INVx1, INVx4, BUFx4, all SLVT, and a TIELOx1) and 29 flop groups of three
(SDFHx1 in RVT, its INVx1 and a TIELOx1).

======================  =====  ==============================================
Kind                    Groups Where
======================  =====  ==============================================
gates, 15 um grid       39     grid points within 15 um of a listed register
gates, further          2      at registers that the grid left beyond 15 um
gates, 40 um grid       5      the rest of the standard-cell area
flops, 25 um grid       24     grid points within 25 um of a listed register
flops, 40 um grid       5      the rest of the standard-cell area
======================  =====  ==============================================

That is 777 cells, 1.19% of the 65,495 placed cells. The farthest listed
register is 14.8 um from a gate of each function (limit 15) and 24.6 um from
a spare flip-flop's inverter (limit 25).

.. code-block:: text

   spares: 777 cells, 75 tie nets
   spares: 2812 fillers taken up, 303 one-site fillers put back
   spares: 1617 inputs tied
   spare route: 72493 nets held, 2062546 shapes copied
   spare route: 0 DRC violations

How the tie nets were routed
----------------------------

The normal router moves neighbouring wires to clear its own violations
(release 1.1 rerouted 62 neighbours of 95 patch nets), and spares over the
whole die would have moved wires everywhere, the clock tree included. The
stage therefore routes the 75 tie nets in a scratch database read from the
placed DEF, where every other signal net (72,493, clock nets included) is
turned into special wiring shape by shape, and ``flow/splice_nets.py``
copies only the tie nets' wiring into the placed DEF. The database of
release 1.2 is read back from that DEF.

The first trial placed the spares on any fill. With every wire held, 69 of
1,585 input pins had no access point, and once the plan asked for two free
M2 tracks over each pin, spare flip-flops under held M2 wires still shorted
to them (27 shorts and 11 spacing faults), because the flip-flop has four
M2 strips of its own. The plan now also keeps those strips clear of every
wire, and the scratch route has no violation.

Frozen check and goals
----------------------

The frozen check was run once on the spare layout without the ``except``
entry: ``clock_tree`` and ``logic`` each failed with 29 changes, the spare
flip-flops. The added gates and tie cells did not count. With ``except =
["spare_*"]`` every kept item passes.

===============  =====  =====  ============================================
Figure           Goal   Value  Reason for the bound
===============  =====  =====  ============================================
cells_added      777    777    the plan's spares and tie cells, exactly
cells_removed    0      0      spares take only fill
cells_resized    0      0      no master of release 1.1 changes
cells_moved      0      0      spares take only fill
nets_rerouted    <= 75  75     the tie nets, routed alone
===============  =====  =====  ============================================

The wiring diff of ``flow/eco_windows.py`` against ``11_error_clear`` names
exactly the 75 tie nets (``spare_g0_tie`` to ``spare_g74_tie``,
``runs/spares_rewired_nets.txt``), and the stage fails if it names any other
net.

Timing, Vt and leakage
----------------------

The spares load only the tie cells, so timing should not move. In the
working build, sign-off of ``12_spares`` (``signoff run
signoff/garcinia_ntt_spares.toml``, every check but ``record``, which had no
row yet) and the flow's own report read:

==================  ===================  ==================  =================
Figure              11_error_clear       12_spares           Source
==================  ===================  ==================  =================
setup at SS         +8.85 ps             +8.74 ps            sign-off
hold at FF          +6.88 ps             +6.88 ps            sign-off
setup at SS         +7.4 ps              +7.4 ps             flow
hold at FF, SS      +7.0, +22.0 ps       +7.0, +22.0 ps      flow
clock at SS         312.5, 34.5 ps       312.5, 34.5 ps      own (insertion,
                                                             skew)
clock at FF         216.6, 28.3 ps       216.6, 28.3 ps      own
IR drop             2.11%                2.11%               sign-off
power               187.2 mW             187.2 mW            sign-off
==================  ===================  ==================  =================

The flow's noise on release 1.1 was larger than these changes: its own
setup figure read 1.4 ps below sign-off's on the same layout, and the error
clear ECO, which did not touch the worst path either, moved sign-off's
setup by 0.07 ps. The spares moved sign-off's setup by 0.11 ps on the same worst
path (``g_bank[2]`` read data bit 111 into ``u_crossbar.lane_lower[111]``),
none of whose nets changed wiring, and hold by less than 0.01 ps. We did
not trace the cause; coupling to the new tie wires in sign-off's
extraction is one candidate. No spare is a clock sink, and the clock report counts the same
9,186 registers as before.

The Vt and TT leakage report (``make vt-report-spares``,
``build/layout/reports/vt_report_spares.rst``):

======  ==============  ==============  ==============
Vt      10_recovered    11_error_clear  12_spares
======  ==============  ==============  ==============
RVT     43347 (66.2 %)  43359 (66.2 %)  43388 (65.5 %)
LVT     16884 (25.8 %)  16891 (25.8 %)  16891 (25.5 %)
SLVT    5244 (8.0 %)    5245 (8.0 %)    5993 (9.0 %)
total   65475           65495           66272
======  ==============  ==============  ==============

=========================  ============  ==============  =========
TT leakage, mW             10_recovered  11_error_clear  12_spares
=========================  ============  ==============  =========
standard cells             0.1676        0.1677          0.1766
of which the spares        0             0               0.0089
=========================  ============  ==============  =========

The 748 SLVT spares leak 8.9 uW at TT, 5.3% more standard-cell leakage than
release 1.1, and the 29 RVT flip-flops 0.008 uW. The Vt targets hold with
the spares counted (SLVT 9.0% of at most 25%, RVT 65.5% of at least 35%).

What was run and what was not
-----------------------------

Run:

- ``make spares``, ``make check-spares``, ``make check-spares-faults``
  (seven bad inputs, each failing as expected), ``make
  equivalence-spares`` (EQUIVALENT), the clock report, scan shift through
  all 20 chains and the reset check on ``12_spares``, in the working build
  and again in the clean build of ``make signoff``.
- The frozen check once without the ``except`` entry, on the spare layout.
- Sign-off of ``signoff/garcinia_ntt_spares.toml`` in the working build
  (every check passed but ``record``), with ``--record`` in the clean build
  (``signoff-16``) and with ``--release`` (``release-3``).
- ``make drc-cover-spares``: ten drc runs that together drew every one of
  the 131 changed windows (``runs/drc_windows.rst``).
- ``make handoff`` from ``12_spares``, and with ``HANDOFF_DESIGN`` set to
  ``11_error_clear`` and to ``10_recovered`` into folders of their own (all
  VIEWS PASS).

Not run or not shown:

- No fix was made with a spare, so the connection rules of the
  specification and the wire and clock estimates of the plan were not tried
  in a metal ECO.
- The plan's 30 ps budget and the 10.7 ps clock figure are estimates from
  the Liberty tables and the flow's wire model, not timed paths.
- The spares are not on any scan chain, and no test of the spares
  themselves (for example a stuck-at fault of a spare) is possible until one
  is used.
- CI passed with the stage in it twice: in 1,970 s (run ``ci-12``), over
  its 30-minute aim, while the clean build and two drc runs shared the
  machine, and in 1,515 s (run ``ci-12b``) on an otherwise idle machine, of
  which the spare stage took 2 min 13 s.
