Garcinia-NTT integration notes
==============================

The engine is a flat hard block of about 274.6 x 212.2 um (die) on ASAP7,
placed 24 times on the prover die. Each copy takes the core clock at its
northwest corner and feeds the Merkle hash engine that abuts its east edge.

Pins and budgets
----------------

The ingress pins stand on the middle of the west edge and the egress pins on
the middle of the east edge, in the order given by the Garcinia-NTT
interface (section Hash-engine pin order). The hash engine should mirror
that order so that its pins meet the egress pins without crossing. Every
budget counts from the mean clock arrival at the block's registers.

=====================  ============  ============================================
Ports                  Budget        Note
=====================  ============  ============================================
``in_*``               340 ps        in and out, including ``in_ready``
``out_*``              270 ps        including ``out_ready``, which loads the
                                     egress register's enable behind one buffer
``rst_n``, scan ports  340 ps        2.5 ns in shift mode
=====================  ============  ============================================

The driver assumed at every input is a BUFx4 (RVT), and the load at every
output is 10 fF (4 fF on ``out_*``, where the hash engine abuts).

Clock and reset
---------------

``clk`` is one clock: 678 ps in functional mode and 5 ns in shift mode, with
``scan_en`` held at 1 while the chains shift. The block's own tree reaches
its registers and SRAM clock pins within the 380 ps insertion limit, so a
neighbouring engine with the same limit lines up with it. ``rst_n`` is
synchronous and must be held for at least 4 cycles. Tables and bank
contents survive it. A scan session leaves them undefined, and the host
reloads the tables afterwards.

Power
-----

VDD and VSS come in on the M9 mesh, on 1.6 um straps at a 10 um pitch. The
block's IR drop was computed with 16 um bumps on a 50 um pitch for each rail,
VSS bumps offset by half a pitch from VDD bumps, with each SRAM bank at
2.5 mW and each table at 1.5 mW. A die whose bumps sit further apart gives a
larger drop, and the die-level budget must leave room for the block's share
(3% per rail).

Routing over the block
----------------------

Signals use M2 to M7 and the block's supply uses M1, M2 and M5 to M9. The
block's LEF blocks M1 to M8 over the whole die, so no top-level wire may
cross the block below M9. M9 holds nothing but the block's VDD and VSS
straps, which are its supply pins. A top-level M9 strap that crosses the
block must lie exactly on a pin of its own net.

Release 1.1
-----------

Release 1.1 adds one configuration operation, the error clear (operation 2
in the Garcinia-NTT interface, section Error clear). It lets the host clear
``in_error`` between groups without a reset, which would drop the groups in
flight. A host written for release 1.0 sends no operation 2 and sees no
change, except that data beyond the group count behind a waiting table write
now waits for the write as the interface always said, so ``in_error`` rises
later there and such beats can fill the input queue.

It is an ECO on release 1.0's routed database. No port, pin shape, pin
order, outline or clock tree cell changed, and no cell moved. The 1.1 LEF
equals release 1.0's but for its title line, which names the source
database (both compared after the clean build of run ``release-2``), so the
floorplan at the top stays as it was. The netlist gains 34 cells and loses
14 in the ingress control, and 157 nets were routed again, so the GDS,
netlist, SPEF and timing models must be taken again from the 1.1 hand-off.
The SDC files differ from release 1.0's only in the register clock pin
that stands for the mean clock arrival. The clock insertion and skew and
the port budgets are unchanged.

Release 1.3
-----------

Release 1.3 adds bit 9 of the pass setup, ``to_fabric``. With 1 every group
of the setup leaves with ``out_dest = 0``, for the fabric, its final pass
included. With 0 the final pass goes to the hash engine as before. A host
written for release 1.2 or earlier must write 0 to bit 9 of every pass setup
to keep that behaviour, because those releases ignore the bit and it may
hold anything there. The hash engine's side of the ports doesn't change:
it still takes a beat when ``out_dest = 1``, and now receives no beat of a
setup with ``to_fabric = 1``.

