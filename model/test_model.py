"""Checks of the reference model against the conventions of the specification."""

import math
import random
import sys

import kdet_model as km


def walsh(index):
    """Column of the 32 x 32 Sylvester Hadamard matrix, entries +1 and -1."""
    return [1 - 2 * (bin(a & index).count("1") & 1) for a in range(km.ANTENNAS)]


def pam_level(bits):
    """Odd PAM level of a Gray-coded dimension, bit 0 the sign.

    Same per-dimension mapping as 3GPP TS 38.211, section 5.1."""
    m = len(bits)
    magnitude = 1
    for i in range(m - 1, 0, -1):
        magnitude = (1 << (m - i)) - (1 - 2 * bits[i]) * magnitude
    return (1 - 2 * bits[0]) * magnitude


def quantize(value):
    return max(-2048, min(2047, round(value)))


def transmit(H, symbols, noise, rng):
    y = []
    for a in range(km.ANTENNAS):
        total = complex(noise * rng.gauss(0, 1), noise * rng.gauss(0, 1))
        for u, symbol in enumerate(symbols):
            total += complex(*H[a][u]) * symbol
        y.append((quantize(total.real), quantize(total.imag)))
    return y


def test_constants():
    for m in range(1, 5):
        amplitude = math.sqrt(3 / (2 * (4 ** m - 1)))
        assert km.AMP[m] == round(amplitude * 65536)
        assert abs(km.SCALE[m] - 4 * amplitude ** 2 * 16384) <= 0.5


def test_record_round_trip():
    rng = random.Random(3)
    llrs = [rng.randint(-32, 31) for _ in range(64)]
    words = km.record_words(llrs)
    assert len(words) == 6 and all(0 <= word < 1 << 64 for word in words)
    assert km.record_llrs(words) == llrs


def test_spec_bit_example():
    # 16-QAM in-phase +3 carries bits (0, 1), and -1 carries (1, 0)
    assert [llr > 0 for llr in km.soft_bits(3 * km.LEVEL, 2, 256)] == [True, False]
    assert [llr > 0 for llr in km.soft_bits(-1 * km.LEVEL, 2, 256)] == [False, True]
    assert pam_level([0, 1]) == 3 and pam_level([1, 0]) == -1


def test_high_snr_decodes_every_modulation():
    rng = random.Random(11)

    # near-orthogonal columns: Walsh columns plus a little noise
    H = [[(quantize(256 * walsh(u)[a] + rng.gauss(0, 4)),
           quantize(256 * walsh(u + 8)[a] + rng.gauss(0, 4)))
          for u in range(km.USERS)] for a in range(km.ANTENNAS)]
    N0 = 20
    w = 0x80
    K = 3
    mods = [1, 2, 3, 4, 4, 3, 2, 1]
    A, d, s, d_sat, s_sat = km.gram(H, N0)
    assert not any(d_sat) and not any(s_sat)

    errors = 0
    checked = 0
    for _ in range(40):
        bits = [[rng.randint(0, 1) for _ in range(2 * m)] for m in mods]
        symbols = []
        for u, m in enumerate(mods):
            amplitude = km.AMP[m] / 65536 * 2048
            symbols.append(complex(pam_level(bits[u][:m]), pam_level(bits[u][m:]))
                           * amplitude / 2048)
        y = transmit(H, symbols, 8.0, rng)
        x = km.richardson(A, d, km.matched_filter(H, y), [w] * 8, K)
        g, s_eff = km.gain_passes(A, d, s, N0, [w] * 8, K)
        llrs = km.postdet(x, g, s_eff, mods, km.USERS)
        for u, m in enumerate(mods):
            for b in range(2 * m):
                checked += 1
                llr = llrs[8 * u + b]
                errors += int(llr == 0 or (llr < 0) != bool(bits[u][b]))
            assert all(llr == 0 for llr in llrs[8 * u + 2 * m:8 * u + 8])
    assert checked == 40 * 2 * sum(mods)
    assert errors == 0, f"{errors} of {checked} bits wrong"


def coupled_pair():
    # A = [[1, 0.5], [0.5, 1]] exactly in Q4.12 once N0 is taken off the
    # diagonal, users 2 to 7 absent
    H = [[(0, 0)] * km.USERS for _ in range(km.ANTENNAS)]
    for a in range(km.ANTENNAS):
        H[a][0] = (256 * walsh(1)[a], 256 * walsh(2)[a])
        H[a][1] = (128 * sum(walsh(i)[a] for i in (1, 3, 5, 7)),
                   128 * sum(walsh(i)[a] for i in (2, 4, 6, 8)))
    return H


def test_coupled_users_gain():
    H = coupled_pair()
    N0 = 1
    A, d, s, d_sat, s_sat = km.gram(H, N0)
    assert A[0][0] == (4097, 0) and A[1][1] == (4097, 0)
    assert A[0][1] == (2048, 0)

    # 64-QAM level +7 on both users, no noise: after two full steps x is
    # 0.75 s, and the gain passes must see the same 0.75
    amplitude = km.AMP[3] / 65536 * 2048
    symbol = complex(7, 7) * amplitude / 2048
    y = transmit(H, [symbol, symbol], 0.0, random.Random(0))
    w = [0x80] * 8
    x = km.richardson(A, d, km.matched_filter(H, y), w, 2)
    g, s_eff = km.gain_passes(A, d, s, N0, w, 2)
    assert abs(g[0] - 3072) <= 2, g[0]
    zr, zi, _ = km.equalize(x[0], g[0], s_eff[0], 3)
    assert abs(zr / km.LEVEL - 7) < 0.05, zr / km.LEVEL
    llrs = km.postdet(x, g, s_eff, [3, 3], 2)
    for u in range(2):
        for part in (llrs[8 * u:8 * u + 3], llrs[8 * u + 3:8 * u + 6]):
            decided = [int(llr < 0) for llr in part]
            assert pam_level(decided) == 7, (u, part)


