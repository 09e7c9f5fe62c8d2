"""Unit tests of the reference model."""

import random
import unittest

import rls_model as m

# Pass limits
CONVERGENCE_RATIO = 10      # error power falls by at least 10 dB on every lane
RECIPROCAL_ERROR_LSB = 1.0


def fixed_channel(seed):
    rng = random.Random(seed)
    return [[complex(1.0 if i == j else 0.0) + complex(rng.gauss(0, 0.15), rng.gauss(0, 0.15))
             for j in range(4)] for i in range(4)], rng


def quantize(value):
    return max(-2048, min(2047, int(round(value * 2048))))


def training_run(state, channel, rng, bins, config, amplitude=0.3, noise=0.01):
    powers = []
    for _ in range(bins):
        symbols = [complex(rng.choice([-amplitude, amplitude]), rng.choice([-amplitude, amplitude])) for _ in range(4)]
        received = [sum(channel[i][j] * symbols[j] for j in range(4)) + complex(rng.gauss(0, noise), rng.gauss(0, noise))
                    for i in range(4)]
        x = [(quantize(v.real), quantize(v.imag)) for v in received]
        d = [(quantize(v.real), quantize(v.imag)) for v in symbols]
        _, power = m.process_bin(state, x, d, config)
        powers.append(power)
    return powers


def lane_means(powers):
    return [sum(p[lane] for p in powers) / len(powers) for lane in range(4)]


class Convergence(unittest.TestCase):

    def test_every_lane_converges(self):
        channel, rng = fixed_channel(seed=1)
        config = m.Config()
        state = m.BinState(config.delta_exp)
        powers = training_run(state, channel, rng, 400, config)
        first = lane_means(powers[:10])
        last = lane_means(powers[-100:])
        for lane in range(4):
            self.assertGreater(first[lane], CONVERGENCE_RATIO * max(last[lane], 0.5), f"lane {lane}: {first} -> {last}")

    def test_hold_leaves_state(self):
        channel, rng = fixed_channel(seed=2)
        config = m.Config(train=0)
        state = m.BinState(config.delta_exp)
        before = state.copy()
        training_run(state, channel, rng, 20, config)
        self.assertEqual(m.p_word(state), m.p_word(before))
        self.assertEqual(m.w_words(state), m.w_words(before))


class Reciprocal(unittest.TestCase):

    def test_every_mantissa_within_one_lsb(self):
        worst = 0.0
        for mantissa in range(1 << 15, 1 << 16):
            exact = min((1 << 30) / mantissa, (1 << 15) - 1)
            worst = max(worst, abs(m.newton_reciprocal(mantissa) - exact))
        self.assertLessEqual(worst, RECIPROCAL_ERROR_LSB)

    def test_second_correction_fits_three_bits(self):
        # The RTL keeps only the three low bits of the second Newton-Raphson correction
        for mantissa in range(1 << 15, 1 << 16):
            estimate = m.RECIP_SEED[(mantissa >> 9) & 63] << 8
            for _ in range(2):
                correction = (2 << 16) - ((mantissa * estimate) >> 15)
                estimate = (estimate * correction) >> 16
            self.assertIn(correction - (1 << 16), range(8), f"mantissa {mantissa:#x}")

    def test_saturates_near_zero(self):
        for alpha in (-(1 << 30), -1, 0, 1, m.ALPHA_FLOOR - 1):
            self.assertEqual(m.reciprocal(alpha), ((1 << 15) - 1, 7))


class BoundedP(unittest.TestCase):

    def test_zero_input_keeps_p_and_recovers(self):
        config = m.Config()
        state = m.BinState(config.delta_exp)
        channel, rng = fixed_channel(seed=1)
        training_run(state, channel, rng, 50, config)
        for _ in range(3000):
            m.process_bin(state, [(0, 0)] * 4, [(0, 0)] * 4, config)
        self.assertLessEqual(state.exponent, config.delta_exp)
        powers = training_run(state, channel, rng, 200, config)
        for lane, mean in enumerate(lane_means(powers[-100:])):
            self.assertLess(mean, 4, f"lane {lane} did not recover")

    def test_unbounded_p_would_not_recover(self):
        # Without the bound, quiet bins take the exponent from 2 to its limit of 31
        # in 1,277 updates, and the bin then stays far from the recovery above.
        config = m.Config(delta_exp=m.EXP_MAX)
        state = m.BinState(2)
        channel, rng = fixed_channel(seed=1)
        training_run(state, channel, rng, 50, config)
        for _ in range(3000):
            m.process_bin(state, [(0, 0)] * 4, [(0, 0)] * 4, config)
        self.assertEqual(state.exponent, m.EXP_MAX)
        powers = training_run(state, channel, rng, 200, config)
        for lane, mean in enumerate(lane_means(powers[-100:])):
            self.assertGreater(mean, 100, f"lane {lane} recovered without the bound")

if __name__ == "__main__":
    unittest.main()