The fix is in metal alone (M2 to M4 and V1 to V3), with four of release
1.2's spares. The ports, the pin shapes and order, the outline, the cells and
their places, fill included, are release 1.2's, and so are the LEF and
every mask from V4 up. The netlist changes in its connections (16 nets), the
GDS in the three metal and three via layers, and the SPEF and timing models
are taken again. The clock tree gains two sinks on existing leaf nets, and
its insertion delay and skew are unchanged. A top that reads the 1.3 views
needs no other change.

The 1.6 GHz grade (release 2.0)
-------------------------------

The grade is the same block at 625 ps. Its footprint is release 1.3's: the
same outline, ports, pin shapes and order (``make fast-compare-lef`` finds
its LEF equal to release 1.3's in size, pins and shapes), the same power
grid on M8 and M9 and the same feed points. Sign-off's frozen check holds
the grade's layout to ``13_to_fabric`` on ports, pins, pin order, outline
and every shape on M8, V8, M9 and V9. A top that places release 1.3 can
take the grade in the same place with no change to its floorplan, its
routing over the block or its bumps.

What differs is timing, power and a few cycles of latency. The grade's
timing models come from its own final database, ``12_spares`` (``make
fast-handoff``, each corner in a session of its own, in the build of run
release-5; the spares left every figure below as it was on
``10_recovered``):

==================================  ======================  ======================
Figure (SS, then FF)                release 1.3 (678 ps)    the grade (625 ps)
==================================  ======================  ======================
``clk`` to the registers            245-308, 174-224 ps     213-278, 144-191 ps
Minimum period                      671, 532 ps             625, 489 ps
``clk`` to ``out_*``, latest        588, 343 ps             470, 271 ps
``clk`` to ``in_ready``, latest     482, 294 ps             400, 242 ps
Setup at ``in_*``, largest          -68, -90 ps             -22, -56 ps
Hold at ``in_*``, largest           179, 152 ps             145, 124 ps
Setup and hold at ``out_ready``     69 and 145, 9 and 124   73 and 139, 16 and 113
==================================  ======================  ======================

The grade's clock insertion delay is 288.1 ps at SS and 189.8 ps at FF,
against 312.5 and 216.6 ps for release 1.3, so a top that aligns the
grade's ``clk`` with its neighbours must take the earlier arrival into
account. The workload's power rises from 187 mW to 202 mW, and the static
IR drop from 2.11% to 2.59% with the same feed points.

At the ports the grade keeps release 1.3's protocol and, by construction of
its RTL, the same cycles from a buffer's last input beat to its first output
beat, because its reads issue one cycle earlier in the walk and its
write-backs end on the same cycle. The locked bench agrees: its workload
and multipass tests end on the same cycle for both (18,229 cycles for the
workload), its single-block test ends 100 cycles later (11,450 against
11,350), its column test 10 cycles earlier and its error test 4 later, in
the grade's run fast-record against release 1.3's bench in run
to-fabric-bench-2. The stall and reset tests end on other
cycles too, because their random stalls and resets then meet other states. Two cases take longer: a buffer of a single column block computes in
76 cycles instead of 73, and a buffer that closes after the one before has
finished its reads starts 13 cycles after that buffer's last read instead of
12. In time the grade is faster in every case.

Release 1.2
-----------

Release 1.2 adds 777 spare and tie cells to release 1.1's layout so that a
later fix of the control logic can be made in metal alone. The function,
the ports, the pin shapes and order, the outline and the clock tree are
release 1.1's, and no cell of 1.1 moved or changed master. Only the views
change: the GDS and the netlist gain the spares (tied inputs, open outputs),
75 new tie nets are routed, and the SPEF and timing models are taken again.
The LEF holds the same pins and shapes as release 1.0's. Only its title
line differs, and the place of the VDD and VSS pins in the file, because the
1.2 database is read back from a DEF (compared in the working build). A top that reads the 1.2 views
needs no other change, and the budgets below still hold.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the released
layout, ``13_to_fabric`` (release 1.3, the metal fix on the spare layout),
and then checks them against each other. ``HANDOFF_DESIGN=12_spares``,
``11_error_clear`` and ``10_recovered`` give the views of the earlier
releases.
``HANDOFF_DESIGN=11_error_clear`` and ``HANDOFF_DESIGN=10_recovered`` write
the views of releases 1.1 and 1.0 instead, and ``HANDOFF_DIR`` moves the
output.

==========================  ===================================================
File                        Contents and use at the chip top
==========================  ===================================================
``garcinia_ntt.gds``        routed layout with the kit's cell layouts merged
                            in, for the chip's GDS merge
``garcinia_ntt.lef``        abstract for placement and routing: size of the
                            die, signal pins as placed, VDD and VSS on the M9
                            straps, and blockages on M1 to M8
``garcinia_ntt.v``          final netlist without taps and fillers, for flat
                            timing, equivalence and gate-level simulation
``garcinia_ntt_ss.spef``    parasitics of every net for flat timing at SS
                            (``read_spef -path`` with the instance name)
``garcinia_ntt_ff.spef``    the same for FF
``garcinia_ntt_ss.lib``     timing model in functional mode at SS (0.63 V,
                            100 C), for timing the top with the block as one
                            cell
``garcinia_ntt_ff.lib``     the same at FF (0.77 V, 0 C)
``garcinia_ntt_func.sdc``   the block's functional constraints as plain SDC,
                            for flat timing of the block inside the top
``garcinia_ntt_shift.sdc``  the same for scan shift at 5 ns, with ``scan_en``
                            free, so that its paths to the SE pins and SRAM
                            enables are timed against its 2.5 ns budget
==========================  ===================================================

The SRAMs are empty cells in the GDS, as they are in the kit, and the chip's
GDS merge must replace them with their real layouts.

The LEF is the layout tool's abstract with every layer in use blocked over
the die. Its blockages on M9 and the implant layers are then removed, because
on M9 they would cover the supply pins. Its ``SIZE`` is the die,
274.59 x 212.22 um, with the origin at the die's lower left corner.

Each timing model is written in a layout session that loads only its own
corner's Liberty. With both corners loaded, the fast model would take the
slow clock-to-output delays. The models are timed from the functional
constraints without a driving cell on the inputs, because the top drives
them and a driver in the model would be counted again in every arc. The clock
is propagated through the block's own tree, so the insertion delay is inside
the model as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
``clk``. Setup and hold at an input are counted from the ``clk`` pin, so a
setup below zero means that data may arrive after the clock edge at the pin.

These are the main figures of the models written from ``13_to_fabric``
(``make handoff`` and ``make view-figures``, which runs
``flow/view_figures.py``, in the working build at commit 9824941, release
1.3). Each is the first point of its tables, at zero input transition and
the smallest load, rounded to the picosecond. It is the larger of rise and
fall, except the earliest clock arrival, which is the smaller.

==================================  ===========  ===========
Figure                              SS           FF
==================================  ===========  ===========
``clk`` to the registers            245-308 ps   174-224 ps
Minimum period                      671 ps       532 ps
``clk`` to ``out_*``, latest        588 ps       343 ps
``clk`` to ``in_ready``, latest     482 ps       294 ps
Setup at ``in_*``, largest          -68 ps       -90 ps
Hold at ``in_*``, largest           179 ps       152 ps
Setup and hold at ``out_ready``     69, 145 ps   9, 124 ps
==================================  ===========  ===========

Against release 1.2's models (477 and 292 ps there, in the working build
and in the clean build of run ``release-3``), ``in_ready`` is 5 ps later at
SS and 2 ps at FF. The fix does not touch the ``in_ready``
register, its clock leaf or its output path, so the change comes from the
extraction around the new wires (not traced further). The rest of the table
is the same to the picosecond.

