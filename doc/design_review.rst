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

Error clear (release 1.1)
-------------------------

Release 1.1 adds configuration operation 2, which clears ``in_error``
between groups. The change was reviewed by working cases through the
requirements, the interface and the specification with the change alone,
through the input queue, the group counter, reset and the wait of a table
write. One more case, the last row, was found while the patch was written.
Every fix below is in the interface or the specification, except the last,
which is in the patch.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A setup of two groups of 8 columns, group 0 sent, then a table write.
       The write is taken while no buffer is closed or in compute, so the
       interface put it in force within 8 cycles, but it closes the filling
       buffer and must wait for that buffer's compute.
     - medium
     - The 8-cycle rule now holds only when no buffer holds groups that have
       not finished compute (none filling, closed or in compute). Otherwise
       the write waits, and it is applied no later than the edge at which
       ``out_valid`` rises with the first beat of the last buffer closed
       before it.
     - Bench run ``tables`` (a write that closes an open buffer), run
       ``errors`` (``judged_behind_table_write`` with one and two full
       buffers closed ahead)
   * - The specification judged a data beat only when "the buffer being
       filled is empty", which read literally never takes beat 1 of a
       group, and it named a "fill request stage" beside the request stage
       where a table write waits.
     - medium
     - The specification says that the buffer must be open for filling
       (empty or filling) and that one request stage holds either a data
       beat or a waiting table write, so data waits behind a write.
     - Every bench run with more than one beat a group
   * - A clear taken right after the last beat of a buffer waits for that
       beat's bank write and for the close, so "judged in the cycle after
       edge E+1" does not hold, and the 4-edge bound had no stated
       condition.
     - medium
     - The bound holds when nothing waits ahead of the clear (queue and
       request stage empty, no close on its way). The specification gives
       the extra edges behind the last beat of a buffer.
     - Bench run ``errors`` (``clear_after_error`` for each kind of error,
       ``clear_back_to_back``)
   * - Nothing bounded the clear behind a waiting table write or behind
       other beats, since "applied" is not seen at the ports.
     - medium
     - The interface bounds it from a port event: ``in_error`` is 0 no
       later than 4 edges after ``out_valid`` rises with the first beat of
       the last buffer closed before the write.
     - Bench run ``errors`` (``judged_behind_table_write``: the flag still
       1 a thousand cycles into the wait, 0 within 4 edges of the bound)
   * - The table of outcomes said that a waiting table write holds
       ``in_ready`` low, while the text said that ``in_ready`` falls only
       when the queue is full.
     - medium
     - The row now says that beats behind the write fill the queue, and up
       to three are taken before ``in_ready`` falls.
     - Bench run ``tables`` (beats queued behind a waiting write)
   * - A reset while a table write waits or beats are queued: the edge up to
       which they still take effect was not stated, and the host could not
       know whether the write was applied.
     - medium
     - The interface states that every beat not judged by edge L+1 is
       dropped, a write not applied by then too, and that the host sends
       such a write again.
     - Bench runs ``reset`` (resets of minimum length in mid-traffic)
   * - Release 1.0 drops data beyond the group count at once behind a
       waiting write, so its queue does not fill with such beats; only its
       early ``in_error`` was stated.
     - low
     - The interface states both differences.
     - Bench run ``errors`` (``judged_behind_table_write`` with a data
       beat beyond the group count)
   * - A faulty beat and a clear back to back: the row "leaves in_error at
       0" read as though the flag never rose, and after a clear followed by
       a faulty beat the flag may be 0 for one cycle only, against "0 no
       later than 4 edges".
     - low
     - The interface says that ``in_error`` follows the order in which
       beats are judged, allows the pulse in both orders, and restarts the
       sticky rule at each clear.
     - Bench run ``errors`` (``clear_back_to_back``, and the sticky-flag
       monitor of every run)
   * - "Setting wins over clearing" could be read as a faulty beat winning
       over reset.
     - low
     - Reset wins over both, and a faulty beat over a clear.
     - Bench runs ``reset``
   * - A data beat beyond the group count behind a waiting table write is
       dropped at once and sets ``in_error`` before the write is applied,
       against the interface's rule that such a beat is judged when the
       write has been applied.
     - medium
     - The patch holds that drop while a table write waits in the request
       stage.
     - Bench run ``errors`` (``judged_behind_table_write`` with a data
       beat beyond the group count)

Spare cells (release 1.2)
-------------------------

