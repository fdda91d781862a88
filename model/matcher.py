"""Matcher and dematcher"""

from dataclasses import dataclass

from .tables import pattern_levels, make_pattern

KIND_NONE = "none"
KIND_SAME_CLASS = "same_class"
KIND_INVALID_BOTTOM = "invalid_bottom"
KIND_INVALID_MIDDLE = "invalid_middle"
KIND_SAME_MIDDLE = "same_middle"
KIND_SAME_SPAN = "same_span"
KIND_OTHER_SPAN = "other_span"
KINDS = [KIND_SAME_CLASS, KIND_INVALID_BOTTOM, KIND_INVALID_MIDDLE, KIND_SAME_MIDDLE,
         KIND_SAME_SPAN, KIND_OTHER_SPAN]


def _bits(value, start, width):
    return (value >> start) & ((1 << width) - 1)


def amplitude(word, a):
    return (word >> (2 * a)) & 3


def bottom_pattern(word, group):
    return (word >> (8 * group)) & 0xFF


def forward(tables, payload):
    """Map one payload word (P bits) to one amplitude word (128 bits)"""
    kt = tables.top_width
    top = tables.top_fwd[_bits(payload, 0, kt)]
    word = 0
    position = kt
    for g, mid_class in enumerate(pattern_levels(top)):
        start = position
        mid_width = tables.mid_width[mid_class]
        mid = tables.mid_entry(mid_class, _bits(payload, position, mid_width))
        position += mid_width
        for j, bot_class in enumerate(pattern_levels(mid)):
            bot_width = tables.bot_width[bot_class]
            pattern = tables.bot_entry(bot_class, _bits(payload, position, bot_width))
            position += bot_width
            word |= pattern << (8 * (4 * g + j))
        position = start + tables.mid_span[mid_class]
    return word


@dataclass
class Dematched:
    payload: int
    invalid_bottom: int
    invalid_middle: int
    invalid_top: int
    length_error: int
    flagged: list


def dematch(tables, word, single_flag_rule=True):
    """Map one amplitude word back to payload bits with the block's counts

    single_flag_rule=False drops the span rule for a lone flagged group, to
    show what that rule protects.
    """
    kt = tables.top_width
    P = tables.payload_bits

    # look up inverse entries
    bottoms = [tables.bot_inv(bottom_pattern(word, b)) for b in range(16)]
    middles = []
    for g in range(4):
        classes = [bottoms[4 * g + j][1] for j in range(4)]
        middles.append(tables.mid_inv(make_pattern(classes)))
    top_valid, top_index = tables.top_inv_entry(make_pattern([m[1] for m in middles]))

    # flag groups and set spans
    flagged = [not middles[g][0] or not all(bottoms[4 * g + j][0] for j in range(4)) for g in range(4)]
    spans = [tables.mid_span[middles[g][1]] for g in range(4)]
    if single_flag_rule and sum(flagged) == 1:
        f = flagged.index(True)
        spans[f] = max(0, P - kt - sum(spans[g] for g in range(4) if g != f))

    # pack groups into their spans
    payload = _bits(top_index, 0, kt)
    position = kt
    for g in range(4):
        _, mid_class, mid_index = middles[g]
        content = _bits(mid_index, 0, tables.mid_width[mid_class])
        filled = tables.mid_width[mid_class]
        for j in range(4):
            _, bot_class, bot_index = bottoms[4 * g + j]
            width = tables.bot_width[bot_class]
            content |= _bits(bot_index, 0, width) << filled
            filled += width
        payload |= _bits(content, 0, spans[g]) << position
        position += spans[g]
    payload = _bits(payload, 0, P)

    return Dematched(
        payload=payload,
        invalid_bottom=sum(1 for v, _, _ in bottoms if not v),
        invalid_middle=sum(1 for v, _, _ in middles if not v),
        invalid_top=0 if top_valid else 1,
        length_error=1 if kt + sum(spans) != P else 0,
        flagged=flagged,
    )


def classify(tables, sent, received):
    """Name the kind of a single amplitude error and the specification's bound"""
    changed = [b for b in range(16) if bottom_pattern(sent, b) != bottom_pattern(received, b)]
    if not changed:
        return KIND_NONE, 0
    if len(changed) > 1:
        raise ValueError("more than one bottom group differs")
    group = changed[0]
    old_valid, old_class, _ = tables.bot_inv(bottom_pattern(sent, group))
    new_valid, new_class, _ = tables.bot_inv(bottom_pattern(received, group))
    if not old_valid:
        raise ValueError("sent word holds an invalid pattern")
    if not new_valid:
        return KIND_INVALID_BOTTOM, 48
    if new_class == old_class:
        return KIND_SAME_CLASS, 8
    g = group // 4
    classes = [tables.bot_inv(bottom_pattern(received, 4 * g + j))[1] for j in range(4)]
    mid_valid, mid_class, _ = tables.mid_inv(make_pattern(classes))
    if not mid_valid:
        return KIND_INVALID_MIDDLE, 48
    old_mid = tables.mid_inv(make_pattern([tables.bot_inv(bottom_pattern(sent, 4 * g + j))[1]
                                           for j in range(4)]))[1]
    if mid_class == old_mid:
        return KIND_SAME_MIDDLE, 48
    if tables.mid_span[mid_class] == tables.mid_span[old_mid]:
        return KIND_SAME_SPAN, 48
    return KIND_OTHER_SPAN, tables.payload_bits


def damage(tables, sent_payload, received_payload):
    return bin((sent_payload ^ received_payload) & ((1 << tables.payload_bits) - 1)).count("1")


@dataclass
class KindStatistics:
    count: int = 0
    most_damaged: int = 0
    over_bound: int = 0
    bound: int = 0


def error_statistics(tables, words, dematcher=dematch):
    """Apply every single amplitude error to each word and measure the damage"""
    statistics = {}
    for payload in words:
        sent = forward(tables, payload)
        for a in range(64):
            for level in range(tables.levels):
                if level == amplitude(sent, a):
                    continue
                received = (sent & ~(3 << (2 * a))) | (level << (2 * a))
                kind, bound = classify(tables, sent, received)
                hurt = damage(tables, payload, dematcher(tables, received).payload)
                entry = statistics.setdefault(kind, KindStatistics(bound=bound))
                entry.count += 1
                entry.most_damaged = max(entry.most_damaged, hurt)
                entry.over_bound += hurt > bound
    return statistics


def damage_limits(tables):
    """Bound of each kind from the widths of one table set"""
    used_mid = tables.used_mid_classes()
    group = max(tables.mid_span[c] for c in used_mid) + tables.top_width
    return {
        KIND_SAME_CLASS: max(tables.bot_width[c] for c in tables.used_bot_classes()),
        KIND_INVALID_BOTTOM: group,
        KIND_INVALID_MIDDLE: group,
        KIND_SAME_MIDDLE: max(tables.mid_span[c] for c in used_mid),
        KIND_SAME_SPAN: group,
        KIND_OTHER_SPAN: tables.payload_bits,
    }
