#!/usr/bin/env python3
"""Writes the test cases of tests/cases from the reference model."""

import argparse
import cmath
import itertools
import math
import os
import random
import sys

import kdet_model as km

STEPS = (0x40, 0x60, 0x80, 0xA0, 0xC0)
NO_CHEST2 = 0xFFFFFFFF
LEVELS_64QAM = (-7, -5, -3, -1, 1, 3, 5, 7)

SMP_DIGITS = 22
CHEST_DIGITS = 19
LLR_DIGITS = 21


def quantize(value):
    return max(-2048, min(2047, round(value)))


def noise_code(n0):
    return round(n0 * 4096)


class Case:
    def __init__(self, name, seed, eco=False):
        self.name = name
        self.eco = eco
        self.rng = random.Random(seed)
        self.chest = []
        self.chest2 = []
        self.smp = []
        self.chest2_start = None
        self.chest2_at = []
        self.in_order = False
        self.channels = {}
        self.users = {}
        self.decisions = {}
        self.timed = False

    # channel estimates

    def channel(self, users=8, scale=256.0):
        rng = self.rng
        return [[(quantize(rng.gauss(0, scale)), quantize(rng.gauss(0, scale)))
                 if u < users else (0, 0) for u in range(km.USERS)]
                for a in range(km.ANTENNAS)]

    def random_n0(self, low=0.005, high=0.2):
        return noise_code(math.exp(self.rng.uniform(math.log(low), math.log(high))))

    def _add(self, beats, gap, second, at=None):
        target = self.chest2 if second else self.chest
        for index, (data, last) in enumerate(beats):
            target.append((data, last, gap if index == 0 else 0))
        if second:
            self.chest2_at += [self.chest2_start if at is None else at] * len(beats)

    def load(self, slot, N0, H, gap=0, second=False):
        self._add(km.h_packet(slot, N0, H), gap, second)
        if not second or slot not in self.channels:
            self.channels[slot] = (H, N0)

    def configure(self, slot, users, K, w, mods, gap=0, second=False):
        self._add(km.config_packet(slot, users, K, w, mods), gap, second)
        if not second:
            self.users[slot] = (users, mods)

    def take(self, slot, users, K, w, mods):
        """A configuration packet that the port takes before the next tone is
        sent. llr.hex keeps the first tables and llr_alt.hex has every packet."""
        if self.chest2_start is None:
            self.chest2_start = len(self.smp)
        self._add(km.config_packet(slot, users, K, w, mods), 0, True, len(self.smp))
        self.users[slot] = (users, mods)
        self.timed = True

    def raw_chest(self, beats, gap=0):
        self._add(beats, gap, False)

    def start_chest2(self):
        self.chest2_start = len(self.smp)

    def reload(self, slot, N0=None, H=None, config=None, gap=0):
        """New tables for a slot, sent when the sample stream reaches its next
        beat. The tones after it are generated and expected with them."""
        at = len(self.smp)
        if self.chest2_start is None:
            self.chest2_start = at
        self.in_order = True
        if H is not None:
            self._add(km.h_packet(slot, N0, H), gap, True, at)
            self.channels[slot] = (H, N0)
        if config is not None:
            users, K, w, mods = config
            self._add(km.config_packet(slot, users, K, w, mods), 0, True, at)
            self.users[slot] = (users, mods)

    # samples

    def tone_words(self, slot, levels=None, noise=True):
        """levels: (I, Q) PAM levels of each user, else random ones."""
        rng = self.rng
        H, N0 = self.channels.get(slot % km.SLOTS, (None, 0))
        if H is None:
            return [rng.getrandbits(64) for _ in range(km.TONE_BEATS)]
        users, mods = self.users.get(slot % km.SLOTS, (km.USERS, [1] * km.USERS))
        users = max(1, min(km.USERS, users))
        symbols = []
        for u in range(users):
            m = mods[u] if 1 <= mods[u] <= 4 else 1
            if levels is None:
                pair = [2 * rng.randrange(1 << m) - (1 << m) + 1 for _ in range(2)]
            else:
                pair = levels[u]
            symbols.append(complex(*pair) * km.AMP[m] / 65536)
        if not noise:
            N0 = 0
        sigma = math.sqrt(N0 / 4096 / 2) * 2048
        y = []
        for a in range(km.ANTENNAS):
            total = complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
            for u, symbol in enumerate(symbols):
                total += complex(*H[a][u]) * symbol
            y.append((quantize(total.real), quantize(total.imag)))
        return km.sample_beats(y)

    def tone(self, slot, tone, eog=False, eos=False, gap=0, levels=None, noise=True, words=None):
        tuser = km.smp_tuser(slot, tone, eog, eos)
        if words is None:
            words = self.tone_words(slot, levels, noise)
        for j, word in enumerate(words):
            self.smp.append((word, tuser, int(j == km.TONE_BEATS - 1),
                             gap if j == 0 else 0))

    def raw_tone(self, words, tuser, lasts, later_tuser=None, gap=0):
        for j, word in enumerate(words):
            user = tuser if j == 0 or later_tuser is None else later_tuser
            self.smp.append((word, user, lasts[j], gap if j == 0 else 0))

    def symbol(self, rounds, shuffle=False, gap=None, before=None):
        """rounds: lists of (slot, tones) in PRB order; the last tone ends the symbol.
        before: {index in the symbol: action} run ahead of that tone."""
        schedule = []
        for groups in rounds:
            schedule += interleave(groups, self.rng if shuffle else None)
        for index, (slot, tone, eog) in enumerate(schedule):
            if before and index in before:
                before[index]()
            pause = gap() if gap else 0
            self.tone(slot, tone, eog, index == len(schedule) - 1, pause)
        return len(schedule)


def interleave(groups, rng):
    """Tones of one round: round robin, or a random merge with the first tones
    kept in PRB order and the round kept open until its last group starts."""
    left = [count for _, count in groups]
    sent = [0] * len(groups)
    started = 0
    order = []
    while any(left):
        if rng is None:
            choices = [i for i in range(len(groups)) if left[i]]
            for i in choices:
                order.append(i)
                left[i] -= 1
            continue
        choices = [i for i in range(started) if left[i]]
        if started < len(groups):
            if len(choices) == 1 and left[choices[0]] == 1:
                choices = []
            choices.append(started)
        i = rng.choice(choices)
        started = max(started, i + 1)
        order.append(i)
        left[i] -= 1

    schedule = []
    for i in order:
        slot, count = groups[i]
        schedule.append((slot, sent[i], sent[i] == count - 1))
        sent[i] += 1
    return schedule