The spare plan was read against the requirements and the project as it
stood, by cases through the scan checks, the clock tree, the frozen check of
sign-off and the free sites beside the control registers. Each case below
has its fix and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A spare scan flip-flop is on no chain, so the floorplan and scan
       target check and the scan netlist check fail (9,186 of 9,215 scan
       flops on a chain, and the spares' SE not from ``scan_en``).
     - high
     - Both checks leave cells with the spare prefix out of the chain count
       and the scan enable rule, and require every input of such a cell on
       a net from a spare tie cell.
     - ``make check-spares``, ``make scan-check`` on ``12_spares``, and
       ``make check-spares-faults``, where both checks fail on a spare taken
       off its tie net, a loaded spare output and a spare moved beyond its
       distance
   * - A fix clocks a spare flip-flop from the nearest clock-gate output,
       the read pointer's gate beside the group counter, so the new register
       loads only while that gate is enabled.
     - high
     - The specification chooses the leaf net by the clock root that the
       register needs (ungated tree or the gate with its enable), never by
       place, and gives the longest wire to an ungated leaf (35.0 um) and
       its effect on skew.
     - Specification, section Spare cells; the wire is reported by
       ``flow/spare_plan.py`` from the routed netlist
   * - The frozen check counts added flip-flops against ``clock_tree`` and
       added gates against ``logic``, so the spare layout fails it.
     - medium
     - ``except = ["spare_*"]`` with its reason. The frozen check was run
       once on the spare layout without the ``except``: ``clock_tree`` and
       ``logic`` each failed with 29 changes, the 29 added spare
       flip-flops, and the added gates and tie cells did not count against
       ``logic``. With it, both pass and note the 29 changes they allow.
     - Sign-off's frozen check in every run of
       ``signoff/garcinia_ntt_spares.toml``; the spare check of
       ``make check-spares`` covers what it waives
   * - A bound on ``nets_rerouted`` taken from the same run's diff can't
       fail, and the normal router moves neighbours and clock trunks
       (release 1.1 moved 62 neighbours for 95 patch nets).
     - medium
     - The tie nets are routed alone in a scratch database where every
       other net is special wiring, and their wiring is spliced into the
       placed DEF. The goal is the fixed plan figure (75 tie nets), and the
       stage fails if the wiring diff names any other net.
     - Goal ``nets_rerouted`` at most 75; ``flow/eco_windows.py`` in the
       stage
   * - A spare group beside the ingress registers finds no free run of 25
       sites and splits.
     - low
     - The plan maps the free runs first, splits the group by kind (gates
       at 15 um, flip-flops at 25 um), lets each cell take the nearest
       fitting place, and adds a group at any register left beyond a
       distance.
     - ``flow/spare_plan.py`` report (free-run map, largest distance per
       function); ``make check-spares`` checks the distances again
   * - With every other wire held, 69 of 1,585 spare input pins had no
       access point in a first trial, and spare flip-flops under held M2
       wires shorted to them (their cell has four M2 strips).
     - high
     - The plan takes only places where each input pin has two free M2
       tracks and the flip-flop's own M2 strips keep clear of every wire.
     - The scratch route of ``make spares`` ends with no DRC violation;
       sign-off's drc over the changed windows

Metal fix for the destination bit (release 1.3)
-----------------------------------------------

The plan of the metal fix was read against the requirements and the
project as it stood. Each case below has its fix and the check or
run that covers it. The last three rows were found while the fix was built.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Release 1.1's four fault patches edit ``build/eco/error_clear/src``,
       which the 1.3 bench never reads, so all four survive and the faults
       check fails.
     - high
     - Release 1.3 has its own copies of them, aimed at
       ``build/eco/to_fabric/src``, beside its four faults of the bit.
     - Sign-off's faults check of ``signoff/garcinia_ntt_to_fabric.toml``,
       8 of 8 caught
   * - The scan check compares with the placement stage's chain report (459
       where a chain now has 460), so it and the shift map fail on a
       correct fix.
     - high
     - The stage writes its own chain report (``flow/fix_chains.py``),
       traced from the fixed netlist and held to the placement report and
       the fix map, and the scan check takes it for ``13_to_fabric``.
     - ``make scan-check-to-fabric``; ``make check-to-fabric-faults``, where
       the scan check and the shift simulation fail with the old report
   * - Redrawing whole nets that are routed already (the clock leaf net on
       M4 to M7 among them) changes layers above the fix's top layer and
       moves every sink on that leaf.
     - high
     - The changed nets keep their old wiring, the router adds only
       branches in a scratch database with every other wire held, and the
       splice fails if old wiring of a net outside the tie nets moved.
       Everything from V4 up is frozen.
     - The stage's wiring diff and layer check; sign-off's frozen layers V4
       to Pad and ``clock_tree``
   * - A flop group whose flip-flop and inverter are both used would lose
       its tie cell, which changes the base layers.
     - medium
     - Every tie cell stays, even with no spare left on it (the stage
       never deletes a cell), and the goals allow no removed cell.
     - Goal ``cells_removed`` 0; frozen ``base_layers`` and ``placement``
   * - A comparison of the two syntheses by name flags almost every gate,
       and release 1.1's patch tool stops at the first new register.
     - high
     - ``flow/fix_map.py`` compares by endpoints and z3 proofs, takes a new
       register as a cut point (its output a free source, its D and clock
       new endpoints) and maps the difference onto spare functions.
     - The fix map's report (2 endpoints differ, 2 new registers, both
       rectifications proved); ``make equivalence-to-fabric`` EQUIVALENT
   * - A first trial put the new flip-flop in front of a chain flop whose
       scan input net runs on M5. The branch took a new V4 via up to it, so
       the M5 mask changed and frozen ``layer/M5`` failed.
     - medium
     - The fix map prefers a chain flop whose scan input net stays at or
       below M4, and the stage fails on any change above M4.
     - The second frozen trial; ``flow/splice_fix.py layers`` in the stage
   * - The setup registers (west) and the close registers (east) are 55 um
       apart, so the net from ``to_fabric`` to ``close_to_fabric`` is far
       beyond the 15 um gate distance of the plan.
     - low
     - The generator picks the inverter with the least estimated delay,
       an INVx4 beside ``to_fabric`` (16.95 ps estimated). The path has
       over 400 ps of setup slack at SS.
     - ``flow/fix_timing.tcl`` in the stage; sign-off's slack check
   * - The equivalence checker pairs registers by name, and a spare
       flip-flop keeps its spare name, so the proof on the fixed netlist
       ended with no answer.
     - medium
     - The check reads a copy of the netlist in which the two spares carry
       the names of their registers from the fix map; cells and nets are
       unchanged.
     - ``make equivalence-to-fabric`` (``flow/fix_names.py``) EQUIVALENT

