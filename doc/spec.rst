Garcinia-NTT specification
==========================

Garcinia-NTT is one engine of a STARK prover accelerator. It takes groups of
16 rows from the memory fabric, each row holding up to 256 columns with one
polynomial per column, and returns each group transformed by one radix-16
pass of a number-theoretic transform over the BabyBear field. A transform of
length 2^8, 2^12, 2^16 or 2^20 takes 2 to 5 passes, and the fabric keeps the
data between passes. Four radix-2 lanes share one twiddle per cycle, so every
column of a batch sees the same twiddles. The final pass goes to the Merkle
hash engine on the east side.

The engine is hardened flat on ASAP7 at 678 ps (1.475 GHz at SS, 0.63 V,
100 C). What is seen at the ports is given in the Garcinia-NTT interface.

Arithmetic
----------

=============================  ==============================================
Item                           Value
=============================  ==============================================
Modulus p                      2^31 - 2^27 + 1 = 0x78000001
Element                        32 bits, Montgomery form x * 2^32 mod p, in [0, p)
Montgomery product             MontMul(a, b) = a * b * 2^-32 mod p
-p^-1 mod 2^32                 0x77FFFFFF
Root w                         a primitive 2^20-th root of unity, chosen by the
                               host (the model takes 31^((p-1)/2^20))
Forward butterfly              (a, b) -> (a + b, (a - b) * w)
Inverse butterfly              (a, b) -> ((a + b) / 2, (a - b) * w / 2)
Halving                        x / 2 = x >> 1 if x is even, else (x + p) >> 1
=============================  ==============================================

Because p has three set bits, the reduction multiplies by constants with
shifts and adds, and only the 31 x 31 product needs a real multiplier.
Halving works unchanged in Montgomery form. Every result is fully reduced, so
any correct implementation is bit-exact to the model.

Groups and passes
-----------------

Pass s of a transform of length N = 16^P (s = 0 first) takes group
``g = b * N/16^(s+1) + j`` as the 16 elements

``i(g, q) = b * N/16^s + j + q * N/16^(s+1)``, q = 0 .. 15,

for every column. Rank r (0 to 3) pairs row q with row q + 2^(3-r) for every
q whose bit 3-r is 0. This is radix-2 decimation in frequency, four stages at
a time. The twiddle of a pair, as a power of w, is

``E = 2^(20 - log2 N) * 2^(4s + r) * (j + (q mod 2^(3-r)) * N/16^(s+1)) mod 2^20``

and ``E' = (2^20 - E) mod 2^20`` in the inverse direction. The low table
holds w^k and the high table w^(1024k) for k = 0 .. 1023, so the twiddle is
``MontMul(low[E mod 1024], high[E >> 10])``. In the inverse direction every
rank halves both outputs, so a transform of P passes is scaled by 16^-P =
N^-1.

The fabric stores every returned row in place. After the final pass, element
index i holds ``X[bitrev_L(i)]``, with L = log2 N. For N = 256 and
group 1 of the final pass, the beats carry X[8], X[24], X[40] and so on up to
X[248], because beat m carries row ``bitrev4(m)`` and element
``16 + bitrev4(m)`` holds ``X[bitrev_8(16 + bitrev4(m))] = X[16m + 8]``.

Buffers
-------

Each of the 16 banks holds one row. A bank word is 256 bits, eight columns
of one row, and the 64 words form two buffers of 32 words, each holding 256
columns. A buffer takes floor(256/C) whole groups of C columns, so small
groups share a buffer and large ones fill it alone. Block k of a buffer (its
word k) belongs to the group ``first + floor(8k / C)``.

A buffer goes through the states empty, filling, closed, compute, drain, and
empty again. While one buffer is computed, the other is drained to the
emitter and then refilled from ingress. A buffer is refilled only after its
drain has read every word, and drained only after its last write-back. It is
closed when it is full, when the last group of its setup has arrived, or when
a valid pass setup or a table write arrives after some of its groups.

From release 1.3 the setup's ``to_fabric`` bit travels with the buffer like
its other fields. Ingress holds it in a setup register (``to_fabric``),
loaded with the rest of the setup, and copies it into the close registers
(``close_to_fabric``) by either way of closing, full or last group at the
fill grant, or a setup or table write at the configuration turn. The
sequencer then stores the final-pass flag of each buffer as
``pass_index = log16_length - 1`` and not ``close_to_fabric``, and the
emitter tags every beat of a draining buffer with that stored flag. A setup
that arrives while a buffer drains therefore changes only the buffers closed
after it. The bit costs two registers and one gate, so that a fix of the
routed layout can be made from spares.

Input queue and error flag
--------------------------

Every taken beat goes through the pin registers into a queue of three
entries. A configuration beat is classed on its way in as a valid setup, a
table write or a bad beat, and an error clear (operation 2, added in release
1.1) is the one configuration beat with none of the three class bits set.
The head of the queue is judged one beat a cycle, in order:

===========================  ==============================================
Head                         Judged when
===========================  ==============================================
data, groups left            the request stage is free and the buffer
                             being filled is open for filling (empty or
                             filling, not closed, in compute or in
                             drain); the beat moves to the request stage
data, no groups left         no table write waits in the request stage;
                             dropped, ``in_error`` set
