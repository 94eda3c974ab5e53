#!/usr/bin/env python3
"""Cycle model of the Garcinia-NTT compute schedule: bank conflicts, rank hazards, start gaps and throughput."""

import argparse
import sys
from functools import lru_cache

BLOCKS_MAX = 32
GAP_MAX = 16
RANK0_ORDER = (0, 1, 3, 2, 4, 5, 6, 7)


def rank_pairs(rank):
    if rank == 0:
        return [(q, q + 8) for q in RANK0_ORDER]
    distance = 1 << (3 - rank)
    return [(q, q + distance) for q in range(16) if not q & distance]


def design_idle(blocks, b1_idle):
    return b1_idle if blocks == 1 else 0


@lru_cache(maxsize=None)
def buffer_reads(blocks, idle):
    """Read issues of one buffer from its first read: (cycle, bank, rank, block)."""
    reads = []
    cycle = 0
    for rank in range(4):
        if rank:
            cycle += idle
        for block in range(blocks):
            for upper, lower in rank_pairs(rank):
                reads.append((cycle, upper, rank, block))
                reads.append((cycle + 1, lower, rank, block))
                cycle += 2
    return tuple(reads)


@lru_cache(maxsize=None)
def buffer_accesses(blocks, idle, loop):
    """Every compute access of one buffer as (cycle, bank), reads and write-backs."""
    reads = buffer_reads(blocks, idle)
    accesses = [(cycle, bank) for cycle, bank, _, _ in reads]
    accesses += [(cycle + loop, bank) for cycle, bank, _, _ in reads]
    return tuple(sorted(accesses))


def bank_conflicts(accesses):
    seen = set()
    clashes = []
    for access in accesses:
        if access in seen:
            clashes.append(access)
        seen.add(access)
    return clashes


def rank_hazards(blocks, idle, loop):
    """Reads of rank r+1 issued before rank r's write-back of the same row and block has happened."""
    written = {}
    hazards = []
    for cycle, bank, rank, block in buffer_reads(blocks, idle):
        if rank:
            write = written[(rank - 1, bank, block)]
            if cycle <= write:
                hazards.append((cycle, bank, rank, block, write))
        written[(rank, bank, block)] = cycle + loop
    return hazards


def buffer_faults(blocks, idle, loop):
    return bank_conflicts(buffer_accesses(blocks, idle, loop)), rank_hazards(blocks, idle, loop)


# Consecutive buffers

def span(blocks, loop, b1_idle):
    idle = design_idle(blocks, b1_idle)
    return buffer_reads(blocks, idle)[-1][0], buffer_accesses(blocks, idle, loop)[-1][0]


def overlap_conflicts(earlier, earlier_start, later, later_start):
    """Bank clashes between two buffers placed at absolute start cycles."""
    earlier_end = earlier_start + earlier[-1][0]
    busy = {(earlier_start + cycle, bank) for cycle, bank in earlier if earlier_start + cycle >= later_start}
    return [(later_start + cycle, bank) for cycle, bank in later
            if later_start + cycle <= earlier_end and (later_start + cycle, bank) in busy]


def pair_clashes(first, second, gap, loop, b1_idle):
    last_read, _ = span(first, loop, b1_idle)
    return overlap_conflicts(buffer_accesses(first, design_idle(first, b1_idle), loop), 0,
                             buffer_accesses(second, design_idle(second, b1_idle), loop),
                             last_read + 1 + gap)


def full_clashes(sizes, gaps, loop, b1_idle):
    """All accesses of a buffer sequence merged, without windows, to cross-check the fast check."""
    accesses = []
    start = 0
    for blocks, gap in zip(sizes, [0] + list(gaps)):
        idle = design_idle(blocks, b1_idle)
        start += gap
        accesses += [(start + cycle, bank) for cycle, bank in buffer_accesses(blocks, idle, loop)]
        start += buffer_reads(blocks, idle)[-1][0] + 1
    return bank_conflicts(sorted(accesses))