def test_coupled_users_sinr():
    # After one step x = A s, so each user keeps gain 1 and sees the other at
    # 0.5: with no noise the SINR is 1 / 0.25 = 4.
    H = coupled_pair()
    A, d, s, d_sat, s_sat = km.gram(H, 0)
    g, s_eff = km.gain_passes(A, d, s, 0, [0x80] * 8, 1, 2)
    assert g[0] == 4096, g[0]
    assert s_eff[0] == 4 * 256 and s_eff[1] == s_eff[0], s_eff[:2]

    # With N0 at one step of its format, s clips at 0xFFFF but still counts
    # as noise: 1 / (0.25 + 1 / 256) reads 3.94.
    A, d, s, d_sat, s_sat = km.gram(H, 1)
    assert s[0] == 0xFFFF
    g, s_eff = km.gain_passes(A, d, s, 1, [0x80] * 8, 1, 2)
    assert abs(s_eff[0] / 256 - 1 / (0.25 + 1 / 256)) < 0.01, s_eff[0] / 256

    # A user that leaves the slot by a configuration packet, with its H
    # column still in A, no longer counts as interference.
    g, s_eff = km.gain_passes(A, d, s, 1, [0x80] * 8, 1, 1)
    assert s_eff[0] == 0xFFFF, s_eff[0]


def test_uncoupled_gain_matches_diagonal_formula():
    # With orthogonal columns the passes give the diagonal gain
    # (1 - (1 - w)^K) mu and leave the SINR at A / N0 - 1.
    H = [[(256 * walsh(u)[a], 256 * walsh(u + 8)[a]) for u in range(km.USERS)]
         for a in range(km.ANTENNAS)]
    N0 = 400
    for K in (1, 2, 3):
        for w in (0x40, 0x60, 0x80):
            A, d, s, d_sat, s_sat = km.gram(H, N0)
            g, s_eff = km.gain_passes(A, d, s, N0, [w] * 8, K)
            mu = 1 - N0 / A[0][0][0]
            expected = (1 - (1 - w / 128) ** K) * mu * 4096
            assert abs(g[0] - expected) <= 4, (K, w, g[0], expected)
            assert abs(s_eff[0] - s[0]) <= 2, (K, w, s_eff[0], s[0])


def diagonal_channel(diagonals, N0):
    """Orthogonal Walsh columns whose Gram diagonals are exactly the given
    values once N0 is added."""
    H = [[(0, 0)] * km.USERS for _ in range(km.ANTENNAS)]
    for u, diagonal in enumerate(diagonals):
        # rnd(32 (cI^2 + cQ^2), 10) must equal diagonal - N0
        target = diagonal - N0
        cI, cQ = next((i, q) for i in range(1, 512) for q in (math.isqrt(max(0, 32 * target - i * i)),)
                      if km.rnd(32 * (i * i + q * q), 10) == target)
        for a in range(km.ANTENNAS):
            H[a][u] = (cI * walsh(u)[a], cQ * walsh(u + 8)[a])
    return H


def test_eco_step_threshold():
    # Users 0 to 2 sit just below, at and above a reciprocal of 4.0. Only
    # users 1 and 2 take half the step, user 0 keeps the whole step.
    N0 = 25
    H = diagonal_channel([1025, 1024, 1023, 4096, 4096, 4096, 4096, 4096], N0)
    A, d, s, d_sat, s_sat = km.gram(H, N0)
    assert [A[u][u][0] for u in range(3)] == [1025, 1024, 1023], A[:3]
    assert d[:3] == [0x3FF0, 0x4000, 0x4010], [hex(value) for value in d[:3]]

    amplitude = km.AMP[2] / 65536
    y = transmit(H, [complex(3, -1) * amplitude] * km.USERS, 0.0, random.Random(0))
    yMF = km.matched_filter(H, y)
    w = 0x80
    halved = [w, w >> 1, w >> 1] + [w] * 5
    for K in (1, 2, 3):
        eco = km.richardson(A, d, yMF, [w] * 8, K, eco=True)
        base = km.richardson(A, d, yMF, [w] * 8, K)
        assert eco == km.richardson(A, d, yMF, halved, K), K
        assert eco[0] == base[0], (K, eco[0], base[0])
        for u in (1, 2):
            assert eco[u] != base[u], (K, u, eco[u])


def test_eco_gain_passes_see_half_step():
    # A lone user at d = 0x4000 with a step of 1.0. The base revision
    # measures a gain of mu at every K, and the ECO revision
    # (1 - 2^-K) mu from the halved step.
    N0 = 25
    H = diagonal_channel([1024] + [4096] * 7, N0)
    A, d, s, d_sat, s_sat = km.gram(H, N0)
    assert d[0] == 0x4000
    mu = 1 - N0 / 1024
    for K in (1, 2, 3):
        g_base, _ = km.gain_passes(A, d, s, N0, [0x80] * 8, K, 1)
        g_eco, _ = km.gain_passes(A, d, s, N0, [0x80] * 8, K, 1, eco=True)
        assert abs(g_base[0] - mu * 4096) <= 2, (K, g_base[0])
        expected = (1 - 0.5 ** K) * mu * 4096
        assert abs(g_eco[0] - expected) <= 2, (K, g_eco[0], expected)
        assert g_eco[1:] == g_base[1:], K


if __name__ == "__main__":
    failed = 0
    tests = [name for name in dir() if name.startswith("test_")]
    for name in tests:
        try:
            globals()[name]()
            print(f"PASSED {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAILED {name}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