configuration                the request stage is free (a waiting table
                             write frees it in the cycle that it is
                             applied) and no buffer close is on its way
===========================  ==============================================

The request stage holds one data beat on its way to a bank, or one table
write waiting to be applied. A configuration beat inside a group, or a bad
one, is dropped and sets ``in_error``. Between groups a setup is taken, a
table write moves to the request stage (after closing a buffer that holds
groups), and an error clear resets ``in_error``. Reset wins over both, and
setting wins over clearing, but those two never meet, because only the head
beat is judged in a cycle. A clear taken at edge E with the queue and the
request stage empty and no close on its way is judged in the cycle after
edge E+1, so ``in_error`` reads 0 after edge E+2. Right behind the last beat
of a buffer it waits for that beat's bank write and for the close, which
take 2 more edges when the bank is free. The interface allows 4 edges
only for a clear with nothing ahead of it.
Release 1.0 drops a data beat with no groups left even while a table write
waits, so its ``in_error`` can rise before the write is applied.

Compute schedule
----------------

Every cycle the crossbar reads one 256-bit word and writes one. Within a
rank the sequencer walks the buffer's column blocks in order, and for each
block issues the eight pairs, two cycles each. The upper row's word is read
in the first cycle and the lower row's in the second. The lanes take columns
0 to 3 and then 4 to 7. Results are assembled into whole words, because the
banks have no write mask, and written back upper word first.

============  ================================================================
Rank          Pair order (upper row, lower row)
============  ================================================================
0             (0,8) (1,9) (3,11) (2,10) (4,12) (5,13) (6,14) (7,15)
1             (0,4) (1,5) (2,6) (3,7) (8,12) (9,13) (10,14) (11,15)
2             (0,2) (1,3) (4,6) (5,7) (8,10) (9,11) (12,14) (13,15)
3             (0,1) (2,3) (4,5) (6,7) (8,9) (10,11) (12,13) (14,15)
============  ================================================================

A bank is read once and written once in every 16 cycles of compute, and fill
and drain use the other 14. Compute has priority at every bank port, then
drain, then fill.

Loop pipeline
^^^^^^^^^^^^^

Edges are counted from the rising edge at which the bank samples the upper
word's address.

=======  =====================================================================
Edge     Event
=======  =====================================================================
0        bank samples the upper word's address
1        upper word registered after the read mux, bank samples the lower
         word's address
2        lower word registered
3        sum, difference and halving of columns 0 to 3 registered
4        the same for columns 4 to 7
4..9     product (3 stages), reduction (2) and correction (1) of columns 0
         to 3, one edge later for columns 4 to 7
10       upper word complete in the assembly register
11       bank samples the upper word's write
12       bank samples the lower word's write, also 11 edges after its read
=======  =====================================================================

The loop from read to write-back is 11 cycles, against the limit of 12. The
schedule relies on this fixed latency, so compute never stalls inside a
buffer. Any change to the loop length means rerunning the schedule model
(``model/schedule_model.py``).

Rank and buffer boundaries
^^^^^^^^^^^^^^^^^^^^^^^^^^

Rank r+1 reads rows that rank r wrote. For a buffer of B column blocks a row
is read again at least 16B - 14 cycles after its read in the rank before, so
with B >= 2 and a loop of 11 no row is read before its write-back. Rank 0
uses the order 0, 1, 3, 2, 4, 5, 6, 7 because the ascending order makes the
next buffer's first reads meet the last write-backs of the buffer before on
one bank. A buffer with a single column block (B = 1) inserts 3 idle cycles
at each rank boundary. With a loop of L cycles it would need L - 8.

A buffer's compute starts either in the cycle directly after the last read of
the buffer before (gap 0), or, when it is not closed by then, only once the
last write-back of the buffer before has been issued (gap of 12 cycles or
more). A start one or two cycles late would read rows 9 and 11 (gap 1) or
row 8 (gap 2) in the cycles of their write-backs, and a bank port can serve
only one of them. The schedule model checks every gap from 0 to 16 for all
pairs of consecutive buffers with B from 1 to 32. Gaps 0 and 3 to 16 are
clean, and gaps 1 and 2 collide for every pair.

Twiddles
^^^^^^^^

The twiddle unit runs ahead of the bank reads by its own fixed latency and
delivers one twiddle every two cycles to a broadcast register that feeds all
four lanes. A table write is held at the head of ingress until every buffer
closed before it has finished compute, twiddle reads included. Groups that
arrived before the write therefore use the old table, and groups after it
the new one, as a host that follows stream order expects.

Throughput
----------

A buffer of B column blocks takes 64B cycles of compute, one 16-row,
8-column block every 64 cycles (256/LANES). A buffer with one block takes 73,
because of its 9 idle cycles. The other buffer must be drained (16B beats)
and refilled (16B beats) within the compute time, less the pipeline latency
between the last read of one buffer and its first drain read. Refill cannot
closely follow drain, because fill goes row by row and drain goes column
block by column block, so the two run one after the other and the ports must
move 32B beats in a little less than 64B cycles.

