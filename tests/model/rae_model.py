#!/usr/bin/env python3
import argparse
import random
import sys

ELEMENTS = 16
CANONICAL_NAN = 0x7FC00000
SIGN = 0x80000000
MASK32 = 0xFFFFFFFF
MASK16 = 0xFFFF

SEQ_PASS = "pass"
SEQ_DUPLICATE = "duplicate"
SEQ_GAP = "gap"

# Verdicts of one fragment, in the order of the checks
COMBINED = "combined"
DUPLICATE = "duplicate"
GAP = "gap"
GROUP_DROP = "group_drop"
REUSE_DROP = "reuse_drop"
WAITING = "waiting"
NONFINITE = "nonfinite"

CAUSE_BIT = {GAP: 0, DUPLICATE: 1, GROUP_DROP: 2, REUSE_DROP: 3, NONFINITE: 4}

# Revision A is the base revision. Revision B holds the last slots back for
# next fragments (ECO 1) and adds the NONFINITE cause (ECO 2).
REVISIONS = ("A", "B")
ID_REVISION = {"A": 1, "B": 2}
SLOTS = 64
LINE_ENTRIES = 64
HELD_BACK_SLOTS = 4


# BINARY32 ARITHMETIC

def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_inf(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def f32_add(a, b):
    """IEEE 754 binary32 addition, round to nearest even, subnormals kept."""
    if is_nan(a):
        return a | 0x00400000
    if is_nan(b):
        return b | 0x00400000
    sign_a = a >> 31
    sign_b = b >> 31
    if is_inf(a):
        if is_inf(b) and sign_a != sign_b:
            return CANONICAL_NAN
        return a
    if is_inf(b):
        return b

    # Exact sum in units of 2^-149, the weight of the lowest subnormal bit
    total = 0
    for bits, sign in ((a, sign_a), (b, sign_b)):
        exponent = (bits >> 23) & 0xFF
        mantissa = bits & 0x7FFFFF
        if exponent == 0:
            magnitude = mantissa
        else:
            magnitude = (mantissa | 0x800000) << (exponent - 1)
        total += -magnitude if sign else magnitude

    if total == 0:
        # Exact cancellation gives +0, and only two negative zeros give -0
        return SIGN if sign_a and sign_b else 0
    sign = SIGN if total < 0 else 0
    magnitude = abs(total)

    shift = magnitude.bit_length() - 24
    if shift <= 0:
        # Exact, a subnormal or a normal of the lowest binade
        return sign | magnitude
    significand = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and significand & 1):
        significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
    exponent = shift + 1
    if exponent >= 0xFF:
        return sign | 0x7F800000
    return sign | (exponent << 23) | (significand & 0x7FFFFF)


def canonical(bits):
    return CANONICAL_NAN if is_nan(bits) else bits


def is_nonfinite(bits):
    return (bits >> 23) & 0xFF == 0xFF


def line_nonfinite(elements):
    return any(is_nonfinite(x) for x in elements)


def id_value(lanes, revision="A"):
    return 0x52410000 | (ID_REVISION[revision] << 8) | lanes


def line_sum(contributions):
    """Sum a line's contributions, given in ascending origin order."""
    total = list(contributions[0])
    for fragment in contributions[1:]:
        total = [f32_add(x, y) for x, y in zip(total, fragment)]
    return [canonical(x) for x in total]


def pack_elements(elements):
    word = 0
    for index, value in enumerate(elements):
        word |= (value & MASK32) << (32 * index)
    return word


def unpack_elements(word):
    return [(word >> (32 * index)) & MASK32 for index in range(ELEMENTS)]


# FRAGMENT HEADER

def make_header(line_address, group, sequence, origin):
    return ((origin & 0x7F) << 56) | ((sequence & MASK16) << 40) | ((group & 0xFF) << 32) | (line_address & MASK32)


def split_header(header):
    return {
        "line_address": header & MASK32,
        "group": (header >> 32) & 0xFF,
        "sequence": (header >> 40) & MASK16,
        "origin": (header >> 56) & 0x7F,
    }


