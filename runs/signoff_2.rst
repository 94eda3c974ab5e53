Second whole sign-off
=====================

The second whole sign-off ran on the database built with distinct buffer
names, the higher setup margins and the first form of the timing ECO. It
ended in SIGNOFF FAIL with 24 checks passed: every check that the name clash
had stopped now passed (rtl, structure, crossings, equiv, power, gatesim,
parasitics).

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.033643 ns, g_bank[10].u_bank.u_macro/rd_out[70]
                      to u_crossbar.lane_lower[70]$_DFF_P_/D; 42 of 23397 endpoints miss, by 0.3131 ns
   FAIL  electrical   fail port_buffers: out_ready
   FAIL  ir           fail drop/VDD: 4.467 % (at most 3), 31.3 mV at (174.879, 160.65)
                      fail drop/VSS: 5.5199 % (at most 3), 38.6 mV at g_bank[13] (243.857, 25.248)
   FAIL  drc          fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm'
   PASS  rtl          note: 2 of 32337 compare points rest on 20000 random cycles
   PASS  power        power_mw 190.27, of which macro_power_mw 120.89

Causes and fixes:

- The timing ECO repaired nothing: it locked every cell before the repair,
  which also kept the repair from resizing them. It now locks only the
  cells that the repair left alone, around the legalization. On the same
  database that took setup from -35.1 ps to +6.2 ps by the flow's own
  extraction, with no router violation and 1,984 nets rerouted.
- The repair had removed the port buffer on ``out_ready``. It is now
  dont_touch.
- The drop is spread over the whole block, 20 to 38 mV at M1, so the upper
  mesh rather than one region limits it. The M7, M8 and M9 straps go from a
  20 um to a 10 um pitch. The figure also counts the SRAMs' Liberty power
  (about 78 mW at this activity) in addition to the 2.5 mW per bank and
  1.5 mW per table that the specification gives for IR analysis.
- Every M4.S.2 marker lies between a pin of a twiddle table and that macro's
  own VSS stripe. The kit's abstract of fakeram_256x128 draws the stripe
  from x = 0.048 um and the pins to x = 0.024 um, so they are 24 nm apart
  wherever the two overlap in y (wd_in[96] and VSS at y = 66.8 um, for
  example). The banks' stripes start at 0.096 um and have no such markers.
  No change of ours removes it. It stays listed.