The ports reach these steady-state figures, in cycles per 16 x 8 block,
measured in simulation of release 1.3's RTL from the first output beat of
the fourth buffer to that of the tenth (run ``throughput-rates-1``, ``make
throughput-rates``). At one beat every two cycles ``in_valid`` is offered
and ``out_ready`` is high on every second cycle, and the two phases of
``out_ready`` give 64.28 and 64.25 at B = 32:

=========================  =====================  ==========================
Buffer                     one beat every cycle   one beat every two cycles
=========================  =====================  ==========================
B = 32, one group of 256   64.0                   64.3
B = 32, 32 groups of 8     64.0                   64.3
B = 1, one group of 8      73.0                   79.0
=========================  =====================  ==========================

The fabric must therefore move at least one beat every two cycles on each
port during a buffer's drain and refill. At that rate the engine falls short
by about 9 cycles at every buffer of 32 blocks, and at one beat every four
cycles it gives 96 cycles per block or more.

Units
-----

=================  ==========================================================
Module             Contents
=================  ==========================================================
garcinia_ntt       instances and wiring only
ntt_ingress        port registers, input FIFO, beat decode, pass setup,
                   table writes, fill addressing, buffer states, error flag
ntt_bank (x16)     fakeram7_64x256 wrapper, port select between compute,
                   fill and drain
ntt_crossbar       16:1 read mux to the operand registers, write assembly
                   registers, write bus
ntt_sequencer      rank, pair and block counters, bank addresses, twiddle
                   exponents
ntt_lane (x4)      add, subtract and halve, Montgomery multiply
ntt_mont_mul       pipelined 31 x 31 product, reduction and correction
ntt_twiddle        exponent to address, two fakeram_256x128 tables,
                   combining multiply, broadcast register
ntt_emitter        16:1 drain mux, bit-reversed row order, register stages,
                   skid entry, tags
ntt_clock_gate     wrapper of ICGx1_ASAP7_75t_SL
=================  ==========================================================

LANES is the sizing parameter and 4 is the design point. A 2-lane build
would feed the eight columns of a word over four cycles and needs a lane of at
most 6 stages to keep the loop within 12 cycles, so it is built only if 4
lanes exceed what sign-off can run (about 110,000 synthesized cells).

Clocks, reset and modes
-----------------------

There is one clock, ``clk``, entering at the northwest corner, with two
modes. In ``func`` it runs at 678 ps with 20 ps setup and 8 ps hold
uncertainty, and ``scan_en`` is held at 0. In ``shift`` the same pin runs at
5 ns and ``scan_en`` is left free: it is high while the chains shift and
changes within its 2.5 ns budget before and after a capture edge, so the
mode times the chains, the capture paths and the paths from ``scan_en``
together. There are no timing exceptions in either mode.

``rst_n`` is synchronous and active low. It is registered at the pin and
then once more in each unit before it reaches the control registers. The
datapath registers are not reset, and the SRAM contents survive reset. The
minimum reset length is 4 cycles. Two cycles carry the reset to the control
registers, one clears them, and the fourth covers the in_ready register,
which is held low until the reset has left the pipeline. Outstanding bank
writes are dropped because their valid bits are control registers.

Scan uses 20 chains stitched by location after placement. Every SRAM enable
is forced off while ``scan_en`` is high, so shift never writes a macro.
Capture cycles can, so a scan session leaves the tables and banks undefined
and the host reloads the tables afterwards.

Port budgets
------------

=====================  ===========  ==========================================
Ports                  func         Reason
=====================  ===========  ==========================================
in_* (in_ready too)    340 ps       the fabric router is far
out_* (out_ready too)  270 ps       the hash engine abuts
other ports            340 ps
every port in shift    2.5 ns       half the 5 ns period
=====================  ===========  ==========================================

Every port is registered at the edge except ``out_ready``, which drives the
load enable of the emitter's output register, because a sender must know in
the same cycle whether its beat was taken. That path has
678 - 270 - 20 = 388 ps to reach about 260 enables at the east edge.

Floorplan
---------

The outline is sized from the synthesized cell area at 62% utilization with
an aspect of 1.3:1, long axis east-west. With 7,121 um2 of cells and
27,707 um2 of macros (16 banks of 33.25 x 46.8 um and two tables of
16.72 x 84 um) the core is 270.3 x 207.9 um, and the outline is fixed at RTL
freeze.

Six banks stand along the north edge (rows 0 to 5, west to east) and six
along the south edge (rows 8 to 13). All of them have their pins east, so
every gap between two banks is the pin channel of exactly one bank. The
banks step east by 104 pitches of the 0.432 um placement grid (44.928 um),
which leaves channels of 11.68 um, and the row starts 0.864 um east of the
core edge so that the last channel, against the east edge, is 11.52 um. The plan had mirrored pairs sharing one
channel, but a channel with the pins of two banks (about 1,040 wires)
overflowed the global route at its mouths. The north row is flipped so that
every bank's clock pin faces the band. Between the rows lies a band of
114 um. Banks 6 and 7 stand upright at its west end and banks 14 and 15 at
its east end, stacked with their pins toward the lanes. The two twiddle
tables stand back to back at the centre of the band. The ingress logic
fills the strip west of the band pair and the emitter the strip east of it.

The crossbar reduces the eight banks on each side of the centre (rows 0 to
2, 6 to 10 in the west and 3 to 5, 11 to 15 in the east) to one word before
it crosses the tables, and the emitter's drain mux does the same. Those
muxes are kept whole in synthesis so that the placer keeps them beside their
banks.

