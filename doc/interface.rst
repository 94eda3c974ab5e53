Garcinia-NTT interface
======================

Garcinia-NTT takes groups of 16 rows from the memory fabric on a 256-bit
valid/ready stream, applies one radix-16 pass of a number-theoretic transform
over the BabyBear field to every column, and returns the rows on a second
256-bit stream, to the fabric or to the Merkle hash engine. This page gives
what is seen at the ports. The arithmetic and the internal schedule are in the
Garcinia-NTT specification.

Ports
-----

All ports are synchronous to the rising edge of ``clk``. Every input is
sampled by a flip-flop at the pin and every output comes from a flip-flop,
except ``out_ready``, which drives the load enable of the egress register
directly.

================  =====  =====  =============================================
Port              Dir    Width  Meaning
================  =====  =====  =============================================
clk               in     1      core clock, 678 ps
rst_n             in     1      synchronous reset, active low
in_valid          in     1      ingress beat valid
in_ready          out    1      ingress beat accepted when both are high
in_type           in     1      0 data, 1 configuration
in_data           in     256    beat payload
in_error          out    1      sticky protocol error, cleared by reset or
                                 an error clear
out_valid         out    1      egress beat valid
out_ready         in     1      egress beat taken when both are high
out_data          out    256    eight columns of one row
out_dest          out    1      1 hash engine (final pass), 0 fabric
out_last          out    1      last beat of a group
scan_en           in     1      scan shift enable, 0 in functional mode
scan_in           in     20     scan chain inputs
scan_out          out    20     scan chain outputs
================  =====  =====  =============================================

A beat is transferred at a rising edge where valid and ready are both high.
A sender must not withdraw or change a beat that is valid and not yet taken.
The block follows the same rule on the egress side.

Elements
--------

An element is a 32-bit word in Montgomery form, ``x * 2^32 mod p`` with
``p = 0x78000001``. Every element that the block emits is in ``[0, p)``.
Elements that the host sends must also be in ``[0, p)``; the result of any
other value is undefined. Column ``c`` of a beat (0 to 7) is in bits
``32c+31 .. 32c``.

Configuration beats
-------------------

A beat with ``in_type = 1`` is a configuration beat. Bits 3 to 0 give the
operation. Fields not listed are ignored.

Pass setup (operation 0)
^^^^^^^^^^^^^^^^^^^^^^^^

=========  =======================  =========================================
Bits       Field                    Values
=========  =======================  =========================================
3:0        operation                0
7:4        ``log16_length``         2 to 5 (length N = 16^log16_length)
8          ``inverse``              0 forward, 1 inverse
9          ``to_fabric``            0 final pass to the hash engine, 1 every
                                    pass to the fabric (release 1.3)
20:16      ``column_blocks_m1``     column count C = 8 * (value + 1)
26:24      ``pass_index``           0 to log16_length - 1
47:32      ``first_group``          index of the first group that follows
80:64      ``group_count``          number of groups that follow, at least 1
=========  =======================  =========================================

A setup is valid when ``log16_length`` is 2 to 5, ``pass_index`` is below
``log16_length``, ``group_count`` is at least 1, and ``first_group +
group_count`` is at most N/16. A valid setup applies to the next
``group_count`` groups, which take the indices ``first_group``,
``first_group + 1`` and so on. It replaces any earlier setup, including one
whose groups have not all arrived.

``to_fabric`` chooses where the groups of the setup leave. With 0, a group
of the final pass (``pass_index = log16_length - 1``) leaves with
``out_dest = 1``, for the Merkle hash engine, and a group of an earlier pass
with ``out_dest = 0``. With 1, every group of the setup leaves with
``out_dest = 0``, final pass included, for a transform whose result goes
back to memory (an inverse transform, or a forward transform for a
product). The bit never changes ``out_data``, ``out_last`` or the order of
the beats, and it applies to the forward and the inverse direction alike.
It is part of the setup like the other fields: a closed buffer keeps the
value of the setup that it was filled under, however it was closed (by a
later setup or table write, because it was full, or at the last group of
its setup), and every beat of its groups carries the ``out_dest`` of that
value while it drains, whatever setup arrives meanwhile. An invalid setup
leaves the earlier setup's value in force, an error clear never changes it,
and after reset no setup is in force, so the next valid setup sets it.
Release 1.2 and earlier ignore bit 9 and behave as with 0, so a host that
writes 0 there sees their behaviour.

