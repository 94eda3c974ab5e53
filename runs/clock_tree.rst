Clock tree
==========

The tree runs from a buffer at the northwest pin over a 0.16 um trunk on M6
and M7 to a root at the centre of the sinks, with SLVT buffers and gates and
the 18 SRAM clock pins on the register tree. The project's clock report
measures every sink on the final layout with extracted parasitics and no
derates (run ``clock-3``, database of ``signoff-3``):

.. code-block:: text

   corner slow, extracted parasitics, no derates, rising edge of clk, times in ps
   sinks: 9186 registers, 18 SRAM clock pins, 526 clock gates; 1566 tree buffers and inverters
   registers          282.3 to   332.4  (earliest g_lane[1].u_lane.multiply.stage_valid[5]$_DFF_P_/CLK, latest u_crossbar.mux_select[3]$_DFF_P_/CLK)
   SRAM clock pins    297.4 to   331.9  (earliest g_bank[10].u_bank.u_macro/clk, latest g_bank[13].u_bank.u_macro/clk)
   clock gates        163.2 to   277.6  (earliest u_emitter.g_skid[0].u_skid_gate.u_cell/CLK, latest clockgate$_29/CLK)
   insertion_ps 332.4 (limit 380)
   skew_ps 50.1 (limit 60)
   mean register arrival 304.1; 570 port registers from -13.9 to +17.5 of it

   corner fast, extracted parasitics, no derates, rising edge of clk, times in ps
   sinks: 9186 registers, 18 SRAM clock pins, 526 clock gates; 1566 tree buffers and inverters
   registers          191.6 to   231.3  (earliest u_twiddle.u_multiply.partial[0][8]$_DFFE_PP_/CLK, latest u_crossbar.mux_select[3]$_DFF_P_/CLK)
   SRAM clock pins    200.9 to   230.6  (earliest g_bank[7].u_bank.u_macro/clk, latest g_bank[13].u_bank.u_macro/clk)
   clock gates        117.3 to   191.8  (earliest u_emitter.g_skid[0].u_skid_gate.u_cell/CLK, latest clockgate$_29/CLK)
   insertion_ps 231.3 (limit 380)
   skew_ps 39.7 (limit 60)
   mean register arrival 206.2; 570 port registers from -8.5 to +11.7 of it

   corner typical, extracted parasitics, no derates, rising edge of clk, times in ps
   sinks: 9186 registers, 18 SRAM clock pins, 526 clock gates; 1566 tree buffers and inverters
   registers          223.7 to   266.0  (earliest u_twiddle.u_multiply.partial[7][15]$_DFFE_PP_/CLK, latest u_crossbar.mux_select[3]$_DFF_P_/CLK)
   SRAM clock pins    235.3 to   265.3  (earliest g_bank[10].u_bank.u_macro/clk, latest g_bank[13].u_bank.u_macro/clk)
   clock gates        132.7 to   220.9  (earliest u_emitter.g_skid[0].u_skid_gate.u_cell/CLK, latest clockgate$_29/CLK)
   insertion_ps 266.0 (limit 380)
   skew_ps 42.2 (limit 60)
   mean register arrival 239.7; 570 port registers from -9.0 to +11.0 of it

Insertion stays under 380 ps and skew under 60 ps at every corner. The
clock gates are counted for insertion but not for skew, because they sit
100 to 150 ps earlier on purpose. The port registers lie within 17.5 ps of
the mean arrival, and sign-off's clocks check passed as well. Shift mode
uses the same tree, so its figures are the same.