Ingress pins lie on the middle of the west edge and egress pins on the
middle of the east edge, in the order that the interface gives. ``clk``,
``rst_n``, ``scan_en`` and ``scan_in`` are on the north edge, with ``clk``
at the northwest corner, and ``scan_out`` on the south edge. The three
single pins stand over bank 0 and reach the band on M5 and above.

Power grid
^^^^^^^^^^

M1 and M2 rails follow the rows. M5 and M6 straps on a 5.4 um pitch reach
the banks' M4 stripes through macro grids, M7 straps on a 20 um pitch join M6
to M8, and the mesh is on M8 and M9 at a 10 um pitch. Signals stay on M1 to
M7. For static IR drop the supply is taken from VDD and VSS bumps of 16 um on
a 50 um pitch over the block, each feeding the M9 straps under it.

Clock tree
^^^^^^^^^^

The clock enters at the northwest corner. A buffer at the pin drives a trunk
on M6 and M7, drawn 0.16 um wide with doubled spacing, to a root buffer at
the centre of the sinks, and the tree is built from there with a skew bound
of 30 ps. Clock buffers and clock gates are SLVT and stay out of every later
Vt swap. The 18 SRAM clock pins hang on the register tree. Insertion delay
is at most 380 ps and skew at most 60 ps at every corner, over every
register and SRAM clock pin (``flow/clock_report.tcl``).

Vt recovery
^^^^^^^^^^^

The product mix allows at most 25% SLVT and asks for at least 35% RVT of the
standard cells, clock tree included. The timing ECO leaves the layout with
cells of all three flavours wherever repair put them, so a last stage on the
routed database (``flow/vt_recovery.tcl``) raises the threshold of every cell
whose slack allows it, SLVT to LVT and LVT to RVT. The flavours share a
footprint and pin shapes, so no cell moves and no wire changes. Clock gates,
clock buffers and inverters, and dont_touch cells keep their flavour.

The stage keeps 8 ps of setup slack at SS and 4 ps of hold slack at SS and
FF in the flow's own timing. Against sign-off the flow read up to 5.6 ps of
setup too much (on a bank SRAM's read path, whose nets sign-off extracts
with about 7% more capacitance) and up to 1.5 ps of hold, and each margin is
that error rounded up plus 2 ps. Sign-off then reads +8.9 ps of setup and
+6.9 ps of hold.

Error clear ECO
^^^^^^^^^^^^^^^

Release 1.1 is a functional ECO on the recovered database, so release
1.0's RTL and scripts stay as they are. The RTL and testbench changes are
patches in ``eco/error_clear``, applied to a copy that is synthesized with
release 1.0's script. ``flow/eco_patch.py`` compares the new netlist with
the routed one at the registers whose next state the patch changes. It
copies the cone of each changed input and takes every net of it from the
routed netlist where z3 proves the two equal, so only the logic that is
really new is added (34 cells), and the old cells that lose every load go
(14). ``flow/eco_error_clear.tcl`` places the new cells next to their
connections without moving a cell of the start, takes up and puts back only
the fill around them, and routes the changed nets. It sizes the new cells
alone, aiming at 25 ps of setup slack on placement estimates and at 10 ps
on the extraction while hold keeps 4 ps. The flow then read +7.4 ps of
setup through the new cells, where no size gained more, and sign-off's
worst setup path is still the recovered layout's own (+8.9 ps).

GDS
^^^

The routed GDS is merged from the final DEF and the kit's standard-cell
layouts (``flow/gds.py``). The kit has no layout of its fakeram SRAMs, only
LEF abstracts, so each SRAM is streamed as an empty cell of its own name,
placed as in the DEF. It is a black box for DRC and LVS, which take its pins
and obstructions from its LEF. We do not draw the abstract's pin and supply
shapes into the GDS, because they would then be judged as our layout. The
abstract of fakeram_256x128 draws a signal pin 24 nm from the macro's own VSS
stripe, where the M4 spacing rule asks for 40 nm, and that geometry belongs
to the kit's model and not to this block.

Spare cells
-----------