def check_sequences(loop, b1_idle):
    """Return {gap: set of (first, second) block counts that clash} over pairs, then triples."""
    clashing = {gap: set() for gap in range(GAP_MAX + 1)}
    for gap in range(GAP_MAX + 1):
        for first in range(1, BLOCKS_MAX + 1):
            for second in range(1, BLOCKS_MAX + 1):
                if pair_clashes(first, second, gap, loop, b1_idle):
                    clashing[gap].add((first, second))

    # A triple adds only the first buffer against the third. They can meet only
    # if the third starts while the first still writes back, so only those are merged.
    triple_overlaps = 0
    triple_clashes = 0
    for first in range(1, BLOCKS_MAX + 1):
        first_read, first_end = span(first, loop, b1_idle)
        for first_gap in range(GAP_MAX + 1):
            second_start = first_read + 1 + first_gap
            for second in range(1, BLOCKS_MAX + 1):
                second_read, _ = span(second, loop, b1_idle)
                for second_gap in range(GAP_MAX + 1):
                    third_start = second_start + second_read + 1 + second_gap
                    if third_start > first_end:
                        continue
                    for third in range(1, BLOCKS_MAX + 1):
                        triple_overlaps += 1
                        if overlap_conflicts(buffer_accesses(first, design_idle(first, b1_idle), loop), 0,
                                             buffer_accesses(third, design_idle(third, b1_idle), loop),
                                             third_start):
                            triple_clashes += 1
    return clashing, triple_overlaps, triple_clashes


# Throughput

def throughput(columns, groups, period, loop, b1_idle, buffers=12, fill_latency=2, start_latency=4):
    """Cycles per 16x8 block in steady state, and the drain-after-write-back check."""
    blocks_per_group = columns // 8
    blocks = blocks_per_group * groups
    reads = buffer_reads(blocks, design_idle(blocks, b1_idle))
    last_read = reads[-1][0]
    last_write = last_read + loop

    fill_order = []
    drain_order = []
    for group in range(groups):
        for row in range(16):
            for block in range(blocks_per_group):
                fill_order.append((row, group * blocks_per_group + block))
        for block in range(blocks_per_group):
            for beat in range(16):
                row = int("{:04b}".format(beat)[::-1], 2)
                drain_order.append((row, group * blocks_per_group + block))

    compute_use = {}
    fill_done = [None] * buffers
    compute_start = [None] * buffers
    drain_done = [None] * buffers
    fill_index = [0] * buffers
    drain_index = [0] * buffers
    filling = 0
    draining = 0
    computing = 0
    next_fill = 0
    next_drain = 0
    previous_last_read = None
    previous_last_write = -1
    early_drain = 0
    compute_clashes = 0
    cycle = 0
    while drain_done[buffers - 1] is None:
        if cycle > 200000 * blocks:
            raise RuntimeError("throughput model stalled")

        # compute start
        if computing < buffers and compute_start[computing] is None:
            ready = fill_done[computing]
            if ready is not None and cycle >= ready + start_latency:
                back_to_back = previous_last_read is not None and cycle == previous_last_read + 1
                if back_to_back or cycle > previous_last_write:
                    compute_start[computing] = cycle
                    for offset, bank, _, _ in reads:
                        for use in (cycle + offset, cycle + offset + loop):
                            if (use, bank) in compute_use:
                                compute_clashes += 1
                            compute_use[(use, bank)] = computing
                    previous_last_read = cycle + last_read
                    previous_last_write = cycle + last_write
                    computing += 1
        banks_used = {bank for bank in range(16) if (cycle, bank) in compute_use}

        # drain before fill
        if draining < computing and compute_start[draining] is not None:
            start = compute_start[draining]
            if cycle > start + last_write and cycle >= next_drain:
                row, block = drain_order[drain_index[draining]]
                if row not in banks_used:
                    if any(compute_use.get((use, row)) == draining
                           for use in range(cycle, start + last_write + 1)):
                        early_drain += 1
                    banks_used.add(row)
                    drain_index[draining] += 1
                    next_drain = cycle + period
                    if drain_index[draining] == len(drain_order):
                        drain_done[draining] = cycle
                        draining += 1

        # fill after drain of the same buffer
        if filling < buffers and cycle >= next_fill:
            free = filling < 2 or drain_done[filling - 2] is not None
            if free:
                row, block = fill_order[fill_index[filling]]
                if row not in banks_used:
                    banks_used.add(row)
                    fill_index[filling] += 1
                    next_fill = cycle + period
                    if fill_index[filling] == len(fill_order):
                        fill_done[filling] = cycle + fill_latency
                        filling += 1
        cycle += 1

    first, last = 3, buffers - 2
    per_block = (drain_done[last] - drain_done[first]) / ((last - first) * blocks)
    return per_block, early_drain + compute_clashes


