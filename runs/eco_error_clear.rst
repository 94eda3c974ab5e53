Error clear ECO (release 1.1)
=============================

Release 1.1 adds configuration operation 2, the error clear, as a functional
ECO on the released layout ``10_recovered``. Release 1.0's RTL, testbench and
scripts stay as they were, and ``make`` still rebuilds ``10_recovered`` from
them. The RTL and testbench changes are the patches in ``eco/error_clear``,
which make applies to a copy under ``build/eco/error_clear/src``.
``eco/error_clear/design.json`` is release 1.0's design file with its RTL
and testbench paths pointed at that copy, for the ECO's sign-off. The copy is
synthesized with release 1.0's script and constraints (48,792 cells against
49,575, because synthesis maps the whole netlist afresh).

Patch
-----

No tool computes a functional patch, so ``flow/eco_patch.py`` does it. It
takes the registers whose next state the RTL patch changes (the error flag,
the queue count and ``in_ready``, the read pointer behind its clock gate,
and the class bit that marks a bad beat). Sign-off's ``equiv`` check of
``10_recovered`` against the resynthesized netlist, run once by hand with
``files.synth`` pointed at it, listed exactly these ten registers as the
ones whose next state differs. The script simulates both netlists on the
same 8,192 random values of every register, SRAM output and port, and asks
z3 to prove each candidate equal. An endpoint whose input z3 can't prove
equal is changed, and its cone in the new netlist is copied back to the
nets that the routed netlist already has. A net of the cone is taken from
the layout when z3 proves it equal to a routed net (or to its complement,
through one inverter), and only the cells behind the others are added.