Release 1.2 puts spare cells into release 1.1's layout while every mask is
still open, so that a later fix of the control logic can be made in metal
alone. The function does not change. The spares serve the input queue and
its decode, the group counter and setup, the table-write wait, the pass
sequencer and the emitter with its tags, not the datapath. These are the
flip-flops of ``u_ingress``, ``u_sequencer`` and ``u_emitter`` without the
data words that those units only carry (names with ``_data[``), 693
registers in the routed netlist of release 1.1. ``eco/spares/plan.json``
holds the plan and ``flow/spare_plan.py`` derives and places it; the figures
below are from its report on ``11_error_clear`` (``build/eco/spares/plan.rpt``).

Mix
^^^

The fan-in of the 693 registers' data pins and of their clock gates'
enables, up to a register, memory or port, holds 1,629 cells:

=========  =====  ========================================================
Function   Cells  In the group because
=========  =====  ========================================================
INV        676    every scan flip-flop has only QN, so most registers
                  drive an inverter; a fix needs polarity too
AO32       102    the most common complex gate (next-state select)
AND2       100    enables and decode
AND3       77     decode of the queue head and the state
AO21       59     set or hold terms
OR2        54     clears and merges
BUF        49     load splitting (larger drive in the group)
NOR2       48     inverting two-input gate
OAI22      42     inverted two-way select
XOR2       40     counters and compares
OA21       30     gated terms
NAND2      26     inverting two-input gate
=========  =====  ========================================================

OA332 (68), OA211 (33), the full adder (30) and the rest are left out. A fix
builds them from the group or from two groups. A gate group therefore holds
NAND2x1, NOR2x1, AND2x2, AND3x1, OR2x2, AO21x1, OA21x2, AO32x1, OAI22x1,
XOR2x2, two INVx1, and INVx4 and BUFx4 for a net that needs a larger driver,
with one TIELOx1 that ties all their inputs (15 cells). A flop group holds
SDFHx1, the scan flip-flop that 630 of the 693 registers use, its QN
inverter (INVx1) and a TIELOx1 (3 cells).

A metal-only change can't change a cell's flavour. The gates, inverters,
buffers and tie cells are SLVT, because a fix on a path with little slack
needs the fastest cell: 5% of the listed registers have less than 30.5 ps of
setup slack at SS (the least is 8.5 ps). The flip-flops are RVT, like 94% of
the listed ones, because a new register starts a path of its own and its
clock-to-output matters less. With the spares counted the block is 9.0%
SLVT and 65.5% RVT, against the limits of 25% and 35%.

Distance
^^^^^^^^

A fix may spend 30 ps at SS on the wire to and from a spare, which 95.5% of
the listed registers' paths have to spare. With the flow's wire model
(0.0323 kOhm and 0.173 fF per um), a gate spare sits on one path with a wire
in and a wire out, driven by the control logic's usual INVx1 (6.39 ps/fF)
and by the slowest gate of the group (4.42 ps/fF). That allows 15.3 um of
Manhattan distance, and the plan uses 15 um. A spare flip-flop splits its
wire over two paths (into D, and out of its inverter), so each leg may take
the whole budget, which allows 25.4 um; the plan uses 25 um.

Free sites and grid
^^^^^^^^^^^^^^^^^^^

Half of the core's sites hold fill (654,977 of 1,303,077). Around the
listed registers the fill lies in short runs: within 5 um of a register in
its own row, the longest run is under 25 sites (one scan flip-flop) for 327
of the 693 registers, and 8 have no free site at all. A spare may only take
fill, and its pins must stay reachable with every other wire held: each
input pin needs two M2 tracks over it that no other net crosses within
50 nm, and the flip-flop's own M2 strips must keep clear of every wire on
their tracks. With that rule the nearest place for a scan flip-flop is at
most 21.1 um from a listed register (median 2.9 um), and for a two-input
gate 5.4 um.

Gate groups stand on a 15 um grid and flop groups on a 25 um grid, at every
grid point that has a listed register within the kind's distance. Each cell
takes the fitting, reachable place nearest to its group's point, and the tie
cell the one nearest to the middle of its group, so a group may spread over a
few rows. Where the grid leaves a register beyond a distance for some
function, because the nearby fill was taken, a further group of that kind is
placed at the register itself, and the plan fails if 200 such groups do not
cover every register. The rest of the standard-cell area gets one gate group
and one flop group on a 40 um grid wherever no group lies within 20 um.

=======================  ======  ======  ======
Groups                   Gates   Flops   Cells
=======================  ======  ======  ======
grid at the registers    39      24      657
further, to cover        2       0       30
thin, 40 um grid         5       5       90
total                    46      29      777
=======================  ======  ======  ======

The 777 cells (702 spares and 75 tie cells) are 1.19% of the 65,495 placed
cells. The farthest listed register is 14.8 um from a gate of each function
and 24.6 um from a spare flip-flop and its inverter.

Names and connections
^^^^^^^^^^^^^^^^^^^^^

Every spare is named ``spare_g<group>_<function>_<n>`` (for example
``spare_g12_nand2_0``), its tie cell ``spare_g<group>_tie_0`` and the tie net
``spare_g<group>_tie``. All inputs of a group's spares are on its tie net,
their outputs are open, and the cells and the tie nets are dont_touch. The
stage writes the spare map, ``build/eco/spares/spare_map.csv``, with each
spare's group, kind, function, master, flavour and place.

A fix that uses a spare flip-flop cuts its pins off the tie net and joins
them in metal:

- CLK to a leaf net of the clock tree, chosen by the clock root that the
  new register needs. A free-running register takes a leaf net whose buffer
  traces back to ``clk`` without a clock gate (194 of the 404 leaf nets). A
  register with an enable takes a leaf net below the clock gate with that
  enable. The leaf net nearest by place is the wrong choice in general: the
  read pointer's gate output lies beside the group counter, and a register
  on it would only be clocked while that gate is enabled. The longest wire
  from a spare flip-flop to a sink of an ungated leaf net is 35.0 um, which
  adds about 10.7 ps to that leaf at SS (0.0514 kOhm and 0.145 fF per um on
  the clock layers, 0.45 fF of pin, 1.11 ps/fF for the slowest leaf
  buffer). Skew is 34.5 ps now, so it would stay under 46 ps of the 60 ps
  limit.
- SI, SE and QN into the nearest chain of 459 flops (14 chains have 459 and
  6 have 460), between two of its flops, with SE on the same scan enable
  net as its neighbours. That chain grows to 460, the chains stay within
  one of each other and no coverage is lost. The farthest spare flip-flop
  is 11.7 um from a flop of such a chain. The chain map of the shift bench
  is traced from the netlist, so it follows the extra inversion.

A gate spare joins its inputs to the nets it needs and its output to its
loads, after its tie connections are cut. Every tie cell stays, even once
its group's spares are all used, because removing it would change the base
layers.

Metal fix for the destination bit
---------------------------------

Release 1.3 adds the ``to_fabric`` bit of the pass setup to the layout of
release 1.2 in metal alone, with its spares. No cell is added, removed,
moved or resized, fill included. The RTL change is a patch in
``eco/to_fabric`` on top of release 1.1's, synthesized as a copy of its own.

Logic difference
^^^^^^^^^^^^^^^^

``flow/fix_map.py`` compares the copy's netlist with the routed netlist of
``12_spares`` endpoint by endpoint (register and clock-gate inputs, memory
inputs and ports) on 8,192 random patterns, with the outputs of registers
that only the new netlist has taken as free sources in both. Gate and net
names differ between the two syntheses, so nothing is matched by name except
registers. Of 14,473 endpoints, the two final-pass flags of the sequencer
(``buffer_final_pass[0]`` and ``[1]``) differ, and two registers are new:
``u_ingress.to_fabric`` and ``u_ingress.close_to_fabric``. A new register is
a cut point: its output is a free source, its D a new endpoint, and its
clock comes from the clock gate that clocks its neighbours in the new
netlist.

=========================  ==============================================
Point                      In the routed netlist
=========================  ==============================================
``to_fabric`` D            net ``_24200_``, bit 9 of the queue head (the
                           D of ``request_data[9]``), proved equal by z3
``to_fabric`` clock        ``clockgate$_16``, the gate of the setup
                           registers (``inverse``, ``log16_length``)
``close_to_fabric`` D      the complement of ``to_fabric``'s QN
``close_to_fabric`` clock  ``clockgate$_22``, the gate of the close
                           registers (``close_inverse`` and the rest)
final-pass flags           ``_25089_``, the compare that both flags load,
                           replaced by ``_25089_ AND QN(close_to_fabric)``
=========================  ==============================================

The generator searches each differing endpoint's routed cone, nearest net
first, for one net that a single spare gate can replace, with the new
registers' outputs and the net itself (or their complements, at the cost of
an inverter) as its inputs. It takes the cheapest such gate that makes every
endpoint behind the net equal to the new netlist on all patterns, and z3
then proves each endpoint equal. Both flags load the compare net
``_25089_`` and nothing else does, so one AND2 serves both.