def report(loop, b1_idle, verbose):
    failures = []
    print("LOOP = %d, B = 1 buffers idle %d cycles at each rank boundary" % (loop, b1_idle))

    # single buffers
    minimum_idle = {}
    for blocks in range(1, BLOCKS_MAX + 1):
        minimum_idle[blocks] = next(idle for idle in range(17) if not any(buffer_faults(blocks, idle, loop)))
        clashes, hazards = buffer_faults(blocks, design_idle(blocks, b1_idle), loop)
        if clashes or hazards:
            failures.append("B=%d: %d bank clashes, %d rank hazards" % (blocks, len(clashes), len(hazards)))
    needing = sorted((blocks, idle) for blocks, idle in minimum_idle.items() if idle)
    print("  idle cycles needed at each rank boundary: %s, none for the other B"
          % ", ".join("B=%d: %d" % item for item in needing))
    if verbose:
        fewer = minimum_idle[1] - 1
        for cycle, bank, rank, block, write in rank_hazards(1, fewer, loop):
            print("    B=1 with %d idle: rank %d reads row %d at %d, written back at %d"
                  % (fewer, rank, bank, cycle, write))

    # consecutive buffers
    clashing, triple_overlaps, triple_clashes = check_sequences(loop, b1_idle)
    safe = [gap for gap in range(GAP_MAX + 1) if not clashing[gap]]
    print("  start gap: idle read cycles between two buffers, %d starts right after the last write-back" % loop)
    print("  start gaps safe for all %d pairs of B: %s" % (BLOCKS_MAX ** 2, ", ".join(map(str, safe))))
    for gap in range(GAP_MAX + 1):
        if clashing[gap]:
            clash = pair_clashes(32, 32, gap, loop, b1_idle)[:1]
            print("  start gap %d clashes for %d pairs (B=32 after B=32: cycle and bank %s)"
                  % (gap, len(clashing[gap]), clash))
    print("  triples whose first and third buffer overlap in time: %d, clashing: %d"
          % (triple_overlaps, triple_clashes))
    for gap in (0, loop):
        if clashing[gap]:
            failures.append("start gap %d clashes" % gap)
    if triple_clashes:
        failures.append("%d triples clash" % triple_clashes)

    # windowed check against a plain merge of whole buffers
    for sizes, gaps in (((1, 1), (0,)), ((32, 1, 32), (0, 0)), ((1, 32, 1), (2, 0)),
                        ((5, 7), (1,)), ((1, 1, 1), (loop, loop))):
        fast = any(pair_clashes(first, second, gap, loop, b1_idle)
                   for first, second, gap in zip(sizes, sizes[1:], gaps))
        fast = fast or any(bank_conflicts(buffer_accesses(blocks, design_idle(blocks, b1_idle), loop))
                           for blocks in sizes)
        if fast != bool(full_clashes(sizes, gaps, loop, b1_idle)):
            failures.append("windowed check disagrees for B=%s gaps %s" % (sizes, gaps))

    # throughput
    print("  cycles per 16x8 block in steady state (fill after drain, compute first, drain before fill,")
    print("  fill written 2 cycles after the port, compute 4 cycles after the buffer closes):")
    print("    %-28s %14s %16s" % ("buffer", "1 beat/cycle", "1 beat/2 cycles"))
    for name, columns, groups in (("B=32, one group of 256", 256, 1),
                                  ("B=32, 32 groups of 8", 8, 32),
                                  ("B=1, one group of 8", 8, 1)):
        figures = []
        for period in (1, 2):
            per_block, faults = throughput(columns, groups, period, loop, b1_idle)
            figures.append(per_block)
            if faults:
                failures.append("%s: %d compute clashes or early drain reads" % (name, faults))
        print("    %-28s %14.1f %16.1f" % (name, figures[0], figures[1]))
        if groups * columns == 256 and figures[0] > 64:
            failures.append("%s misses 64 cycles per block at one beat a cycle" % name)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--loop", type=int, action="append",
                        help="read to write-back cycles, repeatable (default: 11, then 12)")
    parser.add_argument("--b1-idle", type=int,
                        help="idle cycles of a B = 1 buffer at each rank boundary (default: LOOP - 8)")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    failures = []
    for loop in args.loop or [11, 12]:
        b1_idle = loop - 8 if args.b1_idle is None else args.b1_idle
        failures += ["LOOP = %d: %s" % (loop, failure) for failure in report(loop, b1_idle, args.verbose)]
    for failure in failures:
        print("FAIL", failure)
    print("schedule model %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
