Metal fix for the destination bit (release 1.3)
===============================================

Release 1.3 adds bit 9 of the pass setup, ``to_fabric``, to the spare layout
of release 1.2 in metal alone. The stage ``13_to_fabric`` (``make
to-fabric``) reads the committed fix map ``eco/to_fabric/fix_map.json``,
which ``flow/fix_map.py`` writes from the routed netlist of ``12_spares`` and
the resynthesized netlist of the patched copy. The figures below are from the
working build, runs ``fix-map-2``, ``to-fabric-2``, ``frozen-trial-1`` and
``-2`` and ``checks-to-fabric`` of ``runs/runs.csv``, whose commit column
writes uncommitted files on top of a commit as ``+wt``. Its
``13_to_fabric.def`` is compared with the clean build's in
``runs/release_4.rst``.

.. image:: to_fabric.png
   :width: 800

``runs/to_fabric.png`` (``make to-fabric-picture``, ``flow/picture_fix.tcl``
on ``13_to_fabric.def``): the four used spares in cyan, the four nets that
the fix makes in magenta and the eight existing nets that gain or lose a pin
in yellow, over the cells and the M2 to M4 wiring. The long magenta net runs
from the setup registers in the west through the channel between two bank
SRAMs to the close registers in the east.

Logic difference and its mapping
--------------------------------

The patched copy synthesizes to 49,384 cells. In run ``fix-map-2``, compared endpoint by endpoint
with the routed netlist on 8,192 random patterns, 2 of 14,473 endpoints
differ (the D pins of ``u_sequencer.buffer_final_pass[0]`` and ``[1]``), and
two registers are new (``u_ingress.to_fabric``, ``u_ingress.close_to_fabric``).

.. code-block:: text

   u_ingress.close_to_fabric$_DFFE_PP_: clock root clockgate$_22 (7 registers share its clock gate in the new netlist)
   u_ingress.to_fabric$_DFFE_PP_: clock root clockgate$_16 (5 registers share its clock gate in the new netlist)
   u_ingress.close_to_fabric$_DFFE_PP_: D is the complement of register u_ingress.to_fabric$_DFFE_PP_
   u_ingress.to_fabric$_DFFE_PP_: D is net _24200_
   rectify u_sequencer.buffer_final_pass[0]$_DFFE_PP_/D, u_sequencer.buffer_final_pass[1]$_DFFE_PP_/D at _25089_: and2
   rectifications proved by z3: 2

=====================  ==================  ====================================
Spare                  Function            Role and pins
=====================  ==================  ====================================
``spare_g52_sdff_0``   SDFHx1 (RVT)        ``to_fabric``: D ``_24200_`` (bit 9
                                           of the queue head), CLK leaf
                                           ``_13574_`` of ``clockgate$_16``,
                                           chain 2 before ``request_data[171]``
``spare_g53_sdff_0``   SDFHx1 (RVT)        ``close_to_fabric``: D from the
                                           INVx4, CLK leaf ``_13580_`` of
                                           ``clockgate$_22``, chain 4 before
                                           ``write_entries[50]``
``spare_g23_inv4_0``   INVx4 (SLVT)        Q of ``to_fabric`` from its QN, for
                                           the 51 um run to ``close_to_fabric``
``spare_g64_and2_0``   AND2x2 (SLVT)       ``_25089_ AND QN(close_to_fabric)``
                                           into both final-pass flags
=====================  ==================  ====================================

The two new registers' clock roots are the gates of their neighbours in the
new netlist, proved by z3 to have the same enable as the routed gates
``clockgate$_16`` (setup registers) and ``clockgate$_22`` (close registers).
The setup registers sit in the west of the ingress and the close registers
55 um east of them, so the net from ``to_fabric`` to ``close_to_fabric``
can't stay within the 15 um gate distance of the plan. The generator takes
the inverter with the least estimated wire delay through it, which is the
INVx4 of gate group 23 beside ``to_fabric``, driving the long leg.

Changed nets
------------

The fix map lists 16 nets before any route, which is the bound on
``nets_rerouted``:

=======  =====  ==============================================================
Kind     Nets   Names
=======  =====  ==============================================================
made     4      ``to_fabric_u_ingress_to_fabric_qn``,
                ``to_fabric_u_ingress_to_fabric_n``,
                ``to_fabric_u_ingress_close_to_fabric_qn``,
                ``to_fabric_and2__25089_``
changed  8      clock leaves ``_13574_`` and ``_13580_`` (gain a sink),
                scan enables ``scan_en_leaf_2_168`` and ``scan_en_leaf_4_192``
                (gain SE), chain nets ``_03678_`` and ``net139342`` (lose the
                next flop's SI, gain the new flop's), ``_24200_`` (gains D),
                ``_25089_`` (loses both flags' D, gains the AND2)
tie      4      ``spare_g23_tie``, ``spare_g52_tie``, ``spare_g53_tie``,
                ``spare_g64_tie`` (lose the used spares' inputs; every tie
                cell stays)
=======  =====  ==============================================================

The stage's wiring diff against ``12_spares`` names exactly these 16 nets.

Wire estimates and timed slack
------------------------------

Before routing, ``flow/fix_map.py`` estimates each fix net's wire at the
flow's wire model (0.0323 kOhm and 0.173 fF per um, the clock nets 0.0514
kOhm and 0.145 fF per um), as the driver's delay per fF times the wire's
capacitance plus Elmore's 0.5 r c L^2. Every net is within its bound (30 ps,
the clock branches 10.7 ps):