Spares and connections
^^^^^^^^^^^^^^^^^^^^^^

The generator chooses the spare flip-flops first, together, each within
25 um of a leaf net of its register's clock root and of its D net, at the
least total distance to those and to the nets that it feeds. It then takes
each gate from the nearest unused spare of its function within 15 um of the
nets it joins, and each inverter as the one with the least estimated wire
delay through it (an INVx4 where the net is long). A new flip-flop goes in
front of the nearest flop of a chain of 459 whose scan input net stays at or
below M4, so its SI joins that net, its QN drives that flop's SI, and its SE
joins that flop's scan enable net. The two new flip-flops take different
chains. The committed fix map lists every used spare with the net on each
pin, every pin that moves, and every net that is made, gains or loses a pin,
with the tie nets of the groups that gave spares. Its 16 nets are the bound
on ``nets_rerouted``.

=====================  ============  =========================================
Spare                  Function      Role
=====================  ============  =========================================
``spare_g52_sdff_0``   SDFHx1        ``to_fabric``, chain 2
``spare_g53_sdff_0``   SDFHx1        ``close_to_fabric``, chain 4
``spare_g23_inv4_0``   INVx4         Q of ``to_fabric`` for ``close_to_fabric``
``spare_g64_and2_0``   AND2x2        the rectified final-pass flag
=====================  ============  =========================================

The setup registers stand in the west of the ingress and the close
registers 55 um east of them, so the net from the INVx4 to
``close_to_fabric`` runs 51 um, beyond the gate distance of the plan. Its
estimate at the wire model is 17 ps with the INVx4 driving it, and the path
is register to register. After the fix, ``stride_log16[1]`` of the sequencer
is 15.15 um from the nearest unused AND2, beyond the 15 um of the plan, and
every other listed register keeps every function within its distance.

Routing and layers
^^^^^^^^^^^^^^^^^^

``flow/eco_to_fabric.tcl`` moves the map's pins in the database of
``12_spares``. ``flow/splice_fix.py`` then trims the wiring of each net that
lost a pin, back to the nearest junction or remaining pin. The new branches
and made nets are routed on M2 to M4 in a scratch database read from that
DEF (``flow/fix_route.tcl``), where every other net is held as special
wiring and the changed nets keep their old wiring as regular wire, so the
router adds a branch and redraws nothing. The splice copies only the new
wiring back, and fails if the old wiring of any net other than a tie net
moved or new wiring leaves M2 to M4. Every tie cell stays, and no fill
changes. The fix changes M2 to M4 and V1 to V3, because the tie branches of
the used spares reach M4. From V4 up nothing may change, and the stage fails
otherwise.

