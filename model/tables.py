"""Table sets and table builder"""

import itertools
import random
from dataclasses import dataclass, field

FWD_ENTRIES = 1024
PAY_MIN = 43
PAY_MAX = 112
GROUP_MAX = 40


def level_energy(level):
    return (2 * level + 1) ** 2


def pattern_levels(pattern):
    return [(pattern >> (2 * k)) & 3 for k in range(4)]


def pattern_energy(pattern):
    return sum(level_energy(level) for level in pattern_levels(pattern))


def make_pattern(fields):
    value = 0
    for k, item in enumerate(fields):
        value |= (item & 3) << (2 * k)
    return value


def amplitude_patterns(levels):
    patterns = [p for p in range(256) if max(pattern_levels(p)) < levels]
    return sorted(patterns, key=lambda p: (pattern_energy(p), p))


@dataclass
class TableSet:
    """Register values and table images as the block holds them"""

    name: str
    levels: int
    payload_bits: int
    top_width: int
    mid_base: list = field(default_factory=lambda: [0] * 4)
    mid_width: list = field(default_factory=lambda: [0] * 4)
    mid_span: list = field(default_factory=lambda: [0] * 4)
    bot_base: list = field(default_factory=lambda: [0] * 4)
    bot_width: list = field(default_factory=lambda: [0] * 4)
    top_fwd: list = field(default_factory=lambda: [0] * 256)
    top_inv: list = field(default_factory=lambda: [0] * 256)
    fwd_entries: list = field(default_factory=lambda: [0] * FWD_ENTRIES)
    inv_words: list = field(default_factory=lambda: [0] * 256)

    # read inverse fields
    def mid_entry(self, cls, index):
        return self.fwd_entries[(self.mid_base[cls] + index) % FWD_ENTRIES]

    def bot_entry(self, cls, index):
        return self.fwd_entries[(self.bot_base[cls] + index) % FWD_ENTRIES]

    def bot_inv(self, pattern):
        word = self.inv_words[pattern]
        return (word >> 10) & 1, (word >> 8) & 3, word & 0xFF

    def mid_inv(self, pattern):
        word = self.inv_words[pattern] >> 32
        return (word >> 10) & 1, (word >> 8) & 3, word & 0xFF

    def top_inv_entry(self, pattern):
        word = self.top_inv[pattern]
        return (word >> 8) & 1, word & 0xFF

    def set_bot_inv(self, pattern, valid, cls, index):
        high = self.inv_words[pattern] & ~0x7FF
        self.inv_words[pattern] = high | (valid << 10) | (cls << 8) | index

    def set_mid_inv(self, pattern, valid, cls, index):
        low = self.inv_words[pattern] & ~(0x7FF << 32)
        self.inv_words[pattern] = low | (((valid << 10) | (cls << 8) | index) << 32)

    # encode registers and SRAM words
    def format_registers(self):
        values = [self.payload_bits, self.top_width]
        for c in range(4):
            values.append((self.mid_span[c] << 24) | (self.mid_width[c] << 16) | self.mid_base[c])
        for c in range(4):
            values.append((self.bot_width[c] << 16) | self.bot_base[c])
        return values

    def fwd_ram_words(self):
        words = []
        for w in range(256):
            value = 0
            for k in range(4):
                value |= self.fwd_entries[4 * w + k] << (8 * k)
            words.append(value)
        return words

    # find classes reached from the top
    def used_mid_classes(self):
        used = set()
        for i in range(1 << self.top_width):
            used.update(pattern_levels(self.top_fwd[i]))
        return sorted(used)

    def used_bot_classes(self):
        used = set()
        for m in self.used_mid_classes():
            for i in range(1 << self.mid_width[m]):
                used.update(pattern_levels(self.mid_entry(m, i)))
        return sorted(used)

    def entries_used(self):
        total = sum(1 << self.mid_width[c] for c in self.used_mid_classes())
        return total + sum(1 << self.bot_width[c] for c in self.used_bot_classes())

    def bottom_sum(self, mid_pattern):
        return sum(self.bot_width[c] for c in pattern_levels(mid_pattern))


@dataclass
class Plan:
    """Class structure of one table set, in order of rising energy

    bottom: index width of each bottom class (rank 0 holds the lowest-energy
    patterns). middle: (bottom width sum, index width) of each middle class.
    """

    name: str
    levels: int
    payload_bits: int
    top_width: int
    bottom: list
    middle: list
    bot_labels: list = None
    mid_labels: list = None
    permute_seed: int = None
    base_order: str = "middle_first"
    base_start: int = 0