Release 1.2's models against those of release 1.0 (``make handoff
HANDOFF_DESIGN=10_recovered`` in the same build, which gives the release
1.0 table of commit d32cd54 to the picosecond): ``in_ready`` is 2.5 ps later
at SS and 1.5 ps at FF, the
setup at ``in_*`` about 0.7 ps larger in magnitude, and the SS minimum
period 0.6 ps longer. The rest moved by less than 0.4 ps.

The kit's extraction rules hold one RC model and its layer values are a
single set, so the platform cannot tell SS wires from FF wires. Both SPEF
files are extracted with that one model and hold the same values (only the
numbering of internal nodes may differ), and the corners differ only in their
cell libraries. No scaling of the wires is applied.

The source constraints count the port budgets from the mean clock arrival at
the block's registers, which a procedure that they source works out when
they are read. The SDC files are written by the layout tool with the design
and its parasitics loaded, so that arrival becomes a plain
``-reference_pin`` on the register clock pin nearest the mean at both
corners, and the files need no procedure of the project. The driving cell
(BUFx4) is written without a library name, so that the files read at either
corner. It and the output loads describe the block on its own, and the top
replaces them with its real drivers and loads.

Budgets at the top
^^^^^^^^^^^^^^^^^^

The top must keep the block inside these budgets. The figures measured on
the block are in the README.