A clock leaf net gains only a branch to the new flip-flop's CLK pin, which
stands 13.5 and 9.8 um from the nearest sink of its leaf. The clock tree keeps its buffers and
places, so insertion delay and skew stay those of release 1.2.

Timing exceptions
-----------------

There are none in the sign-off constraints of either mode. Sign-off times
``scan_en`` in shift mode, where it is free, from its 2.5 ns budget to the
SE pins of the scan flip-flops and clock gates and to the SRAM enables
(the enable AND NOT ``scan_en`` in the bank and table wrappers), for setup
at SS and hold at FF and SS. The layout flow times it as a multicycle path
of four cycles for setup and three for hold, because it is held at 0 in
functional mode and has half of the 5 ns shift period. Four functional
cycles leave 2,712 - 340 = 2,372 ps after its budget (2,500 - 340 = 2,160 ps
for the 1.6 GHz grade), which is less than the 2,500 ps that shift mode
allows, so the flow's bound is the tighter one.

The 1.6 GHz grade
-----------------

Release 2.0 is the same block with release 1.3's function at 625 ps
(1.6 GHz at SS, 0.63 V, 100 C), in release 1.3's place on the die. The
outline, macro places, pins and their order, and the power grid on M8 and
M9 with its feed points are those of the 678 ps design. The standard cells,
the clock tree and the wiring up to M7 are the grade's own. Every target of
this specification holds for the grade, with the functional period, the
cell count limit (110,000) and the outline limit as the grade's own limits
give them. The grade's RTL is release 1.3's patched copy with the patch in
``grade/fast``, and its constraints are the 678 ps modes at 625 ps
(``constraints/fast_*.sdc``).

We took release 1.3's RTL through placement and the clock tree at 625 ps
first, and sorted every failing endpoint by path class. Each change below
answers one of those classes. The trial's table and paths are in the run
record of the trial.