def slice_of(line_address):
    return line_address & 3


def host_address(base, line_address):
    return (base + line_address) & MASK32


# SEQUENCE CHECK

def classify_sequence(expected, sequence):
    distance = (expected - sequence) & MASK16
    if distance == 0:
        return SEQ_PASS
    if distance <= 0x8000:
        return SEQ_DUPLICATE
    return SEQ_GAP


class SequenceEntry:
    def __init__(self, word=0):
        self.expected = word & MASK16
        self.duplicates = (word >> 16) & MASK16
        self.gaps = (word >> 32) & MASK16

    def word(self):
        return self.expected | (self.duplicates << 16) | (self.gaps << 32)

    def check(self, sequence):
        verdict = classify_sequence(self.expected, sequence)
        if verdict == SEQ_PASS:
            self.expected = (self.expected + 1) & MASK16
        elif verdict == SEQ_DUPLICATE:
            self.duplicates = min(self.duplicates + 1, MASK16)
        else:
            self.gaps = min(self.gaps + 1, MASK16)
        return verdict


# GROUP DESCRIPTOR

def make_descriptor(base, count):
    return (base & MASK32) | ((count & 0xFF) << 32)


def descriptor_count(word):
    return min((word >> 32) & 0xFF, 128)


def descriptor_base(word):
    return word & MASK32


# ENGINE

class Line:
    def __init__(self, count, host):
        self.count = count
        self.host = host
        self.next_origin = 0
        self.parked = {}
        self.total = None

    def complete(self):
        return self.next_origin == self.count


