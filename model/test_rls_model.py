#!/usr/bin/env python3
"""Checks of the reference model that are too long or too slow for the testbench."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import Channel, bin_word  # noqa: E402
from rls_model import BinState, Config, p_full, process_bin, unpack_complex  # noqa: E402


def p_largest(state):
    """Largest magnitude of a P entry, in real units."""
    full = p_full(state.p_diag, state.p_off)
    largest = max(max(abs(re), abs(im)) for row in full for re, im in row)
    return largest * 2.0 ** (state.exponent - 13)


def trained_state(config, steps=300, seed=5):
    rng = random.Random(seed)
    channel = Channel(random.Random(seed + 1))
    state = BinState(config.delta_exp)
    for _ in range(steps):
        samples = unpack_complex(bin_word(rng, channel, 17), 12, 8)
        process_bin(state, samples[:4], samples[4:], config)
    return state


def test_zero_input_keeps_p_bounded():
    """A bin that sees no signal for a long time grows P back to about delta I and stops there."""
    for delta in (-2, 2, 6):
        config = Config(delta_exp=delta)
        state = trained_state(config)
        assert state.exponent < delta
        weights = [row[:] for row in state.w]
        zero = [(0, 0)] * 4
        history = []
        for _ in range(20000):
            process_bin(state, zero, zero, config)
            history.append((state.exponent, list(state.p_diag), list(state.p_off)))
        assert state.exponent == delta
        assert p_largest(state) <= 2.0 ** (delta + 1)
        assert all(entry == history[-1] for entry in history[-5000:])
        assert state.w == weights


def test_training_reduces_error_power():
    """On a fixed channel the error power of every lane falls well below its first value."""
    config = Config()
    rng = random.Random(9)
    channel = Channel(random.Random(10))
    state = BinState(config.delta_exp)
    powers = []
    for _ in range(200):
        samples = unpack_complex(bin_word(rng, channel, 100), 12, 8)
        _, power = process_bin(state, samples[:4], samples[4:], config)
        powers.append(power)
    for lane in range(4):
        first = sum(p[lane] for p in powers[:5])
        last = sum(p[lane] for p in powers[-5:])
        assert last * 10 < first, (lane, first, last)


if __name__ == "__main__":
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            test()
            print("passed", name)
