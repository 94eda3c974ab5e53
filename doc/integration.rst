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

Signals use M2 to M7 and the block's supply uses M1, M2 and M5 to M9. Nothing
of the top level may route over the block below M8.

Hand-off views
--------------

The Makefile builds the routed GDS, the final netlist, the parasitics of the
final layout and the SDC by mode from a clean checkout (``make gds``,
``make eco``). The block's LEF and its Liberty views at SS and FF are not
written yet.