class Engine:
    """Message-level model: checks, reorder and summing of every line.

    Fragments are taken one at a time in arrival order. A line is combined
    as soon as its next origin is present, so only fragments that are not
    next hold a slot. A word that finds no line entry, or no slot that it
    may take, waits in its slice and is looked up again in order after
    every change.
    """

    def __init__(self, revision="A"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.sequence = [SequenceEntry() for _ in range(128)]
        self.groups = [0] * 256
        self.lines = {}
        self.waiting = [[] for _ in range(4)]
        self.written = []
        self.counters = {"accepted": 0, "duplicate": 0, "gap": 0, "group_drop": 0, "reuse_drop": 0}
        self.causes = 0

    def write_descriptor(self, group, word):
        self.groups[group] = word & 0xFFFFFFFFFFFFFFFF

    def write_sequence(self, origin, word):
        self.sequence[origin] = SequenceEntry(word)

    def _drop(self, verdict, counter):
        self.counters[counter] = (self.counters[counter] + 1) & MASK32
        self.causes |= 1 << CAUSE_BIT[verdict]
        return verdict

    def slice_status(self, slice_index):
        """Open lines and slots in use of one slice, once it has settled."""
        open_lines = 0
        used = 0
        for (_, line_address), line in self.lines.items():
            if slice_of(line_address) == slice_index:
                open_lines += 1
                used += len(line.parked)
        return open_lines, used

    def accept(self, header, elements):
        fields = split_header(header)
        origin = fields["origin"]
        group = fields["group"]

        verdict = self.sequence[origin].check(fields["sequence"])
        if verdict == SEQ_DUPLICATE:
            return self._drop(DUPLICATE, "duplicate")
        if verdict == SEQ_GAP:
            return self._drop(GAP, "gap")

        descriptor = self.groups[group]
        count = descriptor_count(descriptor)
        if count == 0 or origin >= count:
            return self._drop(GROUP_DROP, "group_drop")
        self.counters["accepted"] = (self.counters["accepted"] + 1) & MASK32

        host = host_address(descriptor_base(descriptor), fields["line_address"])
        word = (group, fields["line_address"], origin, list(elements), host, count)
        verdict = self._look_up(word)
        if verdict == WAITING:
            self.waiting[slice_of(fields["line_address"])].append(word)
        else:
            self._retry(slice_of(fields["line_address"]))
        return verdict

    def _look_up(self, word):
        group, line_address, origin, elements, host, count = word
        key = (group, line_address)
        line = self.lines.get(key)
        if line is not None and (origin < line.next_origin or origin in line.parked):
            return self._drop(REUSE_DROP, "reuse_drop")

        open_lines, used = self.slice_status(slice_of(line_address))
        next_in_order = origin == (line.next_origin if line is not None else 0)
        if line is None and open_lines >= LINE_ENTRIES:
            return WAITING
        limit = SLOTS - HELD_BACK_SLOTS if self.revision == "B" and not next_in_order else SLOTS
        if not next_in_order and used >= limit:
            return WAITING

        if line is None:
            line = Line(count, host)
            self.lines[key] = line
        line.parked[origin] = elements
        while line.next_origin in line.parked:
            fragment = line.parked.pop(line.next_origin)
            if line.total is None:
                line.total = fragment
            else:
                line.total = [f32_add(x, y) for x, y in zip(line.total, fragment)]
            line.next_origin += 1
        if line.complete():
            del self.lines[key]
            written = [canonical(x) for x in line.total]
            self.written.append((line.host, written))
            if self.revision == "B" and line_nonfinite(written):
                self.causes |= 1 << CAUSE_BIT[NONFINITE]
        return COMBINED

    # Waiting words are looked up again in order until a pass changes nothing.
    def _retry(self, slice_index):
        changed = True
        while changed and self.waiting[slice_index]:
            changed = False
            still = []
            for word in self.waiting[slice_index]:
                if self._look_up(word) == WAITING:
                    still.append(word)
                else:
                    changed = True
            self.waiting[slice_index] = still


# SELF-TEST

def _random_bits(rng):
    choice = rng.random()
    if choice < 0.5:
        return rng.getrandbits(32)
    if choice < 0.7:
        exponent = rng.randint(120, 134)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    if choice < 0.85:
        exponent = rng.randint(0, 2)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    if choice < 0.95:
        exponent = rng.randint(250, 254)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    return rng.choice([0, SIGN, 0x7F800000, 0xFF800000, 0x7F7FFFFF, 0xFF7FFFFF, 1, SIGN | 1, 0x7FFFFF])


def _cancel_and_tie_pairs(rng):
    for _ in range(2000):
        value = _random_bits(rng)
        yield value, value ^ SIGN
        exponent = rng.randint(30, 250)
        value = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
        half_ulp = (exponent - 24) << 23
        yield value, half_ulp | (rng.getrandbits(1) << 31)
        yield value, (half_ulp + 0x400000) | (rng.getrandbits(1) << 31)


# ADMISSION SCENARIOS
# The bench's stall cases, settled: open lines, slots in use and waiting
# words of the slice, for each revision.

def _send(engine, group, line_address, origin, data=None):
    number = engine.sequence[origin].expected
    return engine.accept(make_header(line_address, group, number, origin), data or [0x3F800000] * ELEMENTS)


def _parked_lines(engine, slice_index, count):
    engine.write_descriptor(20, make_descriptor(0x33000000, 32))
    engine.write_descriptor(21, make_descriptor(0x34000000, 3))
    lines = [(20, 0x400 + slice_index), (20, 0x404 + slice_index), (21, 0x408 + slice_index)]
    order = []
    for origin in range(1, 32):
        order += [(lines[0], origin), (lines[1], 32 - origin)]
    order += [(lines[2], 2), (lines[2], 1)]
    for (group, line_address), origin in order[:count]:
        _send(engine, group, line_address, origin)
    return lines


def admission_scenarios(revision):
    """Returns (name, seen, expected) for every scenario of the revision."""
    results = []
    held_back = revision == "B"

    # Revision A's stall traffic: 64 fragments, none of them next
    engine = Engine(revision)
    _parked_lines(engine, 2, 64)
    results.append(("64 not next", (engine.slice_status(2), len(engine.waiting[2])),
                    (((2, 60), 4) if held_back else ((3, 64), 0))))

    # The same lines under the credit split: 60 not ready, then every origin 0, then the rest
    engine = Engine(revision)
    lines = _parked_lines(engine, 2, 60)
    results.append(("60 not ready", (engine.slice_status(2), len(engine.waiting[2])), ((2, 60), 0)))
    for (group, line_address), origin in [(lines[0], 0), (lines[1], 0), (lines[2], 0), (lines[0], 31),
                                          (lines[1], 1), (lines[2], 1), (lines[2], 2)]:
        _send(engine, group, line_address, origin)
    results.append(("split completes", (engine.slice_status(2), len(engine.written)), ((0, 0), 3)))

    # Revision A's sender rule: 63 not next, then origins 0 and 1 of the third line
    engine = Engine(revision)
    lines = _parked_lines(engine, 2, 63)
    results.append(("63 not next", (engine.slice_status(2), len(engine.waiting[2])),
                    (((2, 60), 3) if held_back else ((3, 63), 0))))
    _send(engine, *lines[2], 0)
    _send(engine, *lines[2], 1)
    results.append(("third line written", (engine.slice_status(2), len(engine.written)),
                    (((2, 60), 1) if held_back else ((2, 62), 1))))
    _send(engine, *lines[1], 0)
    _send(engine, *lines[0], 0)
    results.append(("rule 5 completes", (engine.slice_status(2), len(engine.written)), ((0, 0), 3)))

    # Rule 4 broken: 60 slots and 64 entries held, the four origins of a 65th line wait
    engine = Engine(revision)
    engine.write_descriptor(24, make_descriptor(0x37000000, 3))
    engine.write_descriptor(28, make_descriptor(0x3C000000, 4))
    for way in range(LINE_ENTRIES):
        _send(engine, 24, 0x1000 + 4 * way + 1, 0)
    for way in range(60):
        _send(engine, 24, 0x1000 + 4 * way + 1, 2)
    for origin in range(4):
        _send(engine, 28, 0x1800 + 1, origin)
    results.append(("65th line", (engine.slice_status(1), len(engine.waiting[1])), ((64, 60), 4)))

    # Two copies of one origin, both sent before origin 0 of their line
    engine = Engine(revision)
    _parked_lines(engine, 0, 60)
    engine.write_descriptor(26, make_descriptor(0x3A000000, 3))
    verdicts = [_send(engine, 26, 0x2100, 1), _send(engine, 26, 0x2100, 1)]
    verdicts += [_send(engine, 26, 0x2100, 0), _send(engine, 26, 0x2100, 2)]
    expected_verdicts = [WAITING, WAITING, COMBINED, COMBINED] if held_back else \
        [COMBINED, REUSE_DROP, COMBINED, COMBINED]
    results.append(("two copies", (verdicts, engine.counters["reuse_drop"], len(engine.written)),
                    (expected_verdicts, 1, 1)))
    return results


def nonfinite_scenarios(revision):
    """Returns (name, seen, expected) for the NONFINITE cause of single lines."""
    flag = 1 << CAUSE_BIT[NONFINITE]
    finite = [0x3F800000] * ELEMENTS
    cases = [
        ("+inf", [[0x7F800000] + finite[1:]], True),
        ("-inf", [finite[:15] + [0xFF800000]], True),
        ("quiet NaN", [finite[:7] + [0xFFC00123] + finite[8:]], True),
        ("signalling NaN", [finite[:3] + [0x7F800001] + finite[4:]], True),
        ("largest finite", [[0x7F7FFFFF] * ELEMENTS], False),
        ("overflow", [[0x7F7FFFFF] + finite[1:], [0x7F7FFFFF] + finite[1:]], True),
        ("tie below overflow", [[0x7F7FFFFF] + finite[1:], [0x72FFFFFF] + finite[1:]], False),
        ("tie into overflow", [[0x7F7FFFFF] + finite[1:], [0x73000000] + finite[1:]], True),
    ]
    results = []
    for name, contributions, nonfinite in cases:
        engine = Engine(revision)
        engine.write_descriptor(1, make_descriptor(0, len(contributions)))
        for origin, data in enumerate(contributions):
            _send(engine, 1, 0x10, origin, data)
        seen = (len(engine.written), bool(engine.causes & flag))
        results.append((name, seen, (1, nonfinite and revision == "B")))
    return results


def self_test(pairs=400000, seed=1, revision="A"):
    import numpy

    rng = random.Random(seed)
    cases = [(_random_bits(rng), _random_bits(rng)) for _ in range(pairs)]
    cases += list(_cancel_and_tie_pairs(rng))
    left = numpy.array([a for a, _ in cases], dtype=numpy.uint32).view(numpy.float32)
    right = numpy.array([b for _, b in cases], dtype=numpy.uint32).view(numpy.float32)
    with numpy.errstate(all="ignore"):
        reference = (left + right).view(numpy.uint32)

    failures = 0
    for (a, b), expected in zip(cases, reference.tolist()):
        result = f32_add(a, b)
        if is_nan(expected) and is_nan(result):
            continue
        if result != expected:
            failures += 1
            if failures <= 10:
                print(f"adder mismatch: {a:08x} + {b:08x} = {result:08x}, numpy {expected:08x}")
    print(f"adder: {len(cases)} pairs against numpy.float32, {failures} mismatches")

    # Every arrival order gives the same lines
    order_failures = 0
    for trial in range(200):
        count = rng.choice([1, 2, 3, 8, 17])
        contributions = [[_random_bits(rng) for _ in range(ELEMENTS)] for _ in range(count)]
        expected = line_sum(contributions)
        order = list(range(count))
        rng.shuffle(order)
        engine = Engine()
        engine.write_descriptor(7, make_descriptor(0xFFFFFFF0, count))
        for origin in order:
            verdict = engine.accept(make_header(0x20 + trial, 7, 0, origin), contributions[origin])
            if verdict != COMBINED:
                order_failures += 1
        if engine.written != [(host_address(0xFFFFFFF0, 0x20 + trial), expected)]:
            order_failures += 1
    print(f"engine: 200 lines in random arrival order, {order_failures} mismatches")

    # One contributor: NaN made canonical, every other value kept
    one = [0x7F800001, 0xFFC00123, 0x80000000, 0x00000001, 0xFF800000] + [0x3F800000] * 11
    if line_sum([one]) != [CANONICAL_NAN, CANONICAL_NAN, 0x80000000, 0x00000001, 0xFF800000] + [0x3F800000] * 11:
        order_failures += 1
        print("one-contributor line not kept as specified")

    # Sequence rule at its edges
    edges = [(0, 0, SEQ_PASS), (5, 4, SEQ_DUPLICATE), (0x8000, 0, SEQ_DUPLICATE), (0x8001, 0, SEQ_GAP),
             (0, 1, SEQ_GAP), (0, 0xFFFF, SEQ_DUPLICATE), (0, 0x8000, SEQ_DUPLICATE), (0, 0x7FFF, SEQ_GAP)]
    for expected, sequence, verdict in edges:
        if classify_sequence(expected, sequence) != verdict:
            order_failures += 1
            print(f"sequence rule: expected {expected:#x}, sequence {sequence:#x} gives the wrong verdict")

    # A group drop still advances the expected sequence
    engine = Engine()
    if engine.accept(make_header(0, 3, 0, 5), [0] * ELEMENTS) != GROUP_DROP:
        order_failures += 1
    if engine.sequence[5].expected != 1:
        order_failures += 1
        print("group drop did not advance the sequence")

    # Admission and the non-finite flag, printed for revision B only
    scenarios = admission_scenarios(revision) + nonfinite_scenarios(revision)
    scenario_failures = 0
    for name, seen, expected in scenarios:
        if seen != expected:
            scenario_failures += 1
            print(f"revision {revision}, {name}: {seen}, expected {expected}")
    if revision != "A":
        print(f"revision {revision}: {len(scenarios)} admission and flag scenarios, {scenario_failures} mismatches")
        if id_value(4, revision) != 0x52410204:
            scenario_failures += 1
            print(f"revision {revision}: ID {id_value(4, revision):08x}")

    return failures == 0 and order_failures == 0 and scenario_failures == 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=REVISIONS, default="A")
    arguments = parser.parse_args()
    sys.exit(0 if self_test(revision=arguments.revision) else 1)