def random_config(rng, users=None):
    users = users or rng.choice((8, 8, 8, 6, 4, 2))
    mods = [rng.randint(1, 4) for _ in range(km.USERS)]
    return users, rng.randint(1, 3), rng.choice(STEPS + (rng.randint(0x40, 0xC0),)), mods


def walsh(index):
    return [1 - 2 * (bin(a & index).count("1") & 1) for a in range(km.ANTENNAS)]


def coupled_pair(swap=False):
    """Two users with A = [[1, 0.5], [0.5, 1]] exactly, once N0 is off the diagonal."""
    H = [[(0, 0)] * km.USERS for _ in range(km.ANTENNAS)]
    for a in range(km.ANTENNAS):
        plain = (256 * walsh(1)[a], 256 * walsh(2)[a])
        mixed = (128 * sum(walsh(i)[a] for i in (1, 3, 5, 7)),
                 128 * sum(walsh(i)[a] for i in (2, 4, 6, 8)))
        H[a][0], H[a][1] = (mixed, plain) if swap else (plain, mixed)
    return H


def correlation(A, u, v):
    return math.hypot(*A[u][v]) / math.sqrt(A[u][u][0] * A[v][v][0])


def coupled_channel(rng, active, groups, low=0.5, high=0.9, scale=256.0):
    """Columns of each group correlated pairwise by low to high, the other
    active columns independent, the rest 0. Drawn again until every pair of a
    group measures inside the range."""
    while True:
        columns = {}
        for members in groups:
            rho = rng.uniform(low, high)
            base = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(km.ANTENNAS)]
            for v in members:
                turn = cmath.exp(2j * math.pi * rng.random())
                own = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(km.ANTENNAS)]
                columns[v] = [turn * (math.sqrt(rho) * b + math.sqrt(1 - rho) * o) for b, o in zip(base, own)]
        for u in active:
            if u not in columns:
                columns[u] = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(km.ANTENNAS)]
        gains = {u: rng.uniform(0.7, 1.3) for u in columns}
        H = [[(0, 0)] * km.USERS for _ in range(km.ANTENNAS)]
        for u, column in columns.items():
            for a, value in enumerate(column):
                H[a][u] = (quantize(scale * gains[u] * value.real), quantize(scale * gains[u] * value.imag))
        A = km.gram(H, 0)[0]
        if all(low <= correlation(A, u, v) <= high
               for members in groups for u, v in itertools.combinations(members, 2)):
            return H


def decode_level(llrs, m):
    """PAM level whose soft-bit signs the LLRs of one dimension carry, or None."""
    signs = [llr > 0 for llr in llrs]
    if 0 in llrs:
        return None
    for level in range(1 - (1 << m), 1 << m, 2):
        if [f > 0 for f in km.soft_bits(level * km.LEVEL, m, 1 << 16)] == signs:
            return level
    return None


# cases

def workload():
    case = Case("workload", 101)
    rng = case.rng
    configs = {}
    for slot in range(km.SLOTS):
        case.load(slot, case.random_n0(), case.channel())
        configs[slot] = random_config(rng)
        case.configure(slot, *configs[slot])

    done = []

    def reload(slot):
        users, K, w, mods = configs[slot]
        change = len(done) % 3
        done.append(slot)
        if change != 1:
            K = K % 3 + 1
        if change != 0:
            w = rng.choice([step for step in STEPS if step != w])
        configs[slot] = (users, K, w, mods)
        case.reload(slot, case.random_n0(), case.channel(), configs[slot])

    # Reloads of a round's groups start 24 tones after the round, so that the
    # round's tones are dispatched before the new tables can land, and are 6
    # tones apart.
    def after_round(index, slots):
        return {192 * (index + 1) + 24 + 6 * i: (lambda slot=slot: reload(slot)) for i, slot in enumerate(slots)}

    # quarter carrier: 17 groups of 48 tones, one of 12
    sizes = [48] * 17 + [12]

    def carrier(first_slot):
        slots = [first_slot + g for g in range(18)]
        return [list(zip(slots[r:r + 4], sizes[r:r + 4])) for r in range(0, 18, 4)]

    # The first symbol uses slots 0 to 17, the others 4 to 21. Each slot of
    # the second carrier is reloaded once, at most twice a partition in a
    # symbol, after its group and long before its next one.
    starts = []
    for first_slot, before in ((0, after_round(0, [20, 21])),
                               (4, {**after_round(0, range(4, 8)), **after_round(1, range(8, 12))}),
                               (4, {**after_round(2, range(12, 16)), **after_round(3, range(16, 20))}),
                               (4, {})):
        starts.append(len(case.smp))
        case.symbol(carrier(first_slot), before=before)

    reloads, passes = reload_counts(case, starts)
    assert all(count <= 2 for counts in reloads for count in counts), reloads
    assert all(count <= 2 for counts in passes[1:] for count in counts), passes
    assert sorted(done) == list(range(4, 22))
    return case


def reload_counts(case, starts):
    """Per symbol and partition: slots that chest2 writes, and tones that meet
    their slot's gain passes (the first tone of a slot after any write)."""
    symbols = len(starts)

    def symbol_of(beat):
        return max(i for i in range(symbols) if starts[i] <= beat)

    writes = []
    header = True
    for (data, last, _), at in zip(case.chest2, case.chest2_at):
        if header:
            writes.append((at, data & 0x1F))
        header = bool(last)

    reloads = [[0] * km.PARTITIONS for _ in range(symbols)]
    for symbol, slot in {(symbol_of(at), slot) for at, slot in writes}:
        reloads[symbol][slot % km.PARTITIONS] += 1

    passes = [[0] * km.PARTITIONS for _ in range(symbols)]
    stale = set(range(km.SLOTS))
    first = True
    for beat, (_, tuser, last, _) in enumerate(case.smp):
        while writes and writes[0][0] <= beat:
            stale.add(writes.pop(0)[1])
        slot = tuser & 0x1F
        if first and slot in stale:
            stale.discard(slot)
            passes[symbol_of(beat)][slot % km.PARTITIONS] += 1
        first = bool(last)
    return reloads, passes


