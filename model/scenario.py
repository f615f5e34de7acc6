"""Random PRB-pair traffic for the detector: channels, symbols, noise and whitening."""

import cmath
import math
import random

from mld_model import pack_re, pack_wm, sat

NOISE_STD = 40.0                  # complex noise std at the antennas, in LSB
WHITENED_STD = 64.0               # noise std after whitening


def gaussian(rng, std):
    return complex(rng.gauss(0.0, std / math.sqrt(2.0)), rng.gauss(0.0, std / math.sqrt(2.0)))


def constellation(rng, order):
    levels = {4: 2, 16: 4, 64: 8}[order]
    power = {4: 2.0, 16: 10.0, 64: 42.0}[order]
    a = 2 * rng.randrange(levels) - (levels - 1)
    b = 2 * rng.randrange(levels) - (levels - 1)
    return complex(a, b) / math.sqrt(power)


def quantize(value, bits):
    return (sat(int(round(value.real)), bits), sat(int(round(value.imag)), bits))


def whitening_matrix(covariance):
    """Lower-triangular W with W R W^H = (WHITENED_STD^2) I, in Q4.11."""
    r11, r21, r22 = covariance
    l11 = math.sqrt(r11.real)
    l21 = r21 / l11
    l22 = math.sqrt(max(r22.real - abs(l21) ** 2, 1e-9))
    w11 = WHITENED_STD / l11
    w22 = WHITENED_STD / l22
    w21 = -l21 * w11 / l22
    scale = 2 ** 11
    return (sat(int(round(w11 * scale)), 16), sat(int(round(w22 * scale)), 16),
            (sat(int(round(w21.real * scale)), 16), sat(int(round(w21.imag * scale)), 16)))


class Carrier:
    def __init__(self, rng, snr_db, inr_db, interferer_order):
        self.rng = rng
        self.snr_db = snr_db
        self.inr_db = inr_db
        self.order = interferer_order

    def resource_block(self, count):
        rng = self.rng
        colored = rng.uniform(0.0, 0.5)
        rho = cmath.rect(rng.uniform(0.0, 0.8), rng.uniform(0.0, 2 * math.pi))
        var = NOISE_STD ** 2
        covariance = (var * (1 + colored), var * colored * rho, var * (1 + colored))
        wm = pack_wm(*whitening_matrix(covariance))
        amp_s = NOISE_STD * 10 ** (self.snr_db / 20.0)
        amp_i = NOISE_STD * 10 ** (self.inr_db / 20.0)
        hs = [gaussian(rng, amp_s), gaussian(rng, amp_s)]
        hi = [gaussian(rng, amp_i), gaussian(rng, amp_i)]
        chol = math.sqrt(colored) * var ** 0.5
        res = []
        for _ in range(count):
            drift = [cmath.rect(1.0, rng.uniform(-0.05, 0.05)) for _ in range(2)]
            hs_k = [hs[k] * drift[k] for k in range(2)]
            hi_k = [hi[k] * drift[k] for k in range(2)]
            xs = constellation(rng, 64)
            xi = constellation(rng, self.order)
            common = gaussian(rng, chol)
            noise = [gaussian(rng, NOISE_STD) + common, gaussian(rng, NOISE_STD) + common * rho]
            y = [hs_k[k] * xs + hi_k[k] * xi + noise[k] for k in range(2)]
            word = pack_re([quantize(v, 16) for v in y],
                           [quantize(v, 12) for v in hs_k],
                           [quantize(v, 12) for v in hi_k])
            res.append(word)
        return wm, res


def pair_traffic(carrier, carrier_id, tag, count0=84, count1=84):
    """Transfers of one PRB pair: matrices (data, carrier, slot, tag) and REs (data, last, slot, tag)."""
    matrices = []
    res = []
    for slot, count in ((0, count0), (1, count1)):
        wm, words = carrier.resource_block(count)
        matrices.append((wm, carrier_id, slot, tag))
        for n, word in enumerate(words):
            res.append((word, n == count - 1, slot, tag))
    return matrices, res