Table write (operation 1)
^^^^^^^^^^^^^^^^^^^^^^^^^

=========  ================  ==============================================
Bits       Field             Values
=========  ================  ==============================================
3:0        operation         1
4          ``table``         0 low table, 1 high table
15:8       ``word``          word address, 0 to 255
255:128    ``entries``       four elements, entry e in bits 128+32e+31 .. 128+32e
=========  ================  ==============================================

A table write taken while no buffer holds groups that have not finished
compute (none is filling, closed or in compute) is in force at most 8 cycles
after the edge that takes it. Otherwise it waits, as the table of outcomes
below says, and it is applied no later than the edge at which ``out_valid``
rises with the first beat of the last buffer closed before it. A reset inside
that time may drop it.

Word ``a`` of the low table holds ``w^k`` for ``k = 4a`` to ``4a+3``, and
word ``a`` of the high table holds ``w^(1024k)`` for the same ``k``, where
``w`` is the primitive 2^20-th root of unity that the host has chosen, all in
Montgomery form. The host loads all 512 words once after power-up and again
after any scan session. The tables keep their contents through reset.

Error clear (operation 2)
^^^^^^^^^^^^^^^^^^^^^^^^^

=========  ================  ==============================================
Bits       Field             Values
=========  ================  ==============================================
3:0        operation         2
=========  ================  ==============================================

Every other bit is ignored. An error clear lets the host clear ``in_error``
between groups without a reset, which would drop the groups in flight.

An error clear is taken and queued like any other beat. It takes a transfer
and a place in the input queue, and it is judged in order with the beats
around it. Judged between groups, it sets ``in_error`` to 0. It never closes
a buffer and never changes the setup, the group counter or the tables, so a
buffer that is being filled goes on filling with the next data beat.
Inside a group it is a configuration beat inside a group, which is dropped
with ``in_error`` set.

``in_error`` follows the order in which beats are judged. A faulty beat
taken before the clear is judged before it, so the clear removes that error,
and ``in_error`` may be 1 for a few cycles in between. A faulty beat taken
after the clear sets ``in_error`` again, possibly after only one cycle at 0.
Reset wins over both, and a faulty beat wins over a clear in the same cycle,
although the two can't be judged together.

When the clear is taken with nothing waiting ahead of it (the input queue
and the fill request empty, and no buffer closing), ``in_error`` is 0 no
later than 4 edges after the edge that takes it, unless a faulty beat taken
after it has been judged by then. Behind other beats it is judged once they
have been. Behind a waiting table write it is judged in the cycle in which
the write is applied, and ``in_error`` keeps its value until then, so it is
0 no later than 4 edges after the edge at which ``out_valid`` rises with the
first beat of the last buffer closed before the write.

Operations 3 to 15 are invalid. Release 1.0 of the block lacks the error
clear and takes operation 2 as an invalid operation.

Data beats
----------

A beat with ``in_type = 0`` is a data beat. A group of C columns arrives row
by row, rows 0 to 15, each row as C/8 beats in ascending column order. The
first beat of row q carries columns 0 to 7 of row q. A group is complete after
16 * C/8 beats.

Row q of group g in pass s of a transform of length N holds, in each column,
the element at index

``i(g, q) = b * (N / 16^s) + j + q * (N / 16^(s+1))``, with
``g = b * (N / 16^(s+1)) + j`` and ``0 <= j < N / 16^(s+1)``.

Egress beats
------------

