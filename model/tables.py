# ============================================================================
# tables.py  -  sequences and constant tables of the engine
# ============================================================================

import math


def round_half_up(value):
    return math.floor(value + 0.5)


# ----------------------------------------------------------------------------
# NR sequences (3GPP TS 38.211, sections 7.4.2.2 and 7.4.2.3)
# ----------------------------------------------------------------------------

def m_sequence(taps, start):
    bits = list(start) + [0] * (127 - 7)
    for i in range(127 - 7):
        bits[i + 7] = (bits[i + taps[0]] + bits[i + taps[1]]) % 2
    return bits


PSS_X = m_sequence((4, 0), [0, 1, 1, 0, 1, 1, 1])
SSS_X0 = m_sequence((4, 0), [1, 0, 0, 0, 0, 0, 0])
SSS_X1 = m_sequence((1, 0), [1, 0, 0, 0, 0, 0, 0])


def pss_sequence(root):
    return [1 - 2 * PSS_X[(n + 43 * root) % 127] for n in range(127)]


def sss_sequence(nid1, nid2):
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    return [(1 - 2 * SSS_X0[(n + m0) % 127]) * (1 - 2 * SSS_X1[(n + m1) % 127])
            for n in range(127)]


def subcarrier_bin(m):
    return (m + 64) % 128


# ----------------------------------------------------------------------------
# PSS time-domain reference, sign-quantized
# ----------------------------------------------------------------------------

def pss_time(root):
    sequence = pss_sequence(root)
    samples = []
    for n in range(128):
        real = 0.0
        imag = 0.0
        for m in range(127):
            angle = 2.0 * math.pi * (m - 64) * n / 128.0
            real += sequence[m] * math.cos(angle)
            imag += sequence[m] * math.sin(angle)
        samples.append((real, imag))
    return samples


def negative_bit(value):
    return 1 if value < -1e-9 else 0


PSS_REF_I = []
PSS_REF_Q = []
for _root in range(3):
    _samples = pss_time(_root)
    PSS_REF_I.append([negative_bit(re) for re, _ in _samples])
    PSS_REF_Q.append([negative_bit(im) for _, im in _samples])


# ----------------------------------------------------------------------------
# Trigonometric tables
# ----------------------------------------------------------------------------

NCO_COS = [round_half_up(127 * math.cos(2 * math.pi * p / 256)) for p in range(256)]
NCO_SIN = [round_half_up(127 * math.sin(2 * math.pi * p / 256)) for p in range(256)]
ROT_COS = [round_half_up(511 * math.cos(2 * math.pi * p / 256)) for p in range(256)]
ROT_SIN = [round_half_up(511 * math.sin(2 * math.pi * p / 256)) for p in range(256)]
FFT_W_RE = [round_half_up(16383 * math.cos(2 * math.pi * k / 128)) for k in range(64)]
FFT_W_IM = [-round_half_up(16383 * math.sin(2 * math.pi * k / 128)) for k in range(64)]


def near_zero_references():
    found = []
    for root in range(3):
        for n, (re, im) in enumerate(pss_time(root)):
            if 1e-9 <= abs(re) < 1e-6 or 1e-9 <= abs(im) < 1e-6:
                found.append((root, n, re, im))
    return found