def coupled():
    case = Case("coupled", 808)
    rng = case.rng
    mods = [3, 3] + [0] * 6
    plan = ((0, 1, False), (1, 2, False), (2, 3, False), (3, 2, True))
    for slot, K, swap in plan:
        case.load(slot, 1, coupled_pair(swap))
        case.configure(slot, 2, K, 0x80, mods)

    # every sign of the outer level 7 on both users, then random levels
    levels = {}
    for slot, K, _ in plan:
        table = [[(7 * a, 7 * b), (7 * c, 7 * d)] for a, b, c, d in itertools.product((1, -1), repeat=4)]
        table += [[(rng.choice(LEVELS_64QAM), rng.choice(LEVELS_64QAM)) for _ in range(2)] for _ in range(8)]
        levels[slot] = table

    iterations = {slot: K for slot, K, _ in plan}
    schedule = interleave([(slot, len(levels[slot])) for slot, _, _ in plan], None)
    for index, (slot, tone, eog) in enumerate(schedule):
        pair = levels[slot][tone]
        case.tone(slot, tone, eog, index == len(schedule) - 1, levels=pair, noise=False)
        if iterations[slot] == 2:
            case.decisions[(slot, tone)] = [(u, 3) + tuple(pair[u]) for u in range(2)]
    return case