The engine returns each group it received, in the order received, as soon as
it has been computed. A group of C columns leaves as C/8 column blocks in
ascending order, and each block as 16 beats, one row per beat, in bit-reversed
row order: beat m of a block carries row ``q = bitrev4(m)``, so the rows come
as 0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15.

==========  =================================================================
Field       Value
==========  =================================================================
out_data    columns 8k to 8k+7 of row q after the pass, for block k
out_dest    1 if the group's setup had ``pass_index = log16_length - 1``
            and ``to_fabric = 0``, else 0
out_last    1 on the last beat of the group's last block
==========  =================================================================

The fabric stores each returned row in place: beat m of group g goes back to
element index ``i(g, bitrev4(m))``. After the final pass, element index i
holds ``X[bitrev_L(i)]``, where L = log2 N and X is the transform. Beat m of
final group g therefore carries ``X[m * N/16 + bitrev_(L-4)(g)]``. For
example, with N = 256, beat 1 of group 1 carries X[24].

The forward direction computes ``X[k] = sum x[i] * w_N^(i*k)`` with
``w_N = w^(2^20 / N)``. The inverse direction computes
``x[i] = N^-1 * sum X[k] * w_N^(-i*k)`` from input in natural order, with the
same output placement. To invert a forward result, the host first returns it
to natural order.

Hash-engine pin order
^^^^^^^^^^^^^^^^^^^^^

The egress pins lie on the middle of the east edge, from north to south:
``out_valid``, ``out_ready``, ``out_last``, ``out_dest``, then
``out_data[255]`` down to ``out_data[0]``. The ingress pins lie on the middle
of the west edge, from north to south: ``in_valid``, ``in_ready``,
``in_type``, ``in_error``, then ``in_data[255]`` down to ``in_data[0]``.
``clk`` is at the northwest corner, ``rst_n``, ``scan_en`` and ``scan_in`` on
the north edge, and ``scan_out`` on the south edge.

Buffers and ordering
--------------------

The engine has two buffers of 256 columns. A buffer takes floor(256/C) whole
groups of one setup. It is closed for compute when it is full, when the last
group of its setup has arrived, or when a valid pass setup or table write
arrives after some of its groups. Buffers are computed and returned in the order they
were filled.

The outcomes where two requests meet on one resource:

==================================  =========================================
Case                                Outcome
==================================  =========================================
Compute, drain and fill at a bank   compute first, then drain, then fill; a
                                    waiting drain or fill takes a later cycle
                                    and only its timing is seen at the ports
Drain and refill of one buffer      the buffer is refilled only after its
                                    last word has been read for egress
Table write against twiddle reads   the write waits until every buffer
                                    closed before it has finished compute;
                                    beats behind it wait in the queue, so
                                    ``in_ready`` falls once the queue is
                                    full; groups before the write use the
                                    old values, groups after it the new ones
Pass setup against buffers          a valid setup closes the buffer being
                                    filled and is taken at once; every closed
                                    buffer keeps the setup that it was filled
                                    under
Setup with another ``to_fabric``    the buffer that it closes keeps the
closing a buffer                    earlier setup's bit; the new bit applies
                                    from the next group on
Setup arriving while a buffer       the draining buffer's beats keep the
drains                              ``out_dest`` of the bit it was filled
                                    under; the new bit reaches only groups
                                    taken after the setup
Configuration inside a group        dropped, ``in_error`` set; the group goes
                                    on and completes
Data beyond the group count         dropped, ``in_error`` set (also data
                                    before the first valid setup)
Invalid setup or operation          dropped, ``in_error`` set; the earlier
                                    setup stays in force (operations 3 to 15)
Error clear between groups          ``in_error`` set to 0; no buffer closes
                                    and the setup, the group count and the
                                    tables stay as they were
Error clear inside a group          dropped, ``in_error`` set, as any
                                    configuration inside a group
