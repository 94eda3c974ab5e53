#!/usr/bin/env python3
"""Reference model of Garcinia-NTT: BabyBear arithmetic, one radix-16 pass, and the beat streams at the ports.

Run with --test for the self-test. Other scripts import the functions below.
"""

import argparse
import random
import sys

# Field
P = 0x78000001
R_BITS = 32
R_MASK = (1 << R_BITS) - 1
R_MOD_P = (1 << R_BITS) % P
R_INV = pow(1 << R_BITS, -1, P)
P_NEG_INV = (-pow(P, -1, 1 << R_BITS)) & R_MASK
GENERATOR = 31
ROOT_LOG2 = 20
ROOT_ORDER = 1 << ROOT_LOG2
ROOT = pow(GENERATOR, (P - 1) >> ROOT_LOG2, P)
TABLE_ENTRIES = 1024
TABLE_WORDS = 256


def mont_mul(a, b):
    product = a * b
    quotient = (product * P_NEG_INV) & R_MASK
    result = (product + quotient * P) >> R_BITS
    if result >= P:
        result -= P
    return result


def to_mont(x):
    return (x % P) * R_MOD_P % P


def from_mont(x):
    return mont_mul(x, 1)


def add(a, b):
    total = a + b
    return total - P if total >= P else total


def sub(a, b):
    return a - b if a >= b else a - b + P


def half(x):
    return x >> 1 if x & 1 == 0 else (x + P) >> 1


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bitrev4(value):
    return bitrev(value, 4)


# Twiddle tables

class TwiddleTables:
    """The low and high tables as the host writes them, None where never written."""

    def __init__(self):
        self.low = [None] * TABLE_ENTRIES
        self.high = [None] * TABLE_ENTRIES

    @classmethod
    def standard(cls, root=ROOT):
        tables = cls()
        high_step = pow(root, TABLE_ENTRIES, P)
        for k in range(TABLE_ENTRIES):
            tables.low[k] = to_mont(pow(root, k, P))
            tables.high[k] = to_mont(pow(high_step, k, P))
        return tables

    def copy(self):
        other = TwiddleTables()
        other.low = list(self.low)
        other.high = list(self.high)
        return other

    def write_word(self, table, word, entries):
        target = self.high if table else self.low
        for e in range(4):
            target[4 * word + e] = (entries >> (32 * e)) & 0xFFFFFFFF

    def twiddle(self, exponent):
        low = self.low[exponent % TABLE_ENTRIES]
        high = self.high[exponent >> 10]
        if low is None or high is None:
            raise ValueError("twiddle exponent %d uses a table word never written" % exponent)
        return mont_mul(low, high)


def pair_exponent(log16_length, pass_index, group, rank, row, inverse):
    length_log2 = 4 * log16_length
    span = 16 ** log16_length // 16 ** (pass_index + 1)
    j = group % span
    distance = 1 << (3 - rank)
    exponent = (1 << (ROOT_LOG2 - length_log2)) * (1 << (4 * pass_index + rank))
    exponent = exponent * (j + (row % distance) * span) % ROOT_ORDER
    if inverse:
        exponent = (ROOT_ORDER - exponent) % ROOT_ORDER
    return exponent


# One radix-16 pass

def butterfly(upper, lower, twiddle, inverse):
    if inverse:
        return half(add(upper, lower)), mont_mul(half(sub(upper, lower)), twiddle)
    return add(upper, lower), mont_mul(sub(upper, lower), twiddle)


def ntt_pass(rows, log16_length, pass_index, group, inverse, tables):
    """Return the 16 rows of one group after the pass, rows[q][c] in Montgomery form."""
    rows = [list(row) for row in rows]
    for rank in range(4):
        distance = 1 << (3 - rank)
        for upper in range(16):
            if upper & distance:
                continue
            lower = upper + distance
            exponent = pair_exponent(log16_length, pass_index, group, rank, upper, inverse)
            twiddle = tables.twiddle(exponent)
            for column in range(len(rows[upper])):
                rows[upper][column], rows[lower][column] = butterfly(
                    rows[upper][column], rows[lower][column], twiddle, inverse)
    return rows


