Garcinia-NTT design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each finding below names its failing case, the fix taken, and the test or run
that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Full buffer (256 columns, B = 32) with a pair-major walk keeps both
       banks of a pair busy from cycle 11 to 63, while the drain needs all 16
       banks every 16 beats. A cycle model gave 72.8 to 81.6 cycles per
       block against 64.
     - high
     - Column blocks are walked outside pairs within a rank, so every bank is
       read once and written once in 16 cycles and drain and refill finish
       in about half the compute time.
     - Workload run at 256 and 8 columns with the throughput goal, schedule
       model
   * - With the ascending pair order, rank-3 write-backs of one buffer meet
       rank-0 reads of the next on one bank (bank 10 at cycle 78 after a
       B = 1 buffer), and a drain could read rows before their last
       write-back.
     - high
     - Rank 0 uses the pair order 0, 1, 3, 2, 4, 5, 6, 7. A buffer with B = 1
       inserts 3 idle cycles at each rank boundary. Drain starts after the
       last write-back.
     - RTL assertions on every bank port, schedule model, bench runs of
       one-group setups back to back and of mixed column counts
   * - Two lanes take the eight columns of a word over four cycles, so a
       7-stage lane writes back 13 cycles after the read.
     - medium
     - Four lanes are the design point. A 2-lane build needs a lane of at
       most 6 stages and is made only if 4 lanes exceed sign-off capacity.
     - Trial synthesis record, loop assertion
   * - With out_ready only sampled into a flop, the output register can't
       know at an edge whether its beat was taken, so a beat is duplicated
       or lost, or valid must drop after every beat.
     - medium
     - out_ready drives the output register's load enable directly, with a
       skid entry behind it, on a budget of 388 ps.
     - Bench runs with random out_ready, checking every beat once and in
       order
   * - Shift holds the SRAM enables off, but a capture cycle runs functional
       logic from scanned-in state and can write a table word, which reset
       does not repair.
     - medium
     - Enables stay forced off in shift. The specification states that a
       scan session leaves tables and banks undefined and the host reloads
       the tables.
     - Scan shift simulation checking that every SRAM enable stays low,
       interface section Scan
   * - Eight banks and four channels in one row need 298 to 314 um, but 62%
       utilization at 1.3:1 gives a core near 280 to 285 um wide.
     - high
     - Three bank pairs along each long edge and two pairs upright in the
       central band, west and east of the lanes.
     - Floorplan script and the floorplan target check in CI
   * - From the northwest corner to the far banks is about 265 um of trunk
       and 230 um of tree, which RVT buffers and an ICGx1 take about 410 to
       460 ps to cover at SS.
     - high
     - SLVT clock buffers and gates, a trunk on M6 and M7 with a
       double-width rule, kept out of the Vt swap.
     - Own insertion and skew script on the final layout over all sinks,
       SRAM clock pins included
   * - The cell limit of 170,000 lets a netlist of up to 255,000 cells pass
       the size check, beyond what sign-off can run here, and no limit
       bounds clock latency or skew.
     - medium
     - No change to the limits. The first synthesis is held to the machine's
       capacity by the lanes rule, and the project's own clock script
       measures latency and skew over every sink.
     - Trial synthesis record, own clock script

Second review
-------------

Four more cases were found by reading the plan and the requirements. Each
was settled in the specification before the RTL was written, and each has a
test or model run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A buffer whose compute starts one or two cycles after the last read
       of the buffer before, because ingress closed it late, reads rows 9
       and 11 (gap 1) or row 8 (gap 2) in the cycles of their write-backs.
       Full-rate tests start with gap 0 and pass.
     - high
     - A buffer starts with gap 0 or only after the last write-back of the
       buffer before (gap 12 or more). The schedule model shows gaps 0 and
       3 to 16 clean and 1 and 2 colliding for every pair of buffers.
     - Schedule model over every gap from 0 to 16, RTL assertion that no
       bank port sees two accesses in one cycle, bench runs with random
       ingress gaps and one-group setups
   * - A table write between groups of one buffer is applied at once, so
       the groups before it are computed with the new twiddles.
     - high
     - A table write closes the buffer being filled and waits until every
       buffer closed before it has finished compute. Groups before the
       write use the old table and groups after it the new one.
     - Bench run ``tables`` (writes during compute, a reload with another
       root and back), stream model
   * - With ports moving one beat every four cycles, fill, compute and
       drain of a full buffer take 2,048 cycles each, so two buffers give
       at best 96 cycles per block.
     - medium
     - The specification states that drain and refill of one buffer must
       fit in its partner's compute time, which needs close to one beat a
       cycle on each port during those bursts, and gives the figures.
     - Schedule model (64.0 cycles per block at one beat a cycle, 66.4 to
       67.6 at one beat every two), workload run at full rate
   * - The order in which the fabric stores intermediate beats was open,
       so beat 1 of final group 1 at N = 256 could be X[24] or X[17], and
       a fabric and hash engine that read the plan differently disagree.
     - medium
     - The interface fixes in-place storage: beat m of group g goes back to
       element i(g, bitrev4(m)), and after the final pass element i holds
       X[bitrev_L(i)].
     - Bench runs ``multipass`` (forward and inverse at 2^8 and 2^12 against
       a direct NTT), model self-test at 2^8, 2^12 and 2^16

Floorplan change
----------------

The first detailed layouts changed the plan's floorplan. The change was
reviewed again against the requirements by working cases through it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Mirrored bank pairs in the edge rows put the pins of two banks (about
       1,040 wires) into one 12 um channel. The global route of the placed
       design failed with 525 gcell edges short of tracks and a peak of 165%
       at the channel mouths.
     - high
     - Every bank of an edge row faces east, so each of the six gaps of
       11.8 um is the channel of one bank. The global route of the same
       netlist then completed.
     - Run record Bank pin channels, floorplan target check
   * - The twiddle tables stand back to back in the band's middle column,
       84 of its 114 um tall. At a cut through them the band offers about
       2,535 horizontal tracks, and at least 2,572 nets crossed it, most of
       them bank read data on their way to flat 16:1 muxes.
     - medium
     - The crossbar and the drain mux reduce the eight banks on each side
       to one word before it crosses, in mux modules that synthesis keeps
       whole.
     - Detailed route of the full design (runs table)
   * - Rounding each edge-row origin down left the whole remainder in the
       last channel, 12.16 um against the plan's 8 to 12 um, and the target
       check did not test the last channel.
     - low
     - Every bank steps east by the same whole number of grid pitches
       (11.68 um channels) and the row starts far enough east that the last
       channel is 11.52 um. The check holds every channel, the last one too,
       to the range.
     - Floorplan target check
   * - ``clk``, ``rst_n`` and ``scan_en`` stand on the north edge over bank
       0, about 50 um from the nearest row, so their first registers are not
       at the pins.
     - low
     - No change. The clock must enter at the northwest corner, and
       ``rst_n`` and ``scan_en`` keep over 300 ps of slack on that distance.
     - Sign-off timing of both modes
