"""Bit-exact reference model of Kilauea-DET."""

ANTENNAS = 32
USERS = 8
SLOTS = 24
PARTITIONS = 4
TONES_PER_GROUP = 48
TONE_BEATS = 12
H_BEATS = 96
RECORD_BEATS = 6
G_WORDS = 40
H_WORDS = 128

PKT_CONFIG = 1
PKT_H = 2

FLAG_SAMPLE = 1
FLAG_TABLE = 2
FLAG_SAT = 4
FLAG_ORDER = 8

AMP = {1: 46341, 2: 20724, 3: 10112, 4: 5026}
SCALE = {1: 32768, 2: 6554, 3: 1560, 4: 386}
GROUP_LIMIT = 54
LEVEL = 4096
ECO_HALF_STEP_FROM = 0x4000

MASK64 = (1 << 64) - 1


# rounding and saturation

def rnd(v, s):
    return (v + (1 << (s - 1))) >> s


def sat(v, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return max(low, min(high, v))


def usat(v, n):
    return max(0, min((1 << n) - 1, v))


def to_signed(v, n):
    v &= (1 << n) - 1
    return v - (1 << n) if v >> (n - 1) else v


# Gram engine

def gram(H, N0):
    """H[a][u] = (I, Q) integers of Q1.11, N0 of UQ4.12.

    Returns A (8 x 8 of (Re, Im)), d, s, d_sat, s_sat (lists of 8)."""
    A = [[(0, 0)] * USERS for _ in range(USERS)]
    for u in range(USERS):
        for v in range(u, USERS):
            real = 0
            imag = 0
            for a in range(ANTENNAS):
                hr, hi = H[a][u]
                gr, gi = H[a][v]
                real += hr * gr + hi * gi
                imag += hr * gi - hi * gr
            if u == v:
                A[u][u] = (sat(rnd(real, 10) + N0, 16), 0)
            else:
                entry = (sat(rnd(real, 10), 16), sat(rnd(imag, 10), 16))
                A[u][v] = entry
                # The conjugate of -32768 does not fit in 16 bits, so the
                # negation saturates to 32767.
                A[v][u] = (entry[0], sat(-entry[1], 16))

    d = []
    s = []
    d_sat = []
    s_sat = []
    for u in range(USERS):
        diagonal = A[u][u][0]
        if diagonal <= 0:
            d.append(0xFFFF)
            d_sat.append(1)
        else:
            quotient = (1 << 24) // diagonal
            d.append(min(0xFFFF, quotient))
            d_sat.append(int(quotient > 0xFFFF))

        if N0 == 0:
            s.append(0xFFFF)
            s_sat.append(1)
        elif diagonal <= 0:
            s.append(0)
            s_sat.append(0)
        else:
            # Clipping at 0 counts as clipped too. It needs N0 above the
            # saturated diagonal, so N0 of 8.0 or more.
            sinr = (diagonal << 8) // N0 - (1 << 8)
            s.append(usat(sinr, 16))
            s_sat.append(int(s[-1] != sinr))
    return A, d, s, d_sat, s_sat


# matched filter

def matched_filter(H, y):
    yMF = []
    for u in range(USERS):
        real = 0
        imag = 0
        for a in range(ANTENNAS):
            hr, hi = H[a][u]
            yr, yi = y[a]
            real += hr * yr + hi * yi
            imag += hr * yi - hi * yr
        yMF.append((sat(rnd(real, 10), 16), sat(rnd(imag, 10), 16)))
    return yMF


# Richardson refinement

def user_steps(w_per_user, d, eco=False):
    """Steps that the update applies. In the ECO revision a user whose
    reciprocal is 4.0 or more (d of 0x4000 and up) takes half its step."""
    if not eco:
        return list(w_per_user)
    return [w >> 1 if d[u] >= ECO_HALF_STEP_FROM else w for u, w in enumerate(w_per_user)]


def richardson(A, d, yMF, w_per_user, K, eco=False):
    # Every one of the eight users takes part, whatever the user count, so H
    # columns of inactive users still couple into the active ones.
    steps = user_steps(w_per_user, d, eco)
    x = [(0, 0)] * USERS
    for k in range(K):
        updated = []
        for u in range(USERS):
            zr = 0
            zi = 0
            if k > 0:
                real = 0
                imag = 0
                for v in range(USERS):
                    ar, ai = A[u][v]
                    xr, xi = x[v]
                    real += ar * xr - ai * xi
                    imag += ar * xi + ai * xr
                zr = rnd(real, 12)
                zi = rnd(imag, 12)
            rr = sat(yMF[u][0] - zr, 16)
            ri = sat(yMF[u][1] - zi, 16)
            pr = sat(rnd(d[u] * rr, 12), 20)
            pi = sat(rnd(d[u] * ri, 12), 20)
            qr = rnd(steps[u] * pr, 7)
            qi = rnd(steps[u] * pi, 7)
            updated.append((sat(x[u][0] + qr, 16), sat(x[u][1] + qi, 16)))
        x = updated
    return x


# gain passes

def gain_passes(A, d, s, N0, w_per_user, K, users=USERS, eco=False):
    """Returns g and s_eff of the eight users of a slot, from the eight
    Richardson runs on the columns of A - N0 I.

    T[u][v] is the estimate of user u for a unit symbol of user v alone and
    no noise, through the same steps that a tone takes, the ECO's halved
    steps included. Only users below the user count transmit, so only their
    columns count as interference."""
    T = [[None] * USERS for _ in range(USERS)]
    for v in range(USERS):
        column = []
        for u in range(USERS):
            if u == v:
                column.append((sat(A[v][v][0] - N0, 16), 0))
            else:
                column.append(A[u][v])
        x = richardson(A, d, column, w_per_user, K, eco)
        for u in range(USERS):
            T[u][v] = x[u]

    g = []
    s_eff = []
    for u in range(USERS):
        gain_u = usat(T[u][u][0], 13)
        interference = sum(T[u][v][0] ** 2 + T[u][v][1] ** 2
                           for v in range(users) if v != u)
        power = gain_u * gain_u
        if power == 0:
            sinr = 0
        elif N0 == 0:
            # no noise: signal to interference alone
            if interference == 0:
                sinr = 0xFFFF
            else:
                sinr = min(0xFFFF, (power << 8) // interference)
        else:
            sinr = (s[u] * power) // (power + rnd(s[u] * interference, 8))
        g.append(gain_u)
        s_eff.append(sinr)
    return g, s_eff


# post-detection and LLRs

def equalize(x_u, g_u, s_u, m):
    """Returns (zr, zi, kk): x_u in PAM level units (Q.12) and the LLR scale."""
    den = rnd(g_u * AMP[m], 16)
    if den == 0:
        inv = 0xFFFF
    else:
        inv = min(0xFFFF, (1 << 22) // den)
    zr = sat(rnd(x_u[0] * inv, 10), 18)
    zi = sat(rnd(x_u[1] * inv, 10), 18)
    kk = usat(rnd(s_u * SCALE[m], 14), 16)
    return zr, zi, kk


def soft_bits(z, m, kk):
    metrics = [z]
    h = abs(z)
    for b in range(1, m):
        half = (1 << (m - b)) * LEVEL
        metrics.append(half - h)
        h = abs(h - half)
    return [sat(rnd(kk * f, 20), 6) for f in metrics]


def postdet(x, g, s_eff, mods, users):
    """Returns the 64 LLRs of a tone record as signed integers."""
    llrs = [0] * 64
    for u in range(users):
        m = mods[u]
        zr, zi, kk = equalize(x[u], g[u], s_eff[u], m)
        for b, llr in enumerate(soft_bits(zr, m, kk)):
            llrs[8 * u + b] = llr
        for b, llr in enumerate(soft_bits(zi, m, kk)):
            llrs[8 * u + m + b] = llr
    return llrs


# table and record layouts

def record_words(llrs):
    record = 0
    for i, llr in enumerate(llrs):
        record |= (llr & 0x3F) << (6 * i)
    return [(record >> (64 * j)) & MASK64 for j in range(RECORD_BEATS)]


def record_llrs(words):
    record = 0
    for j, word in enumerate(words):
        record |= word << (64 * j)
    return [to_signed(record >> (6 * i), 6) for i in range(64)]


def pack_entry(value):
    """(I, Q) of 12 bits to a 24-bit {Q, I} field."""
    return (value[0] & 0xFFF) | ((value[1] & 0xFFF) << 12)


def unpack_entry(field):
    return (to_signed(field, 12), to_signed(field >> 12, 12))


def h_words(H):
    words = []
    for u in range(4):
        for a in range(ANTENNAS):
            words.append(pack_entry(H[a][u]) | (pack_entry(H[a][u + 4]) << 24))
    return words


def g_words(A, d, s, N0, d_sat, s_sat):
    def field(value):
        return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)

    words = []
    for u in range(4):
        for v in range(USERS):
            words.append(field(A[u][v]) | (field(A[u + 4][v]) << 32))
    for u in range(USERS):
        words.append(d[u] | (s[u] << 16) | (N0 << 32)
                     | (d_sat[u] << 48) | (s_sat[u] << 49))
    return words


# sample beats

def sample_beats(y):
    """32 samples (I, Q) to the 12 data words of a tone."""
    bits = 0
    for a in range(ANTENNAS):
        bits |= pack_entry(y[a]) << (24 * a)
    return [(bits >> (64 * j)) & MASK64 for j in range(TONE_BEATS)]


def unpack_sample_beats(words):
    """Data words of a tone to 32 samples; missing words read as 0."""
    bits = 0
    for j, word in enumerate(words[:TONE_BEATS]):
        bits |= word << (64 * j)
    return [unpack_entry(bits >> (24 * a)) for a in range(ANTENNAS)]


def smp_tuser(slot, tone, end_of_group=False, end_of_symbol=False):
    return ((slot & 0x1F) | ((tone & 0x3F) << 5)
            | (int(end_of_group) << 11) | (int(end_of_symbol) << 12))


def llr_tuser(slot, tone, end_of_group, end_of_symbol, flags):
    return (smp_tuser(slot, tone, end_of_group, end_of_symbol)
            | ((flags & 0xF) << 13))


def split_tuser(tuser):
    """Returns (slot, tone, end of group, end of symbol, flags)."""
    return (tuser & 0x1F, (tuser >> 5) & 0x3F, (tuser >> 11) & 1,
            (tuser >> 12) & 1, (tuser >> 13) & 0xF)


# channel-estimate packets

def config_beat(slot, users, K, w, mods):
    word = (PKT_CONFIG << 60) | (slot & 0x1F) | ((users & 0xF) << 8)
    word |= ((K & 3) << 12) | ((w & 0xFF) << 16)
    for u, m in enumerate(mods):
        word |= (m & 7) << (24 + 3 * u)
    return word


def h_header(slot, N0):
    return (PKT_H << 60) | (slot & 0x1F) | ((N0 & 0xFFFF) << 16)


def h_data_beats(H):
    bits = 0
    for a in range(ANTENNAS):
        for u in range(USERS):
            bits |= pack_entry(H[a][u]) << (24 * (8 * a + u))
    return [(bits >> (64 * j)) & MASK64 for j in range(H_BEATS)]


def h_packet(slot, N0, H):
    """The 97 beats of an H packet as (tdata, tlast)."""
    data = h_data_beats(H)
    beats = [(h_header(slot, N0), 0)]
    beats += [(word, int(j == H_BEATS - 1)) for j, word in enumerate(data)]
    return beats


def config_packet(slot, users, K, w, mods):
    return [(config_beat(slot, users, K, w, mods), 1)]


def unpack_h_beats(words):
    bits = 0
    for j, word in enumerate(words):
        bits |= word << (64 * j)
    return [[unpack_entry(bits >> (24 * (8 * a + u))) for u in range(USERS)]
            for a in range(ANTENNAS)]


# slot state

def decode_config(word):
    """Returns (users, K, w, mods, ok) of a configuration beat."""
    users = (word >> 8) & 0xF
    K = (word >> 12) & 3
    w = (word >> 16) & 0xFF
    mods = [(word >> (24 + 3 * u)) & 7 for u in range(USERS)]
    ok = 1 <= users <= USERS and K >= 1
    ok = ok and all(1 <= mods[u] <= 4 for u in range(users))
    return users, K, w, mods, ok


class Slot:
    def __init__(self, eco=False):
        self.eco = eco
        self.H = None
        self.N0 = 0
        self.tables = None
        self.h_ok = False
        self.config = None
        self.gains = None

    def valid(self):
        return self.h_ok and self.config is not None and self.config[4]

    def load_h(self, N0, H):
        self.H = H
        self.N0 = N0
        self.tables = gram(H, N0)
        self.h_ok = True

    def detect(self, y):
        """Returns (llrs, saturated) of one tone with this slot's tables."""
        users, K, w, mods, _ = self.config
        A, d, s, d_sat, s_sat = self.tables
        steps = [w] * USERS
        # The partition reruns the passes after every table or configuration
        # write to the slot; they depend only on the tables, K and the steps.
        key = (id(self.tables), K, tuple(steps), users)
        if self.gains is None or self.gains[0] != key:
            self.gains = (key, gain_passes(A, d, s, self.N0, steps, K, users, self.eco))
        g, s_eff = self.gains[1]
        x = richardson(A, d, matched_filter(self.H, y), steps, K, self.eco)
        llrs = postdet(x, g, s_eff, mods, users)
        saturated = any(d_sat[u] or s_sat[u] for u in range(users))
        return llrs, saturated


# output order

class Round:
    def __init__(self):
        self.groups = []
        self.open = True
        self.end_of_symbol = False


class Group:
    def __init__(self, slot, round_, order):
        self.slot = slot
        self.partition = slot % PARTITIONS
        self.round = round_
        self.rank = len(round_.groups)
        self.order = order
        self.closed = False
        self.tones = []
        round_.groups.append(self)


class Detector:
    """Block-level model: feed channel-estimate and sample beats in arrival
    order, then read the LLR beats with output(). eco=True models the ECO
    revision."""

    def __init__(self, eco=False):
        self.eco = eco
        self.slots = [Slot(eco) for _ in range(SLOTS)]
        self.touched = set()
        self.groups = []
        self.round = None
        self.open_groups = {}
        self._chest_drop = False
        self._h_slot = None
        self._h_n0 = 0
        self._h_data = []
        self._smp_drop = False
        self._tone = None

    # resets

    def core_reset(self):
        """Slots invalid, every tone not yet output dropped."""
        self.__init__(self.eco)

    def sample_reset(self):
        """Drops the tone being received. Feed only the tones that the core had
        already dispatched before calling this."""
        self._smp_drop = False
        self._tone = None
        if self.round is not None:
            self._end_round(self.round)

    # channel-estimate port

    def chest(self, beats):
        for data, last in beats:
            self._chest_beat(data, last)

    def _chest_beat(self, data, last):
        if self._chest_drop:
            self._chest_drop = not last
            return

        if self._h_slot is not None:
            self._h_data.append(data)
            if last or len(self._h_data) == H_BEATS:
                slot = self.slots[self._h_slot]
                if last and len(self._h_data) == H_BEATS:
                    slot.load_h(self._h_n0, unpack_h_beats(self._h_data))
                else:
                    slot.h_ok = False
                    self._chest_drop = not last
                self._h_slot = None
            return

        kind = data >> 60
        slot = data & 0x1F
        if slot >= SLOTS or kind not in (PKT_CONFIG, PKT_H):
            self._chest_drop = not last
            return
        self.touched.add(slot)
        if kind == PKT_CONFIG:
            if last:
                self.slots[slot].config = decode_config(data)
            else:
                self._chest_drop = True
        elif last:
            self.slots[slot].h_ok = False
        else:
            self._h_slot = slot
            self._h_n0 = (data >> 16) & 0xFFFF
            self._h_data = []

    # sample port

    def samples(self, beats):
        for data, tuser, last in beats:
            self._smp_beat(data, tuser, last)

    def _smp_beat(self, data, tuser, last):
        if self._smp_drop:
            self._smp_drop = not last
            return
        if self._tone is None:
            self._tone = (tuser, [])
        words = self._tone[1]
        words.append(data)
        if last or len(words) == TONE_BEATS:
            self._dispatch(self._tone[0], words, len(words) != TONE_BEATS or not last)
            self._smp_drop = not last
            self._tone = None

    def _dispatch(self, tuser, words, wrong_length):
        slot, tone, end_of_group, end_of_symbol, _ = split_tuser(tuser)
        flags = 0
        if wrong_length or tone >= TONES_PER_GROUP:
            flags |= FLAG_SAMPLE
        # A tone without usable tables never carries the saturation flag,
        # because its tables and user count are not trusted.
        llrs = [0] * 64
        if slot >= SLOTS or not self.slots[slot].valid():
            flags |= FLAG_TABLE
        else:
            llrs, saturated = self.slots[slot].detect(unpack_sample_beats(words))
            if saturated:
                flags |= FLAG_SAT

        group = self._group_of(slot)
        if group.order:
            flags |= FLAG_ORDER
        group.tones.append((slot, tone, end_of_group, flags, record_words(llrs)))

        # A group also closes at its 54th tone, the size of a reorder ring.
        if end_of_group or len(group.tones) == GROUP_LIMIT:
            group.closed = True
            del self.open_groups[slot]
            if all(g.closed for g in group.round.groups):
                group.round.open = False
        if end_of_symbol:
            self._end_round(self.round)
            self.round.end_of_symbol = True

    def _group_of(self, slot):
        # Slots 24 to 31 take part in the round rule as partition slot mod 4.
        # A later tone of a group that a rule break closed opens a new group.
        group = self.open_groups.get(slot)
        if group is not None:
            return group
        partition = slot % PARTITIONS
        current = self.round
        order = False
        if current is None or not current.open:
            current = Round()
        elif len(current.groups) >= PARTITIONS or any(
                g.partition == partition for g in current.groups):
            self._end_round(current)
            current = Round()
            order = True
        self.round = current
        group = Group(slot, current, order)
        self.groups.append(group)
        self.open_groups[slot] = group
        return group

    def _end_round(self, round_):
        for group in round_.groups:
            if not group.closed:
                group.closed = True
                del self.open_groups[group.slot]
        round_.open = False

    # LLR port

    def output(self):
        """Returns the LLR beats as (tdata, tuser, tlast)."""
        beats = []
        for group in self.groups:
            round_ = group.round
            for index, (slot, tone, end_of_group, flags, words) in enumerate(group.tones):
                end_of_symbol = (round_.end_of_symbol and group is round_.groups[-1]
                                 and index == len(group.tones) - 1)
                tuser = llr_tuser(slot, tone, end_of_group, end_of_symbol, flags)
                for j, word in enumerate(words):
                    beats.append((word, tuser, int(j == RECORD_BEATS - 1)))
        return beats


def run(chest_beats, smp_beats, eco=False):
    detector = Detector(eco)
    detector.chest(chest_beats)
    detector.samples(smp_beats)
    return detector.output()