def element_index(log16_length, pass_index, group, row):
    length = 16 ** log16_length
    span = length // 16 ** (pass_index + 1)
    block, j = divmod(group, span)
    return block * (length // 16 ** pass_index) + j + row * span


def transform(data, log16_length, inverse, tables):
    """All passes on data[i][c], stored back as the fabric does. Index i ends up holding X[bitrev_L(i)]."""
    data = [list(row) for row in data]
    groups = 16 ** log16_length // 16
    for pass_index in range(log16_length):
        for group in range(groups):
            indices = [element_index(log16_length, pass_index, group, q) for q in range(16)]
            result = ntt_pass([data[i] for i in indices], log16_length, pass_index, group,
                              inverse, tables)
            for beat in range(16):
                row = bitrev4(beat)
                data[indices[row]] = result[row]
    return data


def direct_ntt(values, inverse, outputs=None):
    """O(N^2) transform of plain-domain values, for the listed output indices (all by default)."""
    length = len(values)
    root = pow(ROOT, ROOT_ORDER // length, P)
    if inverse:
        root = pow(root, -1, P)
    scale = pow(length, -1, P) if inverse else 1
    result = {}
    for k in (range(length) if outputs is None else outputs):
        step = pow(root, k, P)
        total = 0
        for x in reversed(values):
            total = (total * step + x) % P
        result[k] = total * scale % P
    return result


# Beat formats

DATA = 0
CONFIG = 1
OP_SETUP = 0
OP_TABLE = 1


def pack_columns(values):
    word = 0
    for column, value in enumerate(values):
        word |= value << (32 * column)
    return word


def unpack_columns(word):
    return [(word >> (32 * column)) & 0xFFFFFFFF for column in range(8)]


def setup_beat(log16_length, inverse, columns, pass_index, first_group, group_count):
    return (OP_SETUP | (log16_length << 4) | (int(inverse) << 8)
            | ((columns // 8 - 1) << 16) | (pass_index << 24)
            | (first_group << 32) | (group_count << 64))


def table_beat(table, word, entries):
    return OP_TABLE | (table << 4) | (word << 8) | (pack_columns(entries) << 128)


def table_beats(tables):
    beats = []
    for table, values in ((0, tables.low), (1, tables.high)):
        for word in range(TABLE_WORDS):
            beats.append((CONFIG, table_beat(table, word, values[4 * word:4 * word + 4])))
    return beats


def group_beats(rows):
    beats = []
    for row in rows:
        for block in range(len(row) // 8):
            beats.append((DATA, pack_columns(row[8 * block:8 * block + 8])))
    return beats


# Beat-level stream model

class Setup:
    def __init__(self, payload):
        self.log16_length = (payload >> 4) & 0xF
        self.inverse = (payload >> 8) & 1
        self.columns = 8 * (((payload >> 16) & 0x1F) + 1)
        self.pass_index = (payload >> 24) & 0x7
        self.first_group = (payload >> 32) & 0xFFFF
        self.group_count = (payload >> 64) & 0x1FFFF

    def valid(self):
        if not 2 <= self.log16_length <= 5:
            return False
        if self.pass_index >= self.log16_length or self.group_count < 1:
            return False
        return self.first_group + self.group_count <= 16 ** self.log16_length // 16

    def final(self):
        return self.pass_index == self.log16_length - 1


class NttStream:
    """Ingress beats in, egress beats out, with in_error, as seen at the ports."""

    def __init__(self, tables=None):
        self.tables = tables.copy() if tables is not None else TwiddleTables()
        self.egress = []
        self.buffers = []
        self.reset()

    def reset(self):
        self.in_error = False
        self.setup = None
        self.groups_left = 0
        self.next_group = 0
        self.group_data = []
        self.filling = []

    def run(self, beats):
        for beat_type, payload in beats:
            self.take(beat_type, payload)
        return self.egress

    def take(self, beat_type, payload):
        if beat_type == CONFIG:
            self.take_config(payload)
        else:
            self.take_data(payload)

    def take_config(self, payload):
        if self.group_data:
            self.in_error = True
            return
        operation = payload & 0xF
        if operation == OP_SETUP:
            setup = Setup(payload)
            if not setup.valid():
                self.in_error = True
                return
            self.close_buffer()
            self.setup = setup
            self.groups_left = setup.group_count
            self.next_group = setup.first_group
        elif operation == OP_TABLE:
            self.close_buffer()
            self.tables.write_word((payload >> 4) & 1, (payload >> 8) & 0xFF, payload >> 128)
        else:
            self.in_error = True

    def take_data(self, payload):
        if self.setup is None or self.groups_left == 0:
            self.in_error = True
            return
        setup = self.setup
        self.group_data.append(payload)
        beats_per_row = setup.columns // 8
        if len(self.group_data) < 16 * beats_per_row:
            return
        rows = []
        for q in range(16):
            row = []
            for beat in self.group_data[q * beats_per_row:(q + 1) * beats_per_row]:
                row.extend(unpack_columns(beat))
            rows.append(row)
        self.group_data = []
        self.filling.append((setup, self.next_group, rows))
        self.next_group += 1
        self.groups_left -= 1
        if len(self.filling) == 256 // setup.columns or self.groups_left == 0:
            self.close_buffer()

    def close_buffer(self):
        """Compute a buffer as it closes. The block gives the same result because a table write waits for it."""
        if not self.filling:
            return
        setup = self.filling[0][0]
        self.buffers.append((setup.columns // 8, len(self.filling)))
        for setup, group, rows in self.filling:
            result = ntt_pass(rows, setup.log16_length, setup.pass_index, group,
                              setup.inverse, self.tables)
            blocks = setup.columns // 8
            for block in range(blocks):
                for beat in range(16):
                    row = result[bitrev4(beat)][8 * block:8 * block + 8]
                    last = block == blocks - 1 and beat == 15
                    self.egress.append((pack_columns(row), int(setup.final()), int(last)))
        self.filling = []


def stream_transform(data, log16_length, inverse, tables, split=1):
    """Drive a whole transform through the beat model, split setups per pass, and store as the fabric does."""
    data = [list(row) for row in data]
    columns = len(data[0])
    groups = 16 ** log16_length // 16
    engine = NttStream()
    engine.run(table_beats(tables))
    for pass_index in range(log16_length):
        beats = []
        order = []
        bounds = [groups * part // split for part in range(split + 1)]
        for first, end in zip(bounds, bounds[1:]):
            beats.append((CONFIG, setup_beat(log16_length, inverse, columns, pass_index,
                                             first, end - first)))
            for group in range(first, end):
                indices = [element_index(log16_length, pass_index, group, q) for q in range(16)]
                beats.extend(group_beats([data[i] for i in indices]))
                order.append(indices)
        start = len(engine.egress)
        engine.run(beats)
        egress = engine.egress[start:]
        final = int(pass_index == log16_length - 1)
        position = 0
        for indices in order:
            for block in range(columns // 8):
                for beat in range(16):
                    payload, dest, last = egress[position]
                    position += 1
                    if dest != final or last != int(block == columns // 8 - 1 and beat == 15):
                        raise AssertionError("egress tags wrong at beat %d" % position)
                    data[indices[bitrev4(beat)]][8 * block:8 * block + 8] = unpack_columns(payload)
        if position != len(egress):
            raise AssertionError("%d extra egress beats" % (len(egress) - position))
    if engine.in_error:
        raise AssertionError("in_error set by a clean transform")
    return data


# Self-test

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, name):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL", name)


def random_data(rng, length, columns):
    return [[rng.randrange(P) for _ in range(columns)] for _ in range(length)]


def check_transform(checker, rng, tables, log16_length, columns, samples=None):
    length = 16 ** log16_length
    length_log2 = 4 * log16_length
    data = random_data(rng, length, columns)
    for inverse in (0, 1):
        result = transform(data, log16_length, inverse, tables)
        for column in range(min(columns, 2)):
            plain = [from_mont(data[i][column]) for i in range(length)]
            if samples is None:
                outputs = range(length)
            else:
                outputs = sorted({0, 1, length - 1} | {rng.randrange(length) for _ in range(samples)})
            expected = direct_ntt(plain, inverse, outputs)
            checker.check(all(from_mont(result[bitrev(k, length_log2)][column]) == expected[k]
                              for k in outputs),
                          "N=2^%d %s column %d against direct transform"
                          % (length_log2, "inverse" if inverse else "forward", column))
    return data


def self_test(large):
    checker = Checker()
    rng = random.Random(1)
    check = checker.check

    # constants
    check(P == (1 << 31) - (1 << 27) + 1, "modulus")
    check(P_NEG_INV == 0x77FFFFFF, "-p^-1 mod 2^32")
    check(pow(P, -1, 1 << 32) == 0x88000001, "p^-1 mod 2^32")

    # Montgomery product
    edges = [0, 1, 2, P - 1, P - 2, R_MOD_P, (P - 1) // 2]
    operands = [(a, b) for a in edges for b in edges]
    operands += [(rng.randrange(P), rng.randrange(P)) for _ in range(20000)]
    check(all(mont_mul(a, b) == a * b * R_INV % P for a, b in operands), "mont_mul against a*b*2^-32")
    check(all(from_mont(to_mont(a)) == a for a, _ in operands), "Montgomery round trip")
    check(all(half(add(a, a)) == a for a, _ in operands), "halving")

    # root of unity
    check(pow(ROOT, ROOT_ORDER, P) == 1, "w^(2^20) = 1")
    check(pow(ROOT, ROOT_ORDER // 2, P) == P - 1, "w has order exactly 2^20")
    check(pow(GENERATOR, (P - 1) // 2, P) != 1 and pow(GENERATOR, (P - 1) // 3, P) != 1
          and pow(GENERATOR, (P - 1) // 5, P) != 1, "31 generates the multiplicative group")

    # tables and twiddles
    tables = TwiddleTables.standard()
    check(all(from_mont(tables.low[k]) == pow(ROOT, k, P) for k in range(0, 1024, 7)), "low table")
    check(all(from_mont(tables.high[k]) == pow(ROOT, 1024 * k, P) for k in range(0, 1024, 7)),
          "high table")
    exponents = list(range(0, ROOT_ORDER, 997)) + [0, 1, 1023, 1024, 1025, ROOT_ORDER - 1]
    check(all(tables.twiddle(e) == to_mont(pow(ROOT, e, P)) for e in exponents), "twiddle from tables")
    loaded = NttStream()
    loaded.run(table_beats(tables))
    check(loaded.tables.low == tables.low and loaded.tables.high == tables.high, "table beats")
    check(not loaded.in_error and not loaded.egress, "table beats are quiet")

    # exponent against the radix-2 stage formula
    for log16_length in (2, 5):
        length = 16 ** log16_length
        for pass_index in range(log16_length):
            for rank in range(4):
                for q in range(16):
                    group = rng.randrange(length // 16)
                    stage = 4 * pass_index + rank
                    distance = length >> (stage + 1)
                    index = element_index(log16_length, pass_index, group, q)
                    expected = (ROOT_ORDER // length) * (1 << stage) * (index % distance) % ROOT_ORDER
                    if q & (1 << (3 - rank)) == 0:
                        check(pair_exponent(log16_length, pass_index, group, rank, q, 0) == expected,
                              "exponent N=16^%d s=%d r=%d q=%d" % (log16_length, pass_index, rank, q))

    # transforms against the direct one
    data = check_transform(checker, rng, tables, 2, 8)
    check_transform(checker, rng, tables, 3, 2, samples=64)
    if large:
        check_transform(checker, rng, tables, 4, 1, samples=16)

    # forward then inverse gives the input back
    length_log2 = 8
    forward = transform(data, 2, 0, tables)
    natural = [forward[bitrev(i, length_log2)] for i in range(256)]
    inverse = transform(natural, 2, 1, tables)
    check([inverse[bitrev(i, length_log2)] for i in range(256)] == data, "forward and inverse round trip")

    # beat model against the pass model
    data16 = random_data(rng, 256, 16)
    for inverse in (0, 1):
        expected = transform(data16, 2, inverse, tables)
        check(stream_transform(data16, 2, inverse, tables) == expected,
              "stream N=256 C=16 direction %d" % inverse)
        check(stream_transform(data16, 2, inverse, tables, split=3) == expected,
              "stream N=256 C=16 split setups direction %d" % inverse)
    data8 = random_data(rng, 4096, 8)
    check(stream_transform(data8, 3, 0, tables, split=2) == transform(data8, 3, 0, tables),
          "stream N=4096 C=8")

    # placement example of the interface document
    stored = transform([[to_mont(x)] for x in range(256)], 2, 0, tables)
    plain = direct_ntt(list(range(256)), 0, [24])
    check(from_mont(stored[element_index(2, 1, 1, bitrev4(1))][0]) == plain[24],
          "beat 1 of final group 1 carries X[24]")

    check_stream_rules(checker, rng, tables)
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return checker.failed == 0


def check_stream_rules(checker, rng, tables):
    check = checker.check

    def group(columns):
        return [[rng.randrange(P) for _ in range(columns)] for _ in range(16)]

    def expected_beats(rows, log16_length, pass_index, group_index, inverse, model_tables):
        result = ntt_pass(rows, log16_length, pass_index, group_index, inverse, model_tables)
        beats = []
        blocks = len(rows[0]) // 8
        for block in range(blocks):
            for beat in range(16):
                beats.append((pack_columns(result[bitrev4(beat)][8 * block:8 * block + 8]),
                              int(pass_index == log16_length - 1),
                              int(block == blocks - 1 and beat == 15)))
        return beats

    # data before any setup
    engine = NttStream(tables)
    engine.run(group_beats(group(8)))
    check(engine.in_error and not engine.egress, "data before setup is dropped")

    # invalid setups keep the earlier one
    invalid = [setup_beat(1, 0, 8, 0, 0, 1), setup_beat(6, 0, 8, 0, 0, 1),
               setup_beat(2, 0, 8, 2, 0, 1), setup_beat(2, 0, 8, 0, 0, 0),
               setup_beat(2, 0, 8, 0, 15, 2), (0x7 | 2 << 4)]
    for payload in invalid:
        engine = NttStream(tables)
        rows = group(8)
        engine.run([(CONFIG, setup_beat(2, 0, 8, 1, 3, 1)), (CONFIG, payload)] + group_beats(rows))
        check(engine.in_error and engine.egress == expected_beats(rows, 2, 1, 3, 0, tables),
              "invalid configuration %x is dropped" % payload)
    engine = NttStream(tables)
    engine.run([(CONFIG, setup_beat(2, 0, 8, 0, 15, 1))])
    check(not engine.in_error, "setup ending at the last group is valid")

    # configuration inside a group
    engine = NttStream(tables)
    rows = group(16)
    beats = group_beats(rows)
    engine.run([(CONFIG, setup_beat(2, 1, 16, 0, 5, 1))] + beats[:7]
               + [(CONFIG, setup_beat(2, 0, 8, 0, 0, 1)), (CONFIG, table_beat(0, 0, [0, 0, 0, 0]))]
               + beats[7:])
    check(engine.in_error and engine.egress == expected_beats(rows, 2, 0, 5, 1, tables)
          and engine.tables.low == tables.low, "configuration inside a group is dropped")

    # data beyond the group count
    engine = NttStream(tables)
    rows = group(8)
    engine.run([(CONFIG, setup_beat(2, 0, 8, 0, 0, 1))] + group_beats(rows) + group_beats(group(8))[:1])
    check(engine.in_error and len(engine.egress) == 16, "data beyond the group count is dropped")

    # buffer closing and groups per buffer
    engine = NttStream(tables)
    beats = [(CONFIG, setup_beat(3, 0, 24, 1, 0, 23))]
    for _ in range(23):
        beats.extend(group_beats(group(24)))
    engine.run(beats)
    check(engine.buffers == [(3, 10), (3, 10), (3, 3)], "C=24 gives 10 groups per buffer")
    engine = NttStream(tables)
    engine.run([(CONFIG, setup_beat(2, 0, 8, 0, 0, 4))] + group_beats(group(8)) * 2
               + [(CONFIG, setup_beat(2, 0, 256, 0, 0, 1))] + group_beats(group(256)))
    check(engine.buffers == [(1, 2), (32, 1)] and not engine.in_error,
          "setup closes the buffer and replaces an unfinished setup")
    check(len(engine.egress) == 2 * 16 + 32 * 16 and engine.egress[31][2] == 1
          and engine.egress[-1][2] == 1 and sum(beat[2] for beat in engine.egress) == 3,
          "out_last once a group")

    # table write between groups: old values before it, new after
    changed = tables.copy()
    changed.write_word(1, 1, pack_columns([to_mont(5), to_mont(6), to_mont(7), to_mont(8)]))
    first, second = group(8), group(8)
    engine = NttStream(tables)
    engine.run([(CONFIG, setup_beat(2, 0, 8, 0, 0, 2))] + group_beats(first)
               + [(CONFIG, table_beat(1, 1, changed.high[4:8]))] + group_beats(second))
    check(engine.buffers == [(1, 1), (1, 1)], "table write closes the buffer")
    check(engine.egress[:16] == expected_beats(first, 2, 0, 0, 0, tables)
          and engine.egress[16:] == expected_beats(second, 2, 0, 1, 0, changed)
          and engine.egress[16:] != expected_beats(second, 2, 0, 1, 0, tables),
          "groups before a table write use the old values")

    # reset keeps the tables and drops the setup
    engine = NttStream(tables)
    engine.run([(CONFIG, setup_beat(2, 0, 8, 0, 0, 2))] + group_beats(group(8))[:5])
    engine.in_error = True
    engine.reset()
    engine.run(group_beats(group(8))[:1])
    check(engine.in_error and engine.tables.low == tables.low, "reset drops setup and group in flight")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--test", action="store_true", help="run the self-test")
    parser.add_argument("--quick", action="store_true", help="skip the N=2^16 transform")
    args = parser.parse_args()
    if not args.test:
        parser.print_help()
        return 0
    return 0 if self_test(large=not args.quick) else 1


if __name__ == "__main__":
    sys.exit(main())