============================================  =======  =======  ======================
Net                                           Wire um  Est. ps  Driver
============================================  =======  =======  ======================
``to_fabric_u_ingress_to_fabric_qn``          15.50    19.79    SDFHx1
``to_fabric_u_ingress_to_fabric_n``           51.14    16.95    INVx4 (SLVT)
``to_fabric_u_ingress_close_to_fabric_qn``    8.05     10.11    SDFHx1
``to_fabric_and2__25089_``                    6.59     2.63     AND2x2 (SLVT)
``_24200_`` (branch)                          12.96    14.83    INVx1
``_25089_`` (branch)                          2.54     2.83     INVx1
``_03678_`` (branch)                          5.40     6.74     SDFHx1
``net139342`` (branch)                        0.97     0.55     BUFx2
``scan_en_leaf_2_168`` (branch)               7.24     2.22     BUFx4
``scan_en_leaf_4_192`` (branch)               1.08     0.31     BUFx4
``_13574_`` (clock branch)                    13.50    3.33     BUFx4 (SLVT)
``_13580_`` (clock branch)                    9.83     2.42     BUFx4 (SLVT)
============================================  =======  =======  ======================

After routing (run ``to-fabric-2``), ``flow/fix_timing.tcl`` times every path through a pin of
the fix from the extracted parasitics (flow constraints), at SS and FF in
both modes (``build/layout/reports/13_to_fabric_fix_paths.rpt``). The least
slack through the fix, beside the worst of the layout outside it:

====================  ============  ==================  ==========================
Mode, corner, check   Through fix   Outside (1.2)       Worst endpoint through fix
====================  ============  ==================  ==========================
func SS setup         +238.0        +7.4 (+7.4)         ``spare_g52_sdff_0/D``
func SS hold          +57.3         +22.0 (+22.0)       ``write_entries[50]/SI``
func FF setup         +445.0        +145.7 (+145.7)     ``spare_g52_sdff_0/D``
func FF hold          +14.2         +7.0 (+7.0)         ``write_entries[50]/SI``
shift SS setup        +4560.0       +2087.8 (+2087.8)   ``spare_g52_sdff_0/D``
shift FF hold         +14.2         +7.0 (+7.0)         ``write_entries[50]/SI``
====================  ============  ==================  ==========================

The final-pass flags through the AND2 have +264.9 ps at SS and the queue
head's bit 9 into ``request_data[9]``, which gained the spare's D as a load,
+240.7 ps. The estimates hold: the tightest fix path keeps over 230 ps of
setup slack and 14 ps of hold slack. Outside the fix, the worst slack of
every mode, corner and check is release 1.2's to 0.1 ps in the flow's
timing.

Clock
-----

The clock report (``make clock-report CLOCK_DESIGN=13_to_fabric``, run ``checks-to-fabric``) counts
9,188 register sinks, the two new ones included, and gives the same
insertion delay and skew as release 1.2: 312.5 and 34.5 ps at SS, 216.6 and
28.3 ps at FF, against 380 and 60 ps.

Layers
------

The stage routes the new branches and made nets on M2 to M4 in a scratch
database where every other wire is held; the changed nets keep their old
wiring as regular wire, so the router adds a branch to it and redraws
nothing (a trial with their old wiring as special wiring of their own had the
router redraw them whole, and a top routing layer below a net's old wiring
does the same). Trimming the used pins off the tie nets removes wire on M2
to M4, because release 1.2 routed the tie nets up to M5, so the fix changes
three metal layers (M2, M3, M4) and three via layers (V1, V2, V3). It can't
change fewer: a used spare's tie branch must go, and the tie branches of
groups 52 and 53 reach M4.

A first trial (runs ``fix-map-1``, ``to-fabric-1`` and ``frozen-trial-1``) inserted ``to_fabric`` in front of ``request_data[170]``,
whose scan input net runs on M5. The branch took a new V4 via up to that
wire, and the frozen check failed ``layer/M5`` (``_03671_ (VIA45 new at
26.604 114.156)``). The generator now prefers a chain flop whose scan input
net stays at or below M4, and the second trial changed nothing from V4 up.

Frozen check
------------

The trial run without ``except`` on the second layout (``frozen-trial-2``, ``signoff run ... --only frozen``) printed:

.. code-block:: text

   FAIL  frozen       18 of 19 items passed, 213 s
           fail clock_tree: 2 changes: spare_g52_sdff_0 (was on spare_g52_tie_0.L, is on clock_gate_buffer30338.Y), spare_g53_sdff_0 (was on spare_g53_tie_0.L, is on clock_gate_buffer30405.Y)

That is exactly the two new sinks. The configuration now names them under
``except`` with the reason.