Error clear and faulty beats        judged in the order taken: a faulty beat
                                    taken before the clear is cleared by it,
                                    one taken after it sets ``in_error``
                                    again
Error clear behind a table write    judged once the write has been applied;
                                    ``in_error`` keeps its value until then
Two errors in one beat              one error, ``in_error`` is a flag
==================================  =========================================

A dropped beat is still taken (``in_valid`` and ``in_ready`` both high).
After reset, and after each error clear has been judged, ``in_error`` is 0
up to and including the edge that takes the next faulty beat, and 1 no later
than 4 edges after it when nothing waits ahead of the beat. A faulty beat
that waits in the input queue behind a table write, data beyond the group
count included, is judged when the write has been applied. Release 1.0 drops
such a data beat at once, while the write still waits, so there it sets
``in_error`` early, and the queue does not fill with such beats.
``in_data`` and ``in_type`` are ignored while ``in_valid`` is low.

When nothing is queued and no buffer is closed or in compute, ``in_ready`` is
1. It falls while the input queue is full, which happens when both buffers
are busy or a table write is waiting. It also falls for a cycle or two while
a fill waits for a bank that compute or drain uses. The queue holds three beats,
so up to three beats are taken behind a waiting write before ``in_ready``
falls.

Throughput
----------

A buffer of B column blocks takes 64B cycles of compute, one 16-row, 8-column
block every 64 cycles. While one buffer is computed, the other is drained
(16B egress beats) and then refilled (16B ingress beats). Full throughput
therefore needs the drain and the refill together to fit in about 64B
cycles. With ports that move one beat every cycle this holds with half of
the compute time to spare. A fabric that moves one beat every two cycles on
each port leaves no margin and falls short by about 9 cycles at every buffer
of 32 blocks (64.3 cycles a block in simulation, run ``throughput-rates-1``),
so the sustained rate that the block needs on each port is at least one beat
every two cycles, in bursts of 16B beats, with ready and valid high most of
that time.

Reset
-----

``rst_n`` is sampled by a flip-flop at the pin and reaches the control logic
one cycle later. Its minimum length is 4 cycles (four rising edges that
sample it low). Number the edges so that edge L is the first to sample
``rst_n`` low and edge H the first to sample it high again.

=======================================  ====================================
Edges                                    What is seen
=======================================  ====================================
L and L+1                                transfers may still complete; an
                                         ingress beat taken there is
                                         discarded, an egress beat taken
                                         there counts as delivered
L+2 up to H+2                            no transfer completes:
                                         ``in_ready = 0`` and
                                         ``out_valid = 0`` after edge L+1
after edge L+2                           ``in_error = 0``
after edge H+2                           ``in_ready`` may rise; it is high
                                         after edge H+3 at the latest
=======================================  ====================================

After reset no setup is in force, both buffers are empty, and every beat
not judged by edge L+1 is dropped. A reset during a drain ends it: the
beats of that buffer that have not been taken are lost, and the first group
after reset takes ``out_dest`` from the setup that follows the reset alone
(with ``to_fabric = 0`` there, a final pass leaves with ``out_dest = 1``
whatever the setup before the reset said). A table write that has not been applied
by edge L+1 is dropped too. The host can't see from the ports whether a
waiting write was applied before the reset, so it sends such a write again. The tables and
the bank contents are kept. Every group in flight is lost. A beat offered in
the first cycle after reset is taken as soon as ``in_ready`` rises. An error
clear taken then changes nothing that is seen, since ``in_error`` is already
0.

Scan
----

In shift mode ``scan_en = 1`` and ``clk`` runs at 5 ns. The 20 chains run
from ``scan_in[n]`` to ``scan_out[n]``. Every memory enable is held off while
``scan_en`` is high, so shift never writes a table or bank, but capture cycles
run functional logic from scanned state and can. A scan session therefore
leaves both tables and all bank contents undefined. The host resets the block
and reloads the tables afterwards. In functional mode ``scan_en`` is 0 and
``scan_out`` has no meaning.