def _permutation(count, rng):
    # Prefer a permutation that moves every index so that a rewrite changes every entry.
    order = list(range(count))
    if count < 2:
        return order
    while True:
        rng.shuffle(order)
        if all(order[i] != i for i in range(count)):
            return order


def _nearest(candidates, key):
    return min(candidates, key=key)


def build(plan):
    """Build a consistent table set from a plan"""
    rng = random.Random(plan.permute_seed) if plan.permute_seed is not None else None
    bot_labels = plan.bot_labels or list(range(len(plan.bottom)))
    mid_labels = plan.mid_labels or list(range(len(plan.middle)))
    tables = TableSet(plan.name, plan.levels, plan.payload_bits, plan.top_width)

    # fill bottom classes by energy rank
    patterns = amplitude_patterns(plan.levels)
    bot_members = {}
    bot_energy = {}
    start = 0
    for rank, width in enumerate(plan.bottom):
        label = bot_labels[rank]
        members = patterns[start:start + (1 << width)]
        if len(members) < (1 << width):
            raise ValueError(f"{plan.name}: bottom classes need more than {len(patterns)} patterns")
        start += 1 << width
        if rng:
            members = [members[i] for i in _permutation(len(members), rng)]
        bot_members[label] = members
        bot_energy[label] = sum(pattern_energy(p) for p in members) / len(members)
        tables.bot_width[label] = width

    # fill middle classes by energy rank
    taken = set()
    mid_members = {}
    mid_energy = {}
    for rank, (bottom_sum, width) in enumerate(plan.middle):
        label = mid_labels[rank]
        choices = []
        for classes in itertools.product(sorted(bot_members), repeat=4):
            if sum(tables.bot_width[c] for c in classes) != bottom_sum:
                continue
            pattern = make_pattern(classes)
            if pattern not in taken:
                choices.append((sum(bot_energy[c] for c in classes), pattern))
        choices.sort()
        if len(choices) < (1 << width):
            raise ValueError(f"{plan.name}: middle class {label} needs {1 << width} patterns "
                             f"of bottom sum {bottom_sum}, {len(choices)} left")
        members = [p for _, p in choices[:1 << width]]
        taken.update(members)
        if rng:
            members = [members[i] for i in _permutation(len(members), rng)]
        mid_members[label] = members
        mid_energy[label] = sum(e for e, _ in choices[:1 << width]) / len(members)
        tables.mid_width[label] = width
        tables.mid_span[label] = width + bottom_sum

    # pick top entries with the exact payload
    target = plan.payload_bits - plan.top_width
    choices = []
    for classes in itertools.product(sorted(mid_members), repeat=4):
        if sum(tables.mid_span[c] for c in classes) == target:
            choices.append((sum(mid_energy[c] for c in classes), make_pattern(classes)))
    choices.sort()
    if len(choices) < (1 << plan.top_width):
        raise ValueError(f"{plan.name}: P = {plan.payload_bits} needs {1 << plan.top_width} top "
                         f"patterns with spans summing to {target}, only {len(choices)} exist")
    top_members = [p for _, p in choices[:1 << plan.top_width]]
    reached = {c for p in top_members for c in pattern_levels(p)}
    if reached != set(mid_members):
        raise ValueError(f"{plan.name}: middle classes {sorted(set(mid_members) - reached)} "
                         f"are not reached from the top entries")
    reached = {c for members in mid_members.values() for p in members for c in pattern_levels(p)}
    if reached != set(bot_members):
        raise ValueError(f"{plan.name}: bottom classes {sorted(set(bot_members) - reached)} "
                         f"are not reached from the middle entries")
    if rng:
        top_members = [top_members[i] for i in _permutation(len(top_members), rng)]
    for i, pattern in enumerate(top_members):
        tables.top_fwd[i] = pattern

    # place tables in the forward SRAM
    regions = [("mid", c) for c in sorted(mid_members)] + [("bot", c) for c in sorted(bot_members)]
    if plan.base_order == "bottom_first":
        regions = regions[len(mid_members):] + regions[:len(mid_members)]
    elif plan.base_order == "largest_first":
        sizes = {("mid", c): len(mid_members[c]) for c in mid_members}
        sizes.update({("bot", c): len(bot_members[c]) for c in bot_members})
        regions.sort(key=lambda r: -sizes[r])
    base = plan.base_start
    for kind, label in regions:
        members = mid_members[label] if kind == "mid" else bot_members[label]
        if kind == "mid":
            tables.mid_base[label] = base % FWD_ENTRIES
        else:
            tables.bot_base[label] = base % FWD_ENTRIES
        for i, pattern in enumerate(members):
            tables.fwd_entries[(base + i) % FWD_ENTRIES] = pattern
        base += len(members)
    if base - plan.base_start > FWD_ENTRIES:
        raise ValueError(f"{plan.name}: tables need {base - plan.base_start} forward entries")

    _fill_inverse(tables, bot_members, mid_members, top_members)
    return tables


