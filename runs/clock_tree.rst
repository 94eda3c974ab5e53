Clock tree
==========

The tree runs from a buffer at the northwest pin over a 0.16 um trunk on M6
and M7 to a root at the centre of the sinks, with SLVT buffers and gates and
the 18 SRAM clock pins on the register tree. The project's clock report
measures every sink on the final layout with extracted parasitics and no
derates. These lines come from ``make clock-report`` on the released layout
(run ``clock-5``), rebuilt in a clean checkout:

.. code-block:: text

   corner slow, extracted parasitics, no derates, rising edge of clk, times in ps
   sinks: 9186 registers, 18 SRAM clock pins, 526 clock gates; 1505 tree buffers and inverters
   registers          277.9 to   312.1  (earliest u_emitter.stage_two_data[178]$_DFF_P_/CLK, latest u_ingress.close_log16_length[0]$_DFFE_PP_/CLK)
   SRAM clock pins    283.7 to   310.7  (earliest g_bank[10].u_bank.u_macro/clk, latest g_bank[5].u_bank.u_macro/clk)
   clock gates        171.2 to   264.8  (earliest u_crossbar.u_upper_gate.u_cell/CLK, latest clockgate$_476/CLK)
   insertion_ps 312.1 (limit 380)
   skew_ps 34.2 (limit 60)
   mean register arrival 296.5; 568 port registers from -17.1 to +12.3 of it

   corner fast, extracted parasitics, no derates, rising edge of clk, times in ps
   sinks: 9186 registers, 18 SRAM clock pins, 526 clock gates; 1505 tree buffers and inverters
   registers          188.3 to   216.5  (earliest g_lane[1].u_lane.multiply.group_low[3]$_DFFE_PP_/CLK, latest u_crossbar.assembly_low[83]$_DFF_P_/CLK)
   SRAM clock pins    194.9 to   215.7  (earliest g_bank[10].u_bank.u_macro/clk, latest g_bank[5].u_bank.u_macro/clk)
   clock gates        124.4 to   186.1  (earliest u_crossbar.u_upper_gate.u_cell/CLK, latest clockgate$_476/CLK)
   insertion_ps 216.5 (limit 380)
   skew_ps 28.3 (limit 60)
   mean register arrival 202.6; 568 port registers from -10.6 to +8.2 of it

   corner typical, extracted parasitics, no derates, rising edge of clk, times in ps
   sinks: 9186 registers, 18 SRAM clock pins, 526 clock gates; 1505 tree buffers and inverters
   registers          220.0 to   248.4  (earliest u_emitter.stage_two_data[178]$_DFF_P_/CLK, latest u_crossbar.assembly_low[83]$_DFF_P_/CLK)
   SRAM clock pins    225.5 to   248.2  (earliest g_bank[10].u_bank.u_macro/clk, latest g_bank[5].u_bank.u_macro/clk)
   clock gates        140.0 to   212.7  (earliest u_crossbar.u_upper_gate.u_cell/CLK, latest clockgate$_476/CLK)
   insertion_ps 248.4 (limit 380)
   skew_ps 28.4 (limit 60)
   mean register arrival 234.7; 568 port registers from -12.9 to +9.5 of it

Insertion stays under 380 ps and skew under 60 ps at every corner. The
clock gates are counted for insertion but not for skew, because they sit
100 to 150 ps earlier on purpose. The port registers lie within 17.1 ps of
the mean arrival, and sign-off's clocks check passed as well. Shift mode
uses the same tree, so its figures are the same.

The first routed layout (run ``clock-3``) gave 332 ps and 50 ps at SS.
