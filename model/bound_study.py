"""Zero-input study of the bounded P: a trained bin left quiet, then given signal again."""

import random

import rls_model as m

SEEDS = (1, 2, 3)
SWEEP_SEEDS = (1, 2, 3, 4, 5, 6)
TRAINING = 60
QUIET = 700
RETURN = 200
QUIET_SWEEP = range(500, 1001, 50)

# A bin has recovered when every lane's mean error power over the last 100
# of the RETURN updates is below this (the bound of the unit test).
RECOVERED_LSB = 4

SILENCE = [(0, 0)] * m.LANES
SKIP = m.Config()
NO_SKIP = m.Config(delta_exp=m.EXP_MAX)


def fixed_channel(seed):
    rng = random.Random(seed)
    return [[complex(1.0 if i == j else 0.0) + complex(rng.gauss(0, 0.15), rng.gauss(0, 0.15))
             for j in range(m.LANES)] for i in range(m.LANES)], rng


def quantize(value):
    return max(-2048, min(2047, int(round(value * 2048))))


def training_run(state, channel, rng, updates, config, trace=None, amplitude=0.3, noise=0.01):
    powers = []
    for _ in range(updates):
        symbols = [complex(rng.choice([-amplitude, amplitude]), rng.choice([-amplitude, amplitude])) for _ in range(m.LANES)]
        received = [sum(channel[i][j] * symbols[j] for j in range(m.LANES)) + complex(rng.gauss(0, noise), rng.gauss(0, noise))
                    for i in range(m.LANES)]
        x = [(quantize(v.real), quantize(v.imag)) for v in received]
        d = [(quantize(v.real), quantize(v.imag)) for v in symbols]
        step = {}
        _, power = m.process_bin(state, x, d, config, step)
        if trace is not None:
            step["diagonal"] = [p * 2.0 ** (state.exponent - m.P_FRAC) for p in state.p_diag]
            trace.append(step)
        powers.append(power)
    return powers


def lane_means(powers):
    return [sum(p[lane] for p in powers) / len(powers) for lane in range(m.LANES)]


def trained(seed):
    channel, rng = fixed_channel(seed)
    state = m.BinState(SKIP.delta_exp)
    training_run(state, channel, rng, TRAINING, SKIP)
    return state, channel, rng


def after_quiet(seed, updates, config, trace=None):
    """Exponent after the quiet updates and each lane's error power once the signal is back."""
    state, channel, rng = trained(seed)
    for _ in range(updates):
        m.process_bin(state, SILENCE, SILENCE, config)
    exponent = state.exponent
    powers = training_run(state, channel, rng, RETURN, config, trace)
    return exponent, lane_means(powers[-100:])


def power_text(means):
    return " ".join(f"{mean:.1f}" for mean in means) + f" LSB (largest {max(means) / 2 ** m.W_FRAC:.2g})"


# One run per seed
for seed in SEEDS:
    trace = []
    exponent, without = after_quiet(seed, QUIET, NO_SKIP, trace)
    bounded, with_skip = after_quiet(seed, QUIET, SKIP)
    _, unbroken = after_quiet(seed, 0, SKIP)
    print(f"seed {seed}: exponent {trained(seed)[0].exponent} after {TRAINING} training updates, "
          f"{exponent} after {QUIET} quiet updates without the skip, {bounded} with it")
    print(f"  signal back, no skip: lambda term {m.alpha_of(NO_SKIP.lambda_m, exponent, 0)} LSB, "
          f"alpha' of the first three updates {', '.join(str(step['alpha']) for step in trace[:3])}")
    for number, step in enumerate(trace[:6], 1):
        print(f"  update {number}: P diagonal {' '.join(f'{value:.4g}' for value in step['diagonal'])}")
    negative = next((str(n) for n, step in enumerate(trace, 1) if min(step["diagonal"]) <= 0), f"none in {RETURN}")
    print(f"  first P diagonal entry at or below zero: update {negative}")
    print(f"  error power, last 100 of {RETURN}: {power_text(without)} without the skip")
    print(f"  error power, last 100 of {RETURN}: {power_text(with_skip)} with the skip")
    print(f"  error power, last 100 of {RETURN}: {power_text(unbroken)} with no quiet updates")

# Quiet count sweep without the skip
print(f"recovered means every lane below {RECOVERED_LSB} LSB over the last 100 of {RETURN} updates")
recovered = {}
for seed in SWEEP_SEEDS:
    row = []
    for updates in QUIET_SWEEP:
        exponent, means = after_quiet(seed, updates, NO_SKIP)
        recovered[seed, updates] = max(means) < RECOVERED_LSB
        row.append(f"{updates} (E {exponent}) {'recovered' if recovered[seed, updates] else 'lost'}")
    print(f"seed {seed}: " + ", ".join(row))
safe = [n for n in QUIET_SWEEP if all(recovered[seed, k] for seed in SWEEP_SEEDS for k in QUIET_SWEEP if k <= n)]
lost = [n for n in QUIET_SWEEP if not any(recovered[seed, k] for seed in SWEEP_SEEDS for k in QUIET_SWEEP if k >= n)]
print(f"every seed recovered up to {max(safe, default=None)} quiet updates and was lost from {min(lost, default=None)} on")