def _fill_inverse(tables, bot_members, mid_members, top_members):
    # fill bottom entries, substitutes by level distance
    valid_bot = {}
    for label, members in bot_members.items():
        for i, pattern in enumerate(members):
            valid_bot[pattern] = (label, i)
    for pattern in range(256):
        if pattern in valid_bot:
            tables.set_bot_inv(pattern, 1, *valid_bot[pattern])
            continue
        levels = pattern_levels(pattern)
        near = _nearest(valid_bot, key=lambda q: (
            sum(abs(a - b) for a, b in zip(levels, pattern_levels(q))),
            abs(pattern_energy(q) - pattern_energy(pattern)), q))
        tables.set_bot_inv(pattern, 0, *valid_bot[near])

    # fill middle entries, substitutes by differing classes
    valid_mid = {}
    for label, members in mid_members.items():
        for i, pattern in enumerate(members):
            valid_mid[pattern] = (label, i)
    for pattern in range(256):
        if pattern in valid_mid:
            tables.set_mid_inv(pattern, 1, *valid_mid[pattern])
            continue
        classes = pattern_levels(pattern)
        near = _nearest(valid_mid, key=lambda q: (
            sum(a != b for a, b in zip(classes, pattern_levels(q))),
            abs(tables.bottom_sum(q) - tables.bottom_sum(pattern)), q))
        tables.set_mid_inv(pattern, 0, *valid_mid[near])

    # fill top entries, substitutes by differing classes
    valid_top = {pattern: i for i, pattern in enumerate(top_members)}
    target = tables.payload_bits - tables.top_width
    for pattern in range(256):
        if pattern in valid_top:
            tables.top_inv[pattern] = (1 << 8) | valid_top[pattern]
            continue
        classes = pattern_levels(pattern)
        near = _nearest(valid_top, key=lambda q: (
            sum(a != b for a, b in zip(classes, pattern_levels(q))),
            abs(sum(tables.mid_span[c] for c in classes) - target), valid_top[q]))
        tables.top_inv[pattern] = valid_top[near]


def check_structure(tables):
    """Return the faults of a table set that do not need a mapping run"""
    faults = []
    kt = tables.top_width
    if not PAY_MIN <= tables.payload_bits <= PAY_MAX:
        faults.append(f"payload_bits {tables.payload_bits} outside {PAY_MIN}..{PAY_MAX}")
    if not 0 <= kt <= 8:
        faults.append(f"top width {kt} outside 0..8")
    for c in range(4):
        if not 0 <= tables.mid_width[c] <= 8 or not 0 <= tables.bot_width[c] <= 8:
            faults.append(f"class {c} width outside 0..8")
        if not 0 <= tables.mid_base[c] < FWD_ENTRIES or not 0 <= tables.bot_base[c] < FWD_ENTRIES:
            faults.append(f"class {c} base outside the forward SRAM")
    if faults:
        return faults

    # check top entries
    used_mid = tables.used_mid_classes()
    for i in range(1 << kt):
        spans = sum(tables.mid_span[c] for c in pattern_levels(tables.top_fwd[i]))
        if kt + spans != tables.payload_bits:
            faults.append(f"top entry {i}: kt + spans = {kt + spans}, P = {tables.payload_bits}")

    # check middle entries and spans
    for m in used_mid:
        if tables.mid_span[m] > GROUP_MAX:
            faults.append(f"middle class {m}: span {tables.mid_span[m]} over {GROUP_MAX}")
        for i in range(1 << tables.mid_width[m]):
            total = tables.mid_width[m] + tables.bottom_sum(tables.mid_entry(m, i))
            if total != tables.mid_span[m]:
                faults.append(f"middle class {m} entry {i}: width sum {total}, span {tables.mid_span[m]}")

    # check bottom levels
    used_bot = tables.used_bot_classes()
    for b in used_bot:
        for i in range(1 << tables.bot_width[b]):
            if max(pattern_levels(tables.bot_entry(b, i))) >= tables.levels:
                faults.append(f"bottom class {b} entry {i}: level outside the format")

    # check forward regions apart
    owner = {}
    regions = [("middle", c, tables.mid_base[c], tables.mid_width[c]) for c in used_mid]
    regions += [("bottom", c, tables.bot_base[c], tables.bot_width[c]) for c in used_bot]
    for kind, c, base, width in regions:
        for i in range(1 << width):
            slot = (base + i) % FWD_ENTRIES
            if slot in owner:
                faults.append(f"{kind} class {c} overlaps {owner[slot]} at entry {slot}")
                break
            owner[slot] = f"{kind} class {c}"

    faults += _check_inverse(tables, used_mid, used_bot)
    return faults