=========================  =================================================
Budget                     Limit
=========================  =================================================
Ingress (``in_*``)         340 ps of the 678 ps cycle outside the block,
                           in and out
Egress (``out_*``)         270 ps outside the block, in and out
Clock insertion delay      380 ps at most from ``clk`` to every register and
                           SRAM clock pin, at every corner
Clock skew                 60 ps at most inside the block
Static IR drop             3% per rail is the block's own share, and the
                           drop of the top's grid adds to it
Clock pin                  ``clk`` at the northwest corner, on M5 at the
                           north edge, 3.98 um from the west edge
=========================  =================================================

The top's clock must reach the ``clk`` pin aligned with the neighbouring
engines, because the block's insertion delay is fixed by its own tree. The
block's static drop was 2.11% (run ``release-1``) with bumps straight over
its M9 straps, so the drop from the bumps to those straps must fit in the
top's own share.

Checks of the views
^^^^^^^^^^^^^^^^^^^

``make handoff`` ends with ``flow/check_views.py``, which fails on any
mismatch and on any file that it cannot read. It checks that:

* the netlist, the LEF and both timing models have the same ports, bit for
  bit, with the same directions
* the LEF has VDD and VSS pins on M9 alone, and both models have the same
  supply pins
* the LEF's ``SIZE`` equals the die of the source DEF
* both models have the same arcs, and every delay, transition, clock tree
  path, minimum period and pulse width is larger at SS than at FF, at each
  index point of the SS table

Setup and hold tables are only paired. Each is a data delay less a clock
latency, both grow at SS, and in these models either corner can give the
larger check (by up to 32 ps).

What the views leave out
^^^^^^^^^^^^^^^^^^^^^^^^

* The SRAMs' fakeram models have a typical view only, which serves both
  corners with a derate of 10%. Timing into and out of the 18 SRAMs, in the
  models and in flat timing alike, and the power of the SRAMs are estimates.
* The GDS has no SRAM layout, and the blockages of the LEF over the SRAMs
  come from the kit's abstracts of them.
* The SS and FF parasitics are the same wires, as said above.
* The timing models cover functional mode only. With ``scan_en`` held at 0
  it has no arc, and shift mode must be timed flat from the netlist with
  ``garcinia_ntt_shift.sdc``.
* The models carry no power, and their area (36,353 um2) counts cells and
  macros, not the die.
* Paths inside the block are not in the models. Only flat timing with the
  netlist and SPEF shows how the block's clock lines up with the top's
  registers.
* There is no TT view.