The 1.6 GHz grade (release 2.0)
-------------------------------

The plan of the grade was read against the requirements and the project as
it stood. Each case below has its fix and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The floorplan stage derives the outline from the netlist's cell
       area, so any larger netlist gets a larger die (10 um2 more adds a
       row, 58,359 um2), failing the outline goal and the drop-in check.
     - high
     - The die and core boxes are settings of the floorplan stage
       (``DIE_AREA``, ``CORE_AREA``), set for the grade to the 678 ps
       design's; unset, the stage derives them as before.
     - The 678 ps flow rebuilt with the settings unset, equal to release-4
       byte for byte up to ``9_eco`` (run floorplan-settings-1); sign-off's
       frozen check of the grade against ``13_to_fabric`` (outline, ports,
       pins, pin order, M8 and M9)
   * - A register at every bank's output (about 1,200 um2) overruns the
       cell budget of the fixed outline (about 8,250 um2 synthesized at 64%
       against 7,121 um2 for release 1.3).
     - high
     - One register after each side's eight-bank mux, in the crossbar and
       in the emitter (768 flops); the grade synthesizes to 7,268 um2
       (62.2%).
     - The specification's cell budget; the floorplan check's utilization
       window on the grade
   * - ``out_ready`` ends on clock-gate enables checked at early gate
       clocks, so its budget is about 200 to 270 ps, not 335 ps, and
       release 1.3's timing model is already 10.5 ps short at 625 ps.
     - high
     - No gate enable depends on ``out_ready``: skid entries are written on
       arrival and claimed only when pushed, and the output data register
       runs on the free clock with a hold mux, kept off synthesis's clock
       gating.
     - The trial timed with propagated clocks (-15.7 ps at a skid gate
       before, +8.4 ps at the output register after); the port paths in
       sign-off's slack check
   * - A stage on the fill or drain request between the requester's grant
       and the bank's take loses about one beat in eight, since both
       decisions are computed from the same requests in the same cycle.
     - high
     - No stage is put there; a request path that failed would be issued a
       cycle earlier as a whole. RTL assertions hold each grant equal to the
       OR of its banks' takes.
     - The assertions ``requester_fill_taken`` and ``requester_drain_taken``
       in every bench run of the grade
   * - With a loop of 12, four idle cycles at a single-block rank boundary
       overflow the 2-bit ``rank_gap``, so the constant truncates to 0 and
       rows are read before their write-back; the colliding start gaps
       move to 2 and 3.
     - high
     - ``rank_gap`` and ``SINGLE_BLOCK_GAP`` widen to 3 bits, the single
       block gap is 4 and the wait after a late close 12, so a late start
       comes 13 cycles after the last read.
     - The schedule model at a loop of 12, the bank's loop and
       read-after-write-back assertions, and the locked bench's
       single-block runs on the grade