def coupled_random():
    case = Case("coupled_random", 909)
    rng = case.rng
    groups = {1: [], 2: [(0, 1)], 3: [(0, 1, 2)], 4: [(0, 1), (2, 3)], 5: [(0, 1, 2)],
              6: [(0, 1), (2, 3, 4)], 7: [(0, 1, 2), (3, 4)], 8: [(0, 1), (2, 3, 4), (5, 6)]}
    for slot in range(km.SLOTS):
        users = slot % 8 + 1
        K = slot % 3 + 1
        w = (0x20, 0x40, 0x60, 0x80)[(slot // 3) % 4]
        mods = [(slot + u) % 4 + 1 for u in range(km.USERS)]
        active = range(users)
        coupling = groups[users]
        n0 = case.random_n0(0.005, 0.2)
        low, high = 0.5, 0.9
        if slot in (8, 17):
            n0 = 0
        if slot == 10:
            # inactive columns with H, one of them coupled to user 0
            active = range(8)
            coupling = [(0, 5), (1, 2)]
        if slot == 19:
            coupling = [(0, 1)]
        if slot == 23:
            low, high = 0.85, 0.95
        H = coupled_channel(rng, active, coupling, low, high)
        if slot == 19:
            for a in range(km.ANTENNAS):
                H[a][3] = (0, 0)
        case.load(slot, n0, H)
        case.configure(slot, users, K, w, mods)

    rounds = [[(4 * r + p, 8) for p in range(km.PARTITIONS)] for r in range(6)]
    case.symbol(rounds[:3])
    case.symbol(rounds[3:], shuffle=True)
    return case


def corners():
    case = Case("corners", 202)
    rng = case.rng
    plan = []
    for K in (1, 2, 3):
        for w in STEPS:
            mods = [2, 3, 4, 1, 4, 3, 2, 4]
            plan.append(dict(users=8, K=K, w=w, mods=mods))
    plan += [
        dict(users=1, K=1, w=0x80, mods=[4] + [0] * 7),
        dict(users=1, K=3, w=0xFF, mods=[1] + [0] * 7),
        dict(users=8, K=3, w=0x08, mods=[3] * 8),
        dict(users=4, K=2, w=0x80, mods=[1, 2, 3, 4], n0=0),
        dict(users=4, K=2, w=0x60, mods=[2, 2, 3, 3], n0=100, zero=2),
        dict(users=4, K=3, w=0xA0, mods=[4, 3, 2, 1], inactive=True),
        dict(users=8, K=2, w=0x80, mods=[1, 2, 3, 4] * 2, strong=True),
        dict(users=3, K=1, w=0x80, mods=[2, 3, 4], n0=0, zero=1),
        dict(users=2, K=2, w=0x80, mods=[3, 4], n0=0xA000),
    ]
    for slot, item in enumerate(plan):
        users = item["users"]
        if item.get("strong"):
            H = case.channel(8, 1024.0)
            for a in range(km.ANTENNAS):
                # column 1 is -j times column 0, so Im A[0][1] saturates low
                re, im = H[a][0]
                re, im = max(-2047, re), max(-2047, im)
                H[a][0] = (re, im)
                H[a][1] = (im, -re)
        else:
            H = case.channel(8 if item.get("inactive") else users)
        if "zero" in item:
            for a in range(km.ANTENNAS):
                H[a][item["zero"]] = (0, 0)
        n0 = item.get("n0", case.random_n0(0.01, 0.2))
        mods = (item["mods"] + [0] * 8)[:8]
        case.load(slot, n0, H)
        case.configure(slot, users, item["K"], item["w"], mods)

    slots = list(range(len(plan)))
    rounds = [[(s, 6) for s in slots[r:r + 4]] for r in range(0, len(slots), 4)]
    case.symbol(rounds[:3])
    case.symbol(rounds[3:], shuffle=True)
    return case


def symbol24():
    case = Case("symbol24", 303)
    rng = case.rng
    for slot in range(km.SLOTS):
        case.load(slot, case.random_n0(), case.channel())
        case.configure(slot, *random_config(rng))

    orders = list(itertools.permutations(range(4)))
    rng.shuffle(orders)
    orders.remove((0, 1, 2, 3))
    orders.remove((1, 2, 3, 0))
    orders = [(0, 1, 2, 3)] + orders[:5] + [(1, 2, 3, 0)] + orders[5:]

    # The same H again for two slots of each partition during the first
    # symbols, so that the copies meet the lanes on the single-port macros
    # while the expected output stays exact.
    case.start_chest2()
    slots = [4 * local_slot + p for p in range(4) for local_slot in rng.sample(range(6), 2)]
    rng.shuffle(slots)
    for slot in slots:
        H, N0 = case.channels[slot]
        case.load(slot, N0, H, gap=rng.randint(1, 200), second=True)

    # four symbols of 6 rounds, every partition order once
    for index in range(4):
        local = [rng.sample(range(6), 6) for _ in range(4)]
        if index == 0:
            local = [[5, 0, 1, 2, 3, 4], [0, 1, 2, 3, 4, 5], [0, 1, 2, 3, 4, 5], [0, 1, 2, 3, 4, 5]]
        if index == 1:
            local = [[1, 0, 2, 3, 4, 5], [0, 1, 2, 3, 4, 5], [0, 1, 2, 3, 4, 5], [0, 1, 2, 3, 4, 5]]
        rounds = []
        for r in range(6):
            order = orders[6 * index + r]
            tones = 6 if index == 0 else None
            rounds.append([(4 * local[p][r] + p, tones or rng.randint(2, 5)) for p in order])
        case.symbol(rounds, shuffle=index > 0)

        if index == 0:
            case.symbol([[(9, 12)]])

    # partial rounds, then a short last group that ends before the symbol
    case.symbol([[(14, 3), (4, 2), (23, 4)], [(7, 2), (13, 3)], [(17, 2)],
                 [(8, 6), (21, 2)]])
    return case


def malformed():
    case = Case("malformed", 404)
    rng = case.rng
    good = [1, 2, 3, 4, 0, 0, 0, 0]

    def load(slot, **kwargs):
        n0 = kwargs.pop("n0", case.random_n0(0.01, 0.1))
        H = kwargs.pop("H", None) or case.channel(8)
        case.load(slot, n0, H, gap=rng.randint(0, 5))
        return H

    def configure(slot, users=4, K=2, w=0x80, mods=good):
        case.configure(slot, users, K, w, mods, gap=rng.randint(0, 5))

    def h_beats(slot, data_beats):
        H = case.channel(8)
        words = km.h_data_beats(H) + [rng.getrandbits(64) for _ in range(8)]
        beats = [(km.h_header(slot, 200), int(data_beats == 0))]
        beats += [(word, int(j == data_beats - 1)) for j, word in enumerate(words[:data_beats])]
        return beats

    # slot tables: control, ignored long config, bad configs
    load(0)
    configure(0)
    load(1)
    configure(1, 8, 3, 0x60, [1, 2, 3, 4, 4, 3, 2, 1])
    case.raw_chest([(km.config_beat(1, 2, 1, 0xC0, [4, 4]), 0),
                    (km.config_beat(1, 3, 1, 0xC0, [4, 4, 4]), 1)])
    for slot, users, K, mods in ((2, 0, 2, good), (3, 9, 2, [1] * 8), (4, 4, 0, good),
                                 (5, 4, 2, [1, 2, 0, 4]), (6, 4, 2, [5, 2, 3, 4])):
        load(slot)
        configure(slot, users, K, 0x80, mods)
    load(7)
    configure(7, 2, 2, 0x80, [1, 2, 7, 0, 5, 6, 7, 0])

    # H packets of the wrong length
    configure(8)
    case.raw_chest(h_beats(8, 95))
    configure(9)
    case.raw_chest(h_beats(9, 98))
    load(10)
    configure(10)
    case.raw_chest(h_beats(10, 50))
    configure(11)
    case.raw_chest(h_beats(11, 1))
    load(11)
    configure(12)
    case.raw_chest(h_beats(12, 0))

    # clipped reciprocal and SINR
    load(13, n0=0)
    configure(13)
    H = case.channel(8)
    for a in range(km.ANTENNAS):
        H[a][2] = (0, 0)
    load(14, n0=100, H=H)
    configure(14)

    # packets that must be dropped whole
    load(15)
    configure(15, 3, 1, 0x80, [2, 2, 2])
    load(16)
    configure(16)
    for kind in (0, 3, 0xF):
        beats = [((kind << 60) | 15, 0), (km.config_beat(15, 8, 3, 0x40, [4] * 8), 0),
                 (km.h_header(16, 0), 0), (km.config_beat(0, 1, 1, 0x40, [1]), 1)]
        case.raw_chest(beats, gap=rng.randint(0, 3))
    case.raw_chest(km.config_packet(24, 8, 3, 0x40, [4] * 8))
    case.raw_chest(km.config_packet(28, 4, 2, 0x80, good))
    case.raw_chest(km.h_packet(31, 100, case.channel(8)))

    # one group a slot
    for slot in range(17):
        count = 3
        for tone in range(count):
            case.tone(slot, tone, tone == count - 1, gap=rng.randint(0, 3))

    # tone lengths and tone numbers, in groups of slot 0
    def tone_of_length(slot, tone, length, last_at, eog=False):
        words = case.tone_words(slot) + [rng.getrandbits(64) for _ in range(4)]
        tuser = km.smp_tuser(slot, tone, eog)
        lasts = [int(j == last_at) for j in range(length)]
        case.raw_tone(words[:length], tuser, lasts)

    case.tone(0, 0)
    tone_of_length(0, 1, 7, 6)
    case.tone(0, 2)
    case.tone(0, 3, eog=True)

    tone_of_length(0, 0, 15, 14)
    tone_of_length(0, 1, 1, 0)
    tone_of_length(0, 2, 12, 99)
    case.raw_tone([rng.getrandbits(64) for _ in range(3)], 0, [0, 0, 1])
    case.tone(0, 3, eog=True)

    case.tone(0, 47)
    case.tone(0, 50)
    case.tone(0, 63, eog=True)

    # tuser of later beats is not read
    words = case.tone_words(7)
    case.raw_tone(words, km.smp_tuser(7, 0), [0] * 11 + [1], later_tuser=km.smp_tuser(9, 5, True, True))
    case.tone(7, 1, eog=True)

    # slot numbers out of range
    for slot in (26, 31):
        for tone in range(3):
            case.tone(slot, tone, tone == 2)

    # round rule: slot 13 meets the closed group of slot 1 in partition 1
    for slot, tone, eog in ((0, 0, 0), (1, 0, 0), (0, 1, 0), (1, 1, 1), (13, 0, 0),
                            (0, 2, 0), (13, 1, 0), (0, 3, 1), (13, 2, 1)):
        case.tone(slot, tone, eog)

    # end of symbol inside a round closes its groups
    case.tone(16, 0)
    case.tone(13, 0)
    case.tone(16, 1, eos=True)
    case.tone(13, 1)
    case.tone(13, 2, eog=True, eos=True)

    # one-beat tones after an idle port
    # The port takes such a tone every two sample cycles, far faster than the
    # dispatcher sends, so the sample FIFO fills at once and stays full while
    # the dispatcher starts from idle. Slots 20 to 23 are unused above.
    burst_slots = range(20, 24)
    for slot in burst_slots:
        case.load(slot, case.random_n0(), case.channel())
        case.configure(slot, *random_config(rng))
    for _ in range(3):
        schedule = interleave([(slot, 6) for slot in burst_slots], None)
        for index, (slot, tone, eog) in enumerate(schedule):
            tuser = km.smp_tuser(slot, tone, eog, index == len(schedule) - 1)
            case.raw_tone(case.tone_words(slot)[:1], tuser, [1], gap=511 if index == 0 else 0)
    return case


def rewrite():
    case = Case("rewrite", 505)
    rng = case.rng
    for slot in range(12):
        case.load(slot, case.random_n0(), case.channel())
        case.configure(slot, *random_config(rng, 8))
    # slots 12 to 23 have no H yet, so their first tones carry the table flag
    for slot in range(12, 24):
        case.configure(slot, *random_config(rng, 8))

    # Every slot has tones in flight before the second stream starts. Group
    # sizes differ from round to round, so a release that is counted against
    # the wrong slot leaves a count that is not 0.
    sets = [list(range(4 * r, 4 * r + 4)) for r in range(6)]
    case.symbol([[(s, 7 - r) for s in group] for r, group in enumerate(sets)])
    case.start_chest2()

    # A slot gets either new H or a new configuration, so that it has one old
    # and one new state. The configurations come first and the tones that
    # follow need their slots at once, so a packet that waits for a wrong
    # in-flight count stops the samples. H of slot 7 is ready while a long
    # group of slot 7 fills its partition.
    loaded = [0, 2, 5, 12, 17, 19, 22]
    configured = [slot for slot in range(24) if slot not in loaded + [7]]
    rng.shuffle(configured)
    rng.shuffle(loaded)
    for slot in configured:
        users, K, w, mods = random_config(rng, 8)
        case.configure(slot, users, K % 3 + 1, w ^ 0x20, [m % 4 + 1 for m in mods],
                       gap=rng.randint(1, 40), second=True)
    for slot in [7] + loaded:
        case.load(slot, case.random_n0(), case.channel(), gap=rng.randint(1, 200), second=True)

    case.symbol([[(s, 3) for s in sets[r]] for r in (3, 4, 5)])
    case.symbol([[(7, 40)]])
    for pair in ((0, 1), (2, 3), (4, 5), (0, 1), (2, 3)):
        case.symbol([[(s, 8) for s in sets[r]] for r in pair])
    return case


def config_hold():
    """Configuration packets taken while a slot has tones in flight, sent by
    the rewrite run after its own case, one form a symbol."""
    case = Case("config_hold", 1010)
    rng = case.rng

    def mods(users):
        return [rng.randint(1, 4) for _ in range(users)] + [0] * (km.USERS - users)

    first = {0: (6, 2, 0x3E, mods(6)), 1: (8, 2, 0x80, mods(8)), 2: (8, 1, 0x60, mods(8))}
    for slot, config in first.items():
        case.load(slot, case.random_n0(), case.channel(config[0]))
        case.configure(slot, *config)

    # Slot 1 has four tones in flight when its packet is taken, and slot 0's
    # packet follows in the next cycle. Slot 1's packet repeats its
    # configuration, so its tones keep their LLRs whenever they dispatch.
    for tone in range(4):
        case.tone(1, tone, eog=tone == 3)
    updated = (7, 2, 0x9F, mods(7))
    case.take(1, *first[1])
    case.take(0, *updated)
    for tone in range(3):
        case.tone(0, tone, eog=tone == 2, eos=tone == 2)

    # The output is held from slot 0's first tone, so slot 0's count cannot
    # drain while its packet waits. Eight tones keep partition 0 busy for the
    # whole form and stay below the nine that the block dispatched here with
    # the output held, since a tone left in the sample FIFO would hold slot
    # 1's tones behind it. Slot 1 joins the round as rank 1, and its end of
    # symbol closes slot 0's group.
    for tone in range(8):
        case.tone(0, tone)
    case.take(0, *updated)
    case.take(1, 5, 3, 0xC0, mods(5))
    for tone in range(3):
        case.tone(1, tone, eog=tone == 2, eos=tone == 2)

    # two packets of slot 2 back to back behind four tones in flight
    for tone in range(4):
        case.tone(2, tone, eog=tone == 3)
    case.take(2, 4, 3, 0xB0, mods(4))
    case.take(2, 8, 2, 0x48, mods(8))
    for tone in range(2):
        case.tone(2, tone, eog=tone == 1, eos=tone == 1)
    return case


def reset():
    case = Case("reset", 606)
    for slot in range(4):
        case.load(slot, case.random_n0(), case.channel())
        case.configure(slot, *random_config(case.rng))
    for _ in range(2):
        case.symbol([[(slot, 12) for slot in range(4)]])
    return case


# s' precision

def gain_terms(A, d, steps, K, users):
    """g^2 and I of the eight users, as the gain passes form them for N0 of 0."""
    T = [[None] * km.USERS for _ in range(km.USERS)]
    for v in range(km.USERS):
        column = [A[u][v] if u != v else (A[v][v][0], 0) for u in range(km.USERS)]
        x = km.richardson(A, d, column, steps, K)
        for u in range(km.USERS):
            T[u][v] = x[u]
    power = [km.usat(T[u][u][0], 13) ** 2 for u in range(km.USERS)]
    interference = [sum(T[u][v][0] ** 2 + T[u][v][1] ** 2 for v in range(users) if v != u)
                    for u in range(km.USERS)]
    return power, interference


def divisor_reach(H, users, K, w, mods, tones):
    """Pairs (user mod 2, bit 3 of I) of the users whose LLRs change on some
    tone when bit 3 of I flips. With N0 of 0 the divisor of s' is I itself,
    and even and odd users take turns on the two dividers."""
    A, d, s, _, _ = km.gram(H, 0)
    steps = [w] * km.USERS
    g, s_eff = km.gain_passes(A, d, s, 0, steps, K, users)
    power, interference = gain_terms(A, d, steps, K, users)
    estimates = [km.richardson(A, d, km.matched_filter(H, km.unpack_sample_beats(words)), steps, K)
                 for words in tones]
    reached = set()
    for u in range(users):
        flipped = interference[u] ^ 8
        if power[u] == 0 or interference[u] == 0 or flipped == 0:
            continue
        assert s_eff[u] == min(0xFFFF, (power[u] << 8) // interference[u])
        # Keep to quotients that the 16 steps of a division hold either way.
        if max(s_eff[u], (power[u] << 8) // flipped) >= 0xFFFF:
            continue
        other = list(s_eff)
        other[u] = (power[u] << 8) // flipped
        if any(km.postdet(x, g, s_eff, mods, users) != km.postdet(x, g, other, mods, users)
               for x in estimates):
            reached.add((u % 2, (interference[u] >> 3) & 1))
    return reached


def sinr_precision(case, slots):
    """Appends slots, one a partition, whose LLRs follow the low bits of the
    s' divisor, and one more symbol with a round of their 24-tone groups."""
    rng = case.rng
    tones = {}
    for slot in slots:
        # One step of 0x04 keeps g and I small, so that s' resolves a change of 8 in I.
        while True:
            H = case.channel()
            mods = [rng.randint(1, 4) for _ in range(km.USERS)]
            case.channels[slot] = (H, 0)
            case.users[slot] = (km.USERS, mods)
            words = [case.tone_words(slot) for _ in range(24)]
            if len(divisor_reach(H, km.USERS, 1, 0x04, mods, words)) == 4:
                break
        case.load(slot, 0, H)
        case.configure(slot, km.USERS, 1, 0x04, mods)
        tones[slot] = words

    schedule = interleave([(slot, len(tones[slot])) for slot in slots], None)
    for index, (slot, tone, eog) in enumerate(schedule):
        case.tone(slot, tone, eog, index == len(schedule) - 1, words=tones[slot][tone])


def sparse():
    case = Case("sparse", 707)
    rng = case.rng
    for slot in (0, 5, 10, 15):
        case.load(slot, case.random_n0(), case.channel(), gap=rng.randint(0, 300))
        case.configure(slot, *random_config(rng), gap=rng.randint(0, 300))
    for _ in range(2):
        case.symbol([[(0, 10), (5, 10), (10, 10), (15, 10)]], shuffle=True,
                    gap=lambda: rng.choice((0, 0, 1, 2, 7, 40, 300)))
    sinr_precision(case, (20, 21, 22, 23))
    return case


# ECO revision

ECO_DIAGONALS = (1025, 1024, 1023)
ECO_PAIRS = ((0, 3), (1, 4), (2, 5), (6, 7))


def weak_column_tuned(H, u, target, rng):
    """Nudges column u one unit at a time until its diagonal rnd(P, 10) is
    target. A unit moves P by about 2 |entry| + 1, well under the 1024 of
    one step of the diagonal, so the walk cannot jump over the target."""
    while True:
        power = sum(H[a][u][0] ** 2 + H[a][u][1] ** 2 for a in range(km.ANTENNAS))
        diagonal = km.rnd(power, 10)
        if diagonal == target:
            return
        a = rng.randrange(km.ANTENNAS)
        part = rng.randrange(2)
        entry = list(H[a][u])
        sign = 1 if entry[part] >= 0 else -1
        entry[part] += sign if diagonal < target else -sign
        H[a][u] = (entry[0], entry[1])


def eco_channel(rng, n0, faint):
    """Users 0 to 2 weak, with diagonals of exactly 1025, 1024 and 1023 (d
    just below, at and just above 4.0), and user 6 fainter still, with the
    diagonal faint (d of 0x8000 and up). Each is coupled to one of the strong
    users 3, 4, 5 and 7, and to no other user, because every column is built
    from Walsh vectors: one shared by the pair and one of its own."""
    vectors = list(range(km.ANTENNAS))
    rng.shuffle(vectors)

    def walsh_vector():
        turn = cmath.exp(2j * math.pi * rng.random())
        return [turn * value for value in walsh(vectors.pop())]

    diagonals = dict(zip((0, 1, 2, 6), ECO_DIAGONALS + (faint,)))
    columns = {}
    for pair in ECO_PAIRS:
        rho = rng.uniform(0.1, 0.3)
        base = walsh_vector()
        for u in pair:
            own = walsh_vector()
            columns[u] = [math.sqrt(rho) * b + math.sqrt(1 - rho) * o for b, o in zip(base, own)]

    H = [[(0, 0)] * km.USERS for _ in range(km.ANTENNAS)]
    for u, column in columns.items():
        target = diagonals[u] - n0 if u in diagonals else 2048 * rng.uniform(0.8, 1.25)
        scale = math.sqrt(target * 1024 / sum(abs(value) ** 2 for value in column))
        for a, value in enumerate(column):
            H[a][u] = (quantize(scale * value.real), quantize(scale * value.imag))
    for u, diagonal in diagonals.items():
        weak_column_tuned(H, u, diagonal - n0, rng)

    A, d, _, d_sat, s_sat = km.gram(H, n0)
    assert all(A[u][u][0] == diagonal for u, diagonal in diagonals.items())
    assert d[:3] == [0x3FF0, 0x4000, 0x4010] and d[6] >= 0x8000, [hex(value) for value in d]
    assert all(d[u] < 0x4000 for u in (3, 4, 5, 7)) and not any(d_sat) and not any(s_sat)
    return H


def eco_steps():
    case = Case("eco_steps", 1313, eco=True)
    rng = case.rng

    # Pair i of K = i mod 3 + 1 and w = STEPS[i mod 5] runs over all 15
    # pairs. Six slots in a row give each partition every K and every step,
    # and the 24 slots hold every pair.
    for slot in range(km.SLOTS):
        partition = slot % km.PARTITIONS
        local = slot // km.PARTITIONS
        pair = (6 * partition + local) % 15
        K = pair % 3 + 1
        w = STEPS[pair % 5]
        mods = [2 + (slot + u) % 3 for u in range(3)] + [rng.randint(2, 4) for _ in range(5)]
        n0 = case.random_n0(0.005, 0.012)
        # d of 0x8000 sets bit 15 alone, and 0xCCCC both top bits
        faint = 512 if slot % 2 == 0 else 320
        case.load(slot, n0, eco_channel(rng, n0, faint))
        case.configure(slot, km.USERS, K, w, mods)

    rounds = [[(4 * r + p, 8) for p in range(km.PARTITIONS)] for r in range(6)]
    case.symbol(rounds[:3])
    case.symbol(rounds[3:], shuffle=True)
    return case


CASES = (workload, corners, symbol24, malformed, rewrite, config_hold, reset, sparse, coupled, coupled_random)
ECO_CASES = (eco_steps,)
ECO_FOLDER = "eco"


# files

def wait_cycles(chest):
    headers = 0
    first = True
    for data, last, _ in chest:
        if first and data >> 60 == km.PKT_H:
            headers += 1
        first = bool(last)
    return 2000 * headers + 1000


def expected(chest, smp, chest2=None, at=None, eco=False):
    """With at, each beat of chest2 is written when the samples reach beat
    at[j]; without, chest2 is written ahead of every sample. eco gives the
    ECO revision's output."""
    detector = km.Detector(eco)
    detector.chest([(data, last) for data, last, _ in chest])
    touched = set()
    if chest2 and at is None:
        detector.touched = set()
        detector.chest([(data, last) for data, last, _ in chest2])
        touched = detector.touched
    if chest2 and at is not None:
        waiting = list(zip(at, chest2))
        for index, (data, tuser, last, _) in enumerate(smp):
            while waiting and waiting[0][0] <= index:
                beat = waiting.pop(0)[1]
                detector.chest([beat[:2]])
            detector.samples([(data, tuser, last)])
        detector.chest([beat[:2] for _, beat in waiting])
    else:
        detector.samples([(data, tuser, last) for data, tuser, last, _ in smp])
    return detector.output(), touched


def llr_lines(beats):
    return [(tuser << 65) | (last << 64) | data for data, tuser, last in beats]


def build(case):
    """Returns the file contents of a case as {name: [int, ...]}."""
    if case.in_order:
        llr, _ = expected(case.chest, case.smp, case.chest2, case.chest2_at, case.eco)
    else:
        llr, _ = expected(case.chest, case.smp, eco=case.eco)
    files = {
        "smp.hex": [(gap << 78) | (tuser << 65) | (last << 64) | data
                    for data, tuser, last, gap in case.smp],
        "chest.hex": [(gap << 65) | (last << 64) | data for data, last, gap in case.chest],
        "llr.hex": llr_lines(llr),
    }
    if case.chest2:
        files["chest2.hex"] = [(gap << 65) | (last << 64) | data
                               for data, last, gap in case.chest2]
        files["chest2_at.hex"] = list(case.chest2_at)
    if case.chest2 and not case.in_order:
        alt, touched = expected(case.chest, case.smp, case.chest2, eco=case.eco)
        files["llr_alt.hex"] = llr_lines(alt)
        check_alternative(llr, alt, touched)

    assert all(beat[-1] < 1 << 9 for beat in case.smp), "sample gap over 9 bits"
    assert all(beat[-1] < 1 << 11 for beat in case.chest + case.chest2), "chest gap over 11 bits"

    files["counts.hex"] = [
        len(files["smp.hex"]),
        len(files["chest.hex"]),
        len(files["llr.hex"]),
        wait_cycles(case.chest),
        case.chest2_at[0] if case.chest2 else NO_CHEST2,
        len(files.get("chest2.hex", [])),
        len(files.get("llr_alt.hex", [])),
        len(files["llr.hex"]) // km.RECORD_BEATS,
    ]
    return files


def check_alternative(llr, alt, touched):
    assert len(llr) == len(alt), "llr_alt differs in length"
    for old, new in zip(llr, alt):
        assert old[1] & 0x1FFF == new[1] & 0x1FFF, "llr_alt differs in tag or order"
        slot = old[1] & 0x1F
        if slot not in touched:
            assert old == new, f"slot {slot} is not rewritten but its output differs"


DIGITS = {"smp.hex": SMP_DIGITS, "chest.hex": CHEST_DIGITS, "chest2.hex": CHEST_DIGITS,
          "chest2_at.hex": 8, "llr.hex": LLR_DIGITS, "llr_alt.hex": LLR_DIGITS, "counts.hex": 8}


def write(root, name, files):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    for stale in ("chest2.hex", "chest2_at.hex", "llr_alt.hex"):
        if stale not in files and os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    for file_name, values in files.items():
        digits = DIGITS[file_name]
        with open(os.path.join(folder, file_name), "w") as handle:
            for value in values:
                assert 0 <= value < 1 << (4 * digits)
                handle.write(f"{value:0{digits}x}\n")


def read(folder, file_name):
    path = os.path.join(folder, file_name)
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[-1] != "":
        raise ValueError(f"{path}: no newline at the end")
    lines = lines[:-1]
    digits = DIGITS[file_name]
    for number, line in enumerate(lines, 1):
        if len(line) != digits or any(c not in "0123456789abcdef" for c in line):
            raise ValueError(f"{path}:{number}: not {digits} hex digits")
    return [int(line, 16) for line in lines]


def check(root, name, case=None):
    """Rebuilds the expected output from the files of a case alone, and checks
    the decisions that the case's generator asks for. A base case must give
    the same output in the ECO revision, which runs it as it stands, and an
    ECO case must give other LLRs in the base revision."""
    eco = case is not None and case.eco
    folder = os.path.join(root, name)
    counts = read(folder, "counts.hex")
    if len(counts) != 8:
        raise ValueError(f"{name}: counts.hex has {len(counts)} lines")
    mask = (1 << 64) - 1
    smp = [(v & mask, (v >> 65) & 0x1FFF, (v >> 64) & 1, v >> 78) for v in read(folder, "smp.hex")]
    chest = [(v & mask, (v >> 64) & 1, v >> 65) for v in read(folder, "chest.hex")]
    llr = read(folder, "llr.hex")
    chest2 = []
    at = []
    if counts[5]:
        chest2 = [(v & mask, (v >> 64) & 1, v >> 65) for v in read(folder, "chest2.hex")]
        at = read(folder, "chest2_at.hex")
    alt_lines = read(folder, "llr_alt.hex") if counts[6] else []
    in_order = bool(chest2) and not alt_lines

    problems = []
    sizes = [len(smp), len(chest), len(llr), wait_cycles(chest), counts[4],
             len(chest2), len(alt_lines), len(llr) // km.RECORD_BEATS]
    if counts[4] == NO_CHEST2:
        if chest2 or alt_lines:
            problems.append("chest2.hex without a start beat")
    elif not counts[4] < len(smp):
        problems.append("chest2 start beyond smp.hex")
    if sizes != counts:
        problems.append(f"counts.hex {counts} against files {sizes}")
    if any(v >> 82 for v in llr):
        problems.append("llr.hex bits 83:82 not 0")
    if chest2 and (len(at) != len(chest2) or at != sorted(at) or at[0] != counts[4]
                   or at[-1] >= len(smp)):
        problems.append("chest2_at.hex is not one rising sample beat for each beat of chest2.hex, "
                        "from the start beat of counts.hex")
        return problems, counts

    def model_output(revision_eco):
        if in_order:
            return expected(chest, smp, chest2, at, revision_eco)[0], None, None
        model = expected(chest, smp, eco=revision_eco)[0]
        if not chest2:
            return model, None, None
        alt, touched = expected(chest, smp, chest2, eco=revision_eco)
        return model, alt, touched

    model, alt, touched = model_output(eco)
    if llr_lines(model) != llr:
        first = next((i for i, (a, b) in enumerate(zip(llr_lines(model), llr)) if a != b),
                     min(len(model), len(llr)))
        problems.append(f"llr.hex differs from the model from line {first + 1}")
    if alt is not None:
        if llr_lines(alt) != alt_lines:
            problems.append("llr_alt.hex differs from the model")
        try:
            check_alternative(model, alt, touched)
        except AssertionError as error:
            problems.append(str(error))
    if case is not None and case.decisions:
        problems += check_decisions(case.decisions, llr)
    if case is not None and case.timed:
        problems += check_timed(chest, smp, chest2, at, llr, alt_lines)

    other, other_alt, _ = model_output(not eco)
    if eco:
        problems += check_eco_differs(llr, llr_lines(other), chest)
    elif llr_lines(other) != llr or (alt is not None and llr_lines(other_alt) != alt_lines):
        problems.append("the ECO revision's model gives other LLRs, so the ECO runs need a copy of this case")
    return problems, counts


def check_eco_differs(llr, base, chest):
    """Every slot of an ECO case with K of 2 or 3 must have tones whose LLRs
    the base revision gets wrong, so that the case fails on the base RTL.
    With K = 1 the half step scales a user's estimate and its measured gain
    alike, so the LLRs of the two revisions agree up to rounding."""
    iterations = {}
    header = True
    for data, last, _ in chest:
        if header and data >> 60 == km.PKT_CONFIG:
            iterations[data & 0x1F] = km.decode_config(data)[1]
        header = bool(last)
    differing = {}
    for first in range(0, len(llr), km.RECORD_BEATS):
        slot = (llr[first] >> 65) & 0x1F
        changed = llr[first:first + km.RECORD_BEATS] != base[first:first + km.RECORD_BEATS]
        differing[slot] = differing.get(slot, 0) + int(changed)
    problems = [f"slot {slot}: no tone whose LLRs differ in the base revision"
                for slot, count in sorted(differing.items()) if count == 0 and iterations.get(slot, 1) > 1]
    if not any(iterations.get(slot, 1) > 1 for slot in differing):
        problems.append("no slot with K of 2 or 3")
    return problems


def check_timed(chest, smp, chest2, at, llr, alt):
    """A case whose packets are taken before the tone at their chest2_at.hex
    line. The bench expects llr_alt.hex for a tone that follows a packet of
    its slot and llr.hex for any other, so that choice must be the model's
    output with each packet written at its beat. The tones must come out in
    the order sent, and every earlier configuration of the slot must give
    other LLRs, so that a tone detected with one of them fails."""
    problems = []
    beats = km.RECORD_BEATS
    timed = llr_lines(expected(chest, smp, chest2, at)[0])
    ahead = [llr_lines(expected(chest, smp, chest2[:count])[0]) for count in range(len(chest2) + 1)]

    def config_of(slot, count):
        found = None
        header = True
        for data, last, _ in chest + chest2[:count]:
            if header and data >> 60 == km.PKT_CONFIG and data & 0x1F == slot:
                found = data
            header = bool(last)
        return found

    starts = []
    header = True
    for index, (_, tuser, last, _) in enumerate(smp):
        if header:
            starts.append((index, tuser))
        header = bool(last)
    if len(starts) * beats != len(llr):
        return [f"{len(starts)} tones sent and {len(llr) // beats} in llr.hex"]

    for tone, (beat, tuser) in enumerate(starts):
        record = slice(tone * beats, (tone + 1) * beats)
        slot = tuser & 0x1F
        if (llr[record.start] >> 65) & 0x7FF != tuser & 0x7FF:
            problems.append(f"tone {tone} (slot {slot}) does not come out in the order sent")
            continue
        taken = sum(1 for line in at if line <= beat)
        after = any(data & 0x1F == slot for data, _, _ in chest2[:taken])
        wanted = (alt if after else llr)[record]
        if timed[record] != wanted:
            problems.append(f"tone {tone} (slot {slot}): the model with each packet at its beat "
                            f"gives other LLRs than {'llr_alt.hex' if after else 'llr.hex'}")
        if after:
            for count in range(len(chest2) + 1):
                if config_of(slot, count) != config_of(slot, taken) and ahead[count][record] == wanted:
                    problems.append(f"tone {tone} (slot {slot}): the configuration after packet {count} "
                                    f"gives the same LLRs as the one it must be detected with")
    return problems


def check_decisions(decisions, llr):
    """Every listed tone of llr.hex must decide the PAM levels it was sent with."""
    problems = []
    records = {}
    for first in range(0, len(llr), km.RECORD_BEATS):
        tuser = llr[first] >> 65
        words = [line & km.MASK64 for line in llr[first:first + km.RECORD_BEATS]]
        records[(tuser & 0x1F, (tuser >> 5) & 0x3F)] = km.record_llrs(words)
    outer = 0
    for (slot, tone), users in sorted(decisions.items()):
        llrs = records.get((slot, tone))
        if llrs is None:
            problems.append(f"slot {slot} tone {tone} is missing from llr.hex")
            continue
        for u, m, level_i, level_q in users:
            decided = (decode_level(llrs[8 * u:8 * u + m], m), decode_level(llrs[8 * u + m:8 * u + 2 * m], m))
            if decided != (level_i, level_q):
                problems.append(f"slot {slot} tone {tone} user {u}: sent ({level_i}, {level_q}), decided {decided}")
            outer += [abs(level_i), abs(level_q)].count((1 << m) - 1)
    if not outer:
        problems.append("no decision at the outer level was checked")
    return problems


def summary(name, counts, llr):
    tuples = [llr_line >> 65 for llr_line in llr[::km.RECORD_BEATS]]
    flags = [0, 0, 0, 0]
    for tuser in tuples:
        for bit in range(4):
            flags[bit] += (tuser >> (13 + bit)) & 1
    symbols = sum((tuser >> 12) & 1 for tuser in tuples)
    return (f"{name:14s} tones {counts[7]:5d}  smp {counts[0]:6d}  chest {counts[1]:5d}  "
            f"llr {counts[2]:6d}  wait {counts[3]:6d}  chest2 {counts[5]:4d}  "
            f"symbols {symbols:2d}  flags sample/table/sat/order {flags}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="check the written files against the model instead of writing")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()

    # ECO cases live in their own folder, since only the ECO revision runs them
    makers = [(maker, args.out) for maker in CASES]
    makers += [(maker, os.path.join(args.out, ECO_FOLDER)) for maker in ECO_CASES]
    names = [maker.__name__ for maker, _ in makers]
    chosen = args.cases or names
    unknown = set(chosen) - set(names)
    if unknown:
        parser.error(f"unknown case {sorted(unknown)}")

    failed = 0
    for maker, root in makers:
        if maker.__name__ not in chosen:
            continue
        case = maker()
        if not args.check:
            write(root, maker.__name__, build(case))
        try:
            problems, counts = check(root, maker.__name__, case)
        except (OSError, ValueError) as error:
            problems, counts = [str(error)], None
        if problems:
            failed += 1
            for problem in problems:
                print(f"{maker.__name__}: {problem}")
        else:
            print(summary(maker.__name__, counts,
                          read(os.path.join(root, maker.__name__), "llr.hex")))
    print(f"{len(chosen) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