.. code-block:: text

   endpoints of the named registers: 14, changed: 8
     changed  clockgate$_29/ENA                (read pointer's clock gate)
     changed  u_ingress.count[0], count[1], in_error, in_ready  (/D)
     changed  u_ingress.g_entry[0..2].stored_class[2]            (/D)
     same     u_ingress.read_slot[0..2]/D, g_entry[0..2].u_entry_gate/ENA
   cells added: 34
   nets taken from the layout: 40 (108 proofs by z3, 66 candidates refuted)
   cells removed: 14

The 66 refuted candidates are routed nets whose 8,192 random values matched
a net of the new cone but which differ in a case that the draw missed (a
random pass of the same kind also missed that ``in_ready`` and the read
pointer's clock gate change, since the clear must sit at the head of the
queue between groups for them to differ). Random values alone would have
reused them. The 14 removed cells are the old decode that loses every load once the
eight pins move.

A random comparison of every register input in ``u_ingress`` showed 76
differing, because synthesis of the two RTL versions exploits invariants
differently (the queue's class bits were one-hot in release 1.0). Only the
registers above change in the RTL, and both the equivalence proof and
sign-off's ``equiv`` and ``rtl`` checks pass with the others kept as they
were.

Stage
-----

``flow/eco_error_clear.tcl`` (``make eco-error-clear``, database
``11_error_clear``) adds the cells and nets, moves the eight pins and removes
the dead cells by name. Each new cell starts at the median place of the
cells it connects to. The fillers within 8 um and eight rows of it are taken
up, every other cell is locked, and the legalizer places the new cells
alone. Fillers that the new cells do not overlap go back with their names
and places, and the filler placer fills the rest, so the fill next to the
recovered cells keeps its implants. A first try with a window of 3 um and
three rows sent cells up to 16 um away, because the gaps there are mostly
one or two sites wide.

The new logic first missed setup at SS by 23 ps (flow estimate) and by 80
ps in the first routed try, where the AND of the group count's zero test
sat 50 um from its loads. The repair commands took back every change,
because they weigh all endpoints within their margin, so the stage sizes
the new cells itself: while setup misses its target, each new cell on the
worst path tries every drive and flavour of its function, and the best one
is kept if hold at FF keeps 4 ps. It sizes on placement estimates, routes,
extracts, and sizes again on the extraction.

.. code-block:: text

   eco: 34 cells to add, 8 pins to move, 14 cells to remove
   eco: 3907 fillers taken up, 3802 put back
   eco: 3 cells sized, setup WNS 6.0 ps, hold WNS 7.0 ps
   eco: 81 nets to route
   eco: first round, setup WNS -0.7 ps
   eco: 1 cells sized, setup WNS 7.4 ps, hold WNS 7.0 ps
   eco: 2 nets to route

The new cells stand in two places, as the pictures show (new cells green,
removed ones yellow, a bank SRAM black between the two): most beside the
ingress registers around x = 70 um, and a few at x = 13 to 29 um, next to
the group counter's registers and the read pointer's clock gate.

.. image:: eco_before.png
   :width: 640

.. image:: eco_after.png
   :width: 640

Routing
-------

The changed nets lose their wires and are routed again by incremental
global routing and detailed routing, with no router violation. The router
also moved wires that were not part of the patch, so the wiring of every
net in the two DEFs was compared (``flow/eco_windows.py``): 157 nets
changed, the 95 nets of the patch and 62 neighbours, none of them a clock
or scan enable net. ``runs/eco_rewired_nets.txt`` lists them. Sign-off's ``frozen`` check counts the same 157.

Results
-------

=============================  ===============  ===============
Figure                         10_recovered     11_error_clear
=============================  ===============  ===============
Setup at SS, flow              +8.0 ps          +7.4 ps
Hold at FF, flow               +7.0 ps          +7.0 ps
Setup at SS, sign-off          +8.9 ps          +8.9 ps
Hold at FF, sign-off           +6.9 ps          +6.9 ps
Static IR drop                 2.11%            2.11%
Power (workload)               187.2 mW         187.2 mW
Cells placed                   65,475           65,495
SLVT, RVT share                8.0%, 66.2%      8.0%, 66.2%
TT leakage, standard cells     0.1676 mW        0.1677 mW
Clock insertion, skew at SS    312.5, 34.5 ps   312.5, 34.5 ps
=============================  ===============  ===============

The sign-off figures of ``11_error_clear`` are from run ``ec-probe1``, a
whole run on this layout with release 1.0's testbench still in the copy;
it passed every layout and timing check and failed only the bench-based
checks, on release 1.0's case that draws operation 2 as invalid. The
leakage and Vt figures are from ``make vt-report-error-clear``. The worst
setup path at SS is the same bank SRAM read as in release 1.0; the worst
path through the new cells has +7.4 ps in the flow.

Frozen check of run ``ec-probe1``: cells added 34, removed 14, resized 0,
moved 0, nets rerouted 157; ports, pins, pin order, outline, placement
(with the 14 removed cells excepted) and clock tree unchanged.

What was run and what wasn't
----------------------------

* The equivalence check proved the routed netlist of ``11_error_clear``
  equal to the patched RTL (exit 0).
* Scan shift through all 20 chains and the reset check passed on the ECO
  netlist, and the clock report gave the same insertion and skew as
  release 1.0 at SS, FF and TT.
* Sign-off ran the patched bench (12 runs), its coverage (100% of lines
  and branches), its mutants (30 of 30 and 19 of 20, the survivor being
  release 1.0's ``groups_left[16]``), gatesim on the resynthesized and the
  routed netlist, and the four faults of the configuration, each caught by
  the run ``errors``, in run ``release-2`` (``runs/release_2.rst``), whose
  figures equal those of ``ec-probe1`` above.
* ``make drc-cover-error-clear`` drew all 119 windows that the ECO changed
  in 14 passing runs with no judged marker (``runs/drc_windows.rst``).
* Not done: the sizing of the new cells was judged by the flow's timing
  and by sign-off, not by a second sign-off tool; the new cells' Vt was
  left as synthesis and the sizing chose it, without a recovery pass of
  their own. With the removed cells, the mix changes by 12 RVT, 7 LVT
  and 1 SLVT cells, and the shares do not move.

Checks seen to fail
-------------------

The two new scripts were run on doctored or wrong inputs:

=====================================================  ==================================================  ====
Input                                                  Message                                             Exit
=====================================================  ==================================================  ====
``eco_windows.py``, a cell of the start moved 54 nm    ``_53591_ moved or turned``                         1
``eco_windows.py``, one net taken out of the DEF       ``72494 NETS read, 72495 stated``                   1
``eco_windows.py``, pin ``in_valid`` moved 10 nm       ``the DEFs differ in pins``                         1
``eco_windows.py``, a wire point written ``x``         ``unparsed wire point: ( x 80505 )``                1
``drc_windows.py --require``, header garbled           ``unparsed line: changed: nonsense``                1
``eco_patch.py``, registers ``u_nothing*``             ``no register matches u_nothing*``                  1
``eco_patch.py``, release 1.0's netlist as the new     ``no endpoint differs, nothing to patch``           1
=====================================================  ==================================================  ====

In the last case z3 proved ``in_error``'s input in release 1.0's
synthesized netlist equal to the routed one. The wire case first ended in a
Python traceback, still with exit 1, and the script now names the point.