=============================================  ===========  =================================
Class at the clock tree (release 1.3's RTL)    Worst, ps    Change in the grade
=============================================  ===========  =================================
lane product, reduction and correction (366)   -33.8        halving moved, synthesis effort
twiddle combining multiply (25)                -15.9        synthesis effort
bank read into the crossbar (4)                -5.0         side registers, loop of 12
bank read into the emitter (2)                 -1.4         side registers, same latency
out_ready to the emitter's enables (2)         -15.7        no gate enable on out_ready
=============================================  ===========  =================================

Outline and cell budget
^^^^^^^^^^^^^^^^^^^^^^^

The floorplan stage takes the die and core as settings for the grade
(``DIE_AREA`` 0 0 274.59 212.22, ``CORE_AREA`` 2.16 2.16 272.43 210.06),
because a netlist only 10 um2 larger than release 1.3's would add a row. The
core holds 56,189.1 um2, of which the macros take 27,706.6 um2. Starting
utilization must stay within 60 to 64%, so the synthesized cells may take
6,006.9 to 8,254.4 um2.

==========================================  ============  ==============
Netlist                                     Cells, um2    Utilization
==========================================  ============  ==============
release 1.3, 678 ps                         7,120.5       62.0%
release 1.3's RTL at 625 ps (trial)         7,131.7       62.0%
the grade                                   7,268.1       62.2%
==========================================  ============  ==============

The grade adds 785 registers: 512 side registers in the crossbar, 256 in
the emitter's split first stage, and 17 for the halving flag, the wider rank
gap and the side stage's control. A register at every bank's output
(16 x 256 flops, about 1,200 um2 with their gates) would not fit.

Loop pipeline of the grade
^^^^^^^^^^^^^^^^^^^^^^^^^^

A register after each side's eight-bank mux gives the SRAM read and the mux
a cycle of their own, and the wire across the twiddle tables to the operand
registers the next. That uses the loop's one free cycle. Edges are counted
as in the loop pipeline of the 678 ps design.

=======  =====================================================================
Edge     Event
=======  =====================================================================
0        bank samples the upper word's address
1        upper word in the side registers, bank samples the lower word's
         address
2        upper word in the operand registers, lower word in the side
         registers
3        lower word in the operand registers
4        sum and difference of columns 0 to 3 registered
5        the same for columns 4 to 7
5..10    product (3 stages), reduction (2) and correction (1) of columns 0
         to 3, one edge later for columns 4 to 7
11       upper word complete in the assembly register
12       bank samples the upper word's write
13       bank samples the lower word's write, 12 edges after its read
=======  =====================================================================

The sequencer issues reads six cycles after its walk instead of seven, so
the twiddle still reaches the lanes one cycle after the operands, and
write-backs follow the reads by 12 cycles. The bank's loop assertion checks
12.

Rank and buffer boundaries of the grade
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With a loop of 12 a single-block buffer needs 4 idle cycles at each rank
boundary (L - 8), and the colliding start gaps move from 1 and 2 to 2 and 3.
The rank gap counter widens from 2 to 3 bits, since a constant of 4 would
truncate to 0 and read rows before their write-back, and a buffer that is
not closed in time starts 13 idle cycles after the last read of the one
before, past its last write-back. The schedule model checks both loops over
every gap from 0 to 16 and every pair of consecutive buffers with B from 1
to 32 (``make schedule``).

=========================================  =============  =============
Schedule model                             loop of 11     loop of 12
=========================================  =============  =============
idle cycles at a rank boundary, B = 1      3              4
clean start gaps                           0, 3 to 16     0, 1, 4 to 16
colliding start gaps (all 1,024 pairs)     1, 2           2, 3
start gap when not closed in time          12             13
=========================================  =============  =============

Throughput of the grade
^^^^^^^^^^^^^^^^^^^^^^^

=========================  ===============  ===============  ===============
Cycles per 16 x 8 block    678 ps, 1 beat   625 ps, 1 beat   625 ps, 1 beat
                           a cycle          a cycle          in 2 cycles
=========================  ===============  ===============  ===============
B = 32, one group of 256   64.0             64.0             64.3
B = 32, 32 groups of 8     64.0             64.0             64.3
B = 1, one group of 8      73.0             76.0             82.5
=========================  ===============  ===============  ===============

The figures are measured as those of the 678 ps design, on the grade's RTL
(run ``throughput-rates-1``). With one block a buffer and one beat every two
cycles, the grade's buffers take 76, 88, 76 and 90 cycles in turn, so the
window of six buffers gives 82.3 or 82.7 with the two phases of
``out_ready``, and 82.5 over every four buffers.

A block still takes 64 cycles in steady state, so the grade moves 8.5%
more blocks a second than the 678 ps design. A single-block buffer takes 3
cycles more, one at each of its three rank boundaries.

Halving in the inverse transform
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lane's first stage no longer halves. The sum is halved on its first
step down the delay line, and the difference is halved by the twiddle: for
an inverse buffer the twiddle unit broadcasts w/2 mod p instead of w, and
the Montgomery product of the difference with it equals the product of the
halved difference with w. Both results are the same canonical values as
before. The inverse flag follows each exponent through the table reads and
the multiply, nine cycles from the exponent to the product.

Output register and out_ready
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At 625 ps a gate's enable has about 200 to 270 ps after out_ready, not the
335 ps that the port budget leaves, because the gate's clock pin sees the
clock before the registers' mean arrival from which the budget counts. In
the trial the skid gates' enables missed by 15.7 ps. In the grade no gate
enable depends on out_ready. A skid entry's gate opens whenever a beat
arrives and the entry is the free one at the write pointer, and the beat
counts as pushed only if it can't go straight to the output register. The
output data register runs on the free clock and holds its word through a
multiplexer, and synthesis is told not to turn that multiplexer into a
gate. The path then ends at the data pins of the output register, with
625 - 20 - 270 ps less the flop's setup for the buffer tree and the mux.

Grants and takes
^^^^^^^^^^^^^^^^

The ingress computes its fill grant, and each bank its fill take, from the
same compute and drain requests in the same cycle, and the emitter's drain
grant and the banks' drain takes likewise. A register on a request between
them would let a bank refuse a beat that its requester counts as written.
The grade adds no stage there, and two assertions at the top hold the fill
grant equal to the OR of the sixteen fill takes and the drain grant equal to
the OR of the drain takes.

Spare cells of the grade
^^^^^^^^^^^^^^^^^^^^^^^^

The grade's spares follow release 1.2's plan on the grade's netlist and its
Vt-recovered layout, with the emitter's side words left out as data words
(``grade/fast/spare_plan.json``). The wire budget gives the same distances
there (15.3 um for gate groups and 25.4 um for flop groups, against the
plan's 15 and 25 um). The stage is ``12_spares`` in the grade's layout
folder, and it is the grade's final database.

One rule is added. Two emitter tag registers above the twiddle tables
(``u_emitter.stage_one_dest`` and ``stage_one_valid``) stand among the side
registers of the north banks, and before any spare is placed the nearest
free, reachable run of 25 sites is 27.6 and 26.7 um from them. No group can
serve them within 25 um without moving cells of the routed layout. The plan
therefore lets a register that no free place within a kind's distance can
serve take a group at the nearest places, provided that the wire there, by
the plan's own wire model, costs at most half the register's setup slack at
SS. The other half stays for the fix's own logic. The plan records the
reach, the wire and the slack in the spare map, and the spare check holds
the layout to them.

========================================  ========  ========  ==============
Register served beyond the distance       Reach     Wire      Setup slack
========================================  ========  ========  ==============
``u_emitter.stage_one_dest``              27.6 um   32.7 ps   353.6 ps
``u_emitter.stage_one_valid``             28.2 um   33.4 ps   254.8 ps
========================================  ========  ========  ==============

The plan places 867 cells in 85 groups: 51 gate groups (46 on the grid, 2
to cover, 3 thin) and 34 flop groups (28 on the grid, 1 to cover, 2 beyond
the distance, 3 thin), 1.28% of the 67,843 placed cells. Every listed
register has a gate of each function within 14.3 um and a spare
flip-flop's inverter within 23.8 um, and every one but the two above has a
spare flip-flop within 25 um. The groups sit on fill alone and only their
85 tie nets are routed, as in release 1.2.
