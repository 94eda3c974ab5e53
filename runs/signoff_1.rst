First whole sign-off
====================

The first whole sign-off ran on the first routed database (one pin channel
per edge bank, bank muxes reduced by side, route with no router violation,
setup -38.9 ps at SS by the flow's own extraction). It ended in SIGNOFF FAIL
with 17 checks passed.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.047532 ns (at least 0), g_bank[5].u_bank.u_macro/rd_out[8]
         to u_crossbar.lane_lower[8]$_DFF_P_/D; 178 of 23397 endpoints miss, by 2.115 ns in all
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready
   FAIL  parasitics   0 of 3 items passed
         fail SS: 415 of 73356 loaded nets have no or partial parasitics: scan_en_leaf_0_0, ...
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim
         yosys exited with 1: ERROR: Cannot add cell `\scan_en_leaf_0_0' because a signal
         with the same name was already created
   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (154.48, 147.13)
   PASS  lock, size, placement, design, coverage, grid, bench, lvs, corners, macros, routing,
         exceptions, constrained, clocks, sdc, mutants, goals

Causes and fixes:

- The scan stitch named each enable buffer and its output net alike, and the
  tree stage did the same for the clock root. The netlist reader stops at the
  second name, which took seven checks down and left the enable nets without
  parasitics. Buffers now end in ``_buffer``.
- ``out_ready`` loads the egress register's enable directly, so it met logic
  with no buffer. The placement stage now puts a buffer at the pin.
- Setup missed by 47.5 ps at SS on 178 endpoints spread over the read mux,
  the drain mux, the lanes' first stages and the write bus. The flow's setup
  margins rise to 30 ps at placement, 40 ps after the tree and 25 ps after
  global route, and a timing ECO on the routed database, with extracted
  parasitics and a margin of 15 ps, follows the finishing stage. The same
  change on a copy of the database gave -3.1 ps before the ECO and +3.8 ps
  after it, with no router violation.
- Every M4.S.2 marker lies on the pin edge of a twiddle table (x = 120.12 and
  154.48), a 24 nm gap between a table pin and a wire of the same net. The
  router's own checker passes these. Still open.

Hold met at every corner (+7.1 ps), and the clock check passed. Power and IR
drop did not run because of the netlist error.
