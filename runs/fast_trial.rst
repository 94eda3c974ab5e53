Trial of the 1.6 GHz grade
==========================

Before any RTL change we took release 1.3's patched copy through synthesis,
placement with scan and the clock tree at 625 ps, on the 678 ps design's die
and core (``make fast-trial``), and timed the tree's database with
propagated clocks and placement parasitics at SS. Paths into clock-gate
enables are then checked at the gate's own clock pin. Run ``trial-1`` is
that database; ``trial-2`` is the same flow on the grade's RTL as committed
in d0752ad, with the synthesis settings of the grade, and ``trial-3`` is the
grade's RTL with synthesis at its default effort (``make fast-trial
FAST_DIR=build/fast_trial3 FAST_SYNTH_EFFORT=``).

Classes of failing endpoints
----------------------------

``flow/path_classes.py`` puts every failing endpoint of the summary report
into the first class that its startpoint and endpoint match.

==============================================  =========  ==========  ==========
Class (trial-1, 5_cts, SS)                      Endpoints  Worst, ps   Total, ps
==============================================  =========  ==========  ==========
out_ready to the emitter's load enables         2          -15.7       -18.2
bank read into the emitter                      2          -1.4        -1.7
bank read into the crossbar's operand registers 4          -5.0        -8.5
twiddle tables and combining multiply           25         -15.9       -163.5
lane product, reduction and correction          366        -33.8       -3236.6
control                                         1          -1.9        -1.9
crossbar write assembly and write bus           0
bank addresses and enables from the sequencer   0
all                                             400        -33.8       -3430.5
==============================================  =========  ==========  ==========

Placement (ideal clock) read -18.2 ps and -657.9 ps, and the tree stage
after its repair -33.8 ps and -3428.1 ps, with 64,605 cells.

Worst paths
-----------

Lane (launch 306.8 ps through a lane clock gate, capture 262.8 ps)::

   g_lane[0].u_lane.lower_stage[8]   -> g_lane[0].u_lane.multiply.partial[1][29]   -32.5
     QN 68.4, fanout buffer 40.4, AO222 69.6, FA 45.8, ten gates of carry 265

   u_twiddle.twiddle[89]             -> g_lane[2].u_lane.multiply.partial[6][30]   -33.8

out_ready (the budget counts from the registers' mean arrival, 300.2 ps;
the skid gate's clock arrives at 152.5 ps)::

   out_ready (input delay 270, to 570.2) -> port buffer 54.6, AOI21 23.8,
     AND2 58.7 -> u_emitter.g_skid[1].u_skid_gate.u_cell/ENA 729.6,
     required 714.0 (gate setup 43.6)                                   -15.6

Bank reads (the SRAM's clock-to-output with the typical-view derate, then
the side's eight-bank mux across half the band)::

   g_bank[8].u_bank.u_macro/rd_out[89] -> u_crossbar.upper_word[89]     -5.0
   g_bank[8].u_bank.u_macro/rd_out[73] -> u_emitter.stage_one_data[73]  -1.4

Twiddle multiply::

   u_twiddle.low_value[16] -> u_twiddle.u_multiply.partial[5][30]      -15.9

The lane's failing stages are spread over the whole butterfly, not only the
multiplier's partial products. Worst slack by register group, from the
queries that ``flow/stage_slack.tcl`` now holds (trial-1 was read in a
session of its own before the script was committed; trial-2 and trial-3 by
the script):

==========================================  =======  =======  =======
Group, worst setup slack at SS, ps          trial-1  trial-2  trial-3
==========================================  =======  =======  =======
lane stage 1, difference (lower_stage)      -21.6    +39.8    +22.0
lane stage 1, sum (upper_stage)             -18.1    +42.0    +20.3
multiplier partial products                 -33.8    +38.5    +22.1
multiplier group sums                       -29.5    +35.8    +14.8
multiplier full product                     +1.0     +46.4    +18.6
multiplier reduction                        -18.2    +41.1    +27.3
twiddle multiply partial products           -15.9    +42.7    +17.2
twiddle multiply full product               -9.4     +45.7    +39.9
crossbar side registers                     (none)   +46.2    +56.6
crossbar upper word (operand)               -5.0     +109.6   +113.4
crossbar lower word (operand)               -1.2     +66.1    +68.1
emitter first stage                         -1.4     +43.9    +54.0
emitter output register                     (gated)  +8.4     +9.4
==========================================  =======  =======  =======

Changes and what they fixed
---------------------------

Each change answers a class above. The loop's free cycle goes to the bank
reads, whose routed slack was already the design's worst at 678 ps (+8.9 ps
at release 1.0's sign-off, about 45 ps short at 625 ps), so the lane is won
inside its own stages.

* Bank read into the crossbar: a register after each side's eight-bank mux
  (2 x 256 flops) takes the SRAM and mux into a cycle of their own, and the
  loop grows from 11 to 12. Reads issue six cycles after the walk instead of
  seven, so the twiddle still meets its operands. Worst read slack -5.0 ps
  to +46.2 ps into the side registers and +66.1 ps into the operands.
* Bank read into the emitter: the first drain stage is split into one
  register for each side, joined on the way to the second stage, with no
  added latency. -1.4 ps to +43.9 ps.
* Lane stage 1: the inverse transform's halving leaves the stage. The sum is
  halved on its first step down the delay line, which had 310 ps of slack,
  and the difference through a twiddle that the twiddle unit halves before
  its broadcast register (122 ps of slack there in trial-1). -21.6 ps to
  +39.8 ps.
* Multipliers: synthesis at its longer effort. With the RTL above, trial-3
  at the default effort met the clock at the tree by +9.4 ps, but left the
  multiplier stages 15 to 22 ps of margin; the longer effort gives them 35
  to 46 ps for the routing that follows, with 49,005 cells against 49,730.
* out_ready: no gate enable depends on it. The skid entries' gates open
  whenever a beat arrives, and a beat that goes straight to the output
  register leaves its entry unclaimed. The output data register runs on the
  free clock and holds its word through a multiplexer, kept by excluding it
  from synthesis's clock gating. -15.7 ps at the skid gate to +8.4 ps at the
  output register's data pins, now the worst path of the design at the tree.
* Control (one endpoint, -1.9 ps) had no change of its own; it passes in
  trial-2 and trial-3.

The grade's trial databases had no failing endpoint: trial-2 +6.7 ps and
trial-3 +9.4 ps, with hold at +5.5 and +6.2 ps. These are placement
estimates. The routed and extracted figures are in the grade's layout
record.
