Trial synthesis
===============

The first full netlist decided the lane count and the last RTL change before
placement. Synthesis of the whole RTL at SS with the functional constraints
gave 47,757 cells and 9,010 registers, well under the sign-off capacity of
about 110,000 synthesized cells and below the plan's estimate of 65,000, so
we keep LANES = 4.

=================  ========  =========
Unit               Cells     Registers
=================  ========  =========
each lane (x4)     6,771     825
twiddle unit       5,178     816
emitter            4,921     1,607
crossbar           3,299     1,049
ingress            3,140     1,699
sequencer          1,047     388
each bank (x16)    ~300      9
=================  ========  =========

The worst path ran from the crossbar's half select through a 2:1 mux that
fed all four lanes into the lanes' add, subtract and halve stage. Without
SLVT it missed by 81 ps. The crossbar now loads dedicated lane operand
registers, the lower half from the read mux and the upper half from the
held word, so the lanes start from flops and the 11-cycle loop is kept.

After that change the netlist has 49,160 cells and 9,093 registers
(75.1% RVT, 23.1% LVT, 1.9% SLVT, of which 519 are clock gates). The
remaining near-critical paths are the twiddle broadcast into the lanes'
first multiplier stage and ``out_ready`` into the emitter's skid counter
(about 37 ps of slack in the synthesis estimate).

Not checked here: the equivalence of this netlist with the RTL was proved on
a scan-stitched copy made outside the flow, not yet on the layout's netlist.