def _check_inverse(tables, used_mid, used_bot):
    faults = []
    kt = tables.top_width

    # collect forward entries
    expect_bot = {}
    for b in used_bot:
        for i in range(1 << tables.bot_width[b]):
            pattern = tables.bot_entry(b, i)
            if pattern in expect_bot:
                faults.append(f"bottom pattern {pattern:02x} appears twice")
            expect_bot[pattern] = (1, b, i)
    expect_mid = {}
    for m in used_mid:
        for i in range(1 << tables.mid_width[m]):
            pattern = tables.mid_entry(m, i)
            if pattern in expect_mid:
                faults.append(f"middle pattern {pattern:02x} appears twice")
            expect_mid[pattern] = (1, m, i)
    expect_top = {}
    for i in range(1 << kt):
        if tables.top_fwd[i] in expect_top:
            faults.append(f"top pattern {tables.top_fwd[i]:02x} appears twice")
        expect_top[tables.top_fwd[i]] = (1, i)

    # compare inverse entries
    for pattern in range(256):
        valid, cls, index = tables.bot_inv(pattern)
        if pattern in expect_bot:
            if (valid, cls, index) != expect_bot[pattern]:
                faults.append(f"bottom inverse {pattern:02x} is {(valid, cls, index)}, "
                              f"expected {expect_bot[pattern]}")
        elif valid or cls not in used_bot or index >= 1 << tables.bot_width[cls]:
            faults.append(f"bottom inverse {pattern:02x}: bad substitute {(valid, cls, index)}")
        valid, cls, index = tables.mid_inv(pattern)
        if pattern in expect_mid:
            if (valid, cls, index) != expect_mid[pattern]:
                faults.append(f"middle inverse {pattern:02x} is {(valid, cls, index)}, "
                              f"expected {expect_mid[pattern]}")
        elif valid or cls not in used_mid or index >= 1 << tables.mid_width[cls]:
            faults.append(f"middle inverse {pattern:02x}: bad substitute {(valid, cls, index)}")
        valid, index = tables.top_inv_entry(pattern)
        if pattern in expect_top:
            if (valid, index) != expect_top[pattern]:
                faults.append(f"top inverse {pattern:02x} is {(valid, index)}, expected {expect_top[pattern]}")
        elif valid or index >= 1 << kt:
            faults.append(f"top inverse {pattern:02x}: bad substitute {(valid, index)}")
    return faults


def reachable(levels, payload_bits):
    """Find a buildable plan for payload_bits, or None

    Bottom classes take equal widths, which keeps every middle class on one
    bottom sum, and the middle and top layers are searched for the payload.
    """
    patterns = len(amplitude_patterns(levels))
    for width in range(8, -1, -1):
        for count in range(4, 0, -1):
            if count << width > patterns:
                continue
            bottom_sum = 4 * width
            class_patterns = count ** 4
            shapes = itertools.chain.from_iterable(
                itertools.combinations_with_replacement(range(8, -1, -1), n) for n in (4, 3, 2, 1))
            for widths in shapes:
                if sum(1 << w for w in widths) > class_patterns:
                    continue
                spans = [w + bottom_sum for w in widths]
                if max(spans) > GROUP_MAX:
                    continue
                for kt in range(8, -1, -1):
                    target = payload_bits - kt
                    hits = sum(1 for t in itertools.product(spans, repeat=4) if sum(t) == target)
                    if hits < 1 << kt:
                        continue
                    plan = Plan(f"reach_{payload_bits}", levels, payload_bits, kt, [width] * count,
                                [(bottom_sum, w) for w in widths])
                    try:
                        build(plan)
                    except ValueError:
                        continue
                    return plan
    return None


def mean_energy(tables):
    """Mean energy per amplitude for uniform payload bits"""
    bottom = {}
    for b in tables.used_bot_classes():
        entries = [tables.bot_entry(b, i) for i in range(1 << tables.bot_width[b])]
        bottom[b] = sum(pattern_energy(p) for p in entries) / len(entries)
    middle = {}
    for m in tables.used_mid_classes():
        entries = [tables.mid_entry(m, i) for i in range(1 << tables.mid_width[m])]
        middle[m] = sum(sum(bottom[c] for c in pattern_levels(p)) for p in entries) / len(entries)
    tops = [tables.top_fwd[i] for i in range(1 << tables.top_width)]
    return sum(sum(middle[c] for c in pattern_levels(p)) for p in tops) / len(tops) / 64
