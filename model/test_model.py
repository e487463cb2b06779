# =============================================================================
# test_model.py : properties of the SNF reference model
# =============================================================================

import numpy as np
import pytest

import gen_cases
import snf_model as model

LENGTHS = (256, 128)


def real_frame(samples):
    return [(int(s), 0) for s in samples]


def passthrough_error(samples, n):
    result = model.partition_block(list(samples), 0, model.WireTracker(n),
                                   model.BlockConfig(mask_en=0), n)
    middle = np.array(samples[n // 4:3 * n // 4])
    scaled = np.abs(result.inverse[n // 4:3 * n // 4, 0] - middle * 2 ** result.scale).max()
    output = np.abs(np.array(result.kept) - middle).max()
    return result.scale, int(scaled), int(output)


def tone_power(samples, bin_position):
    t = np.arange(len(samples))
    basis = np.stack([np.cos(2 * np.pi * bin_position * t / 256),
                      np.sin(2 * np.pi * bin_position * t / 256)], axis=1)
    coefficients, *_ = np.linalg.lstsq(basis, np.asarray(samples, dtype=float), rcond=None)
    return float((coefficients ** 2).sum() / 2)


# -----------------------------------------------------------------------------
# Transform
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("n", LENGTHS)
def test_forward_matches_numpy(n):
    # every bin within 4 LSB (complex magnitude) of DFT(x)/N
    rng = np.random.default_rng(1)
    for _ in range(50):
        x = rng.integers(-16383, 16384, n)
        bins = model.natural_order(model.fft(real_frame(x), False, n), n)
        reference = np.fft.fft(x) / n
        assert np.abs(bins[:, 0] + 1j * bins[:, 1] - reference).max() <= 4.0


@pytest.mark.parametrize("n", LENGTHS)
def test_inverse_matches_numpy(n):
    # real part of the unscaled inverse within 16 LSB, far from saturation
    rng = np.random.default_rng(2)
    for _ in range(20):
        spectrum = rng.integers(-100, 101, (n, 2))
        frame = [(int(re), int(-im)) for re, im in spectrum]
        samples = model.natural_order(model.fft(frame, True, n), n)[:, 0]
        reference = np.fft.ifft(spectrum[:, 0] + 1j * spectrum[:, 1]).real * n
        assert np.abs(samples - reference).max() <= 16.0


@pytest.mark.parametrize("n", LENGTHS)
def test_passthrough_bound(n):
    rng = np.random.default_rng(3)
    t = np.arange(n)
    inputs = []
    for position in range(0, n, 7):
        for amplitude in (16383, -16383, 1000, -3):
            impulse = np.zeros(n, dtype=int)
            impulse[position] = amplitude
            inputs.append(impulse)
    for _ in range(60):
        amplitude = float(np.exp(rng.uniform(0.0, np.log(16000.0))))
        bin_position = rng.uniform(0.0, n / 2)
        inputs.append(np.round(amplitude * np.cos(2 * np.pi * bin_position * t / n + rng.uniform(0, 6.3))))
        inputs.append(np.round(rng.normal(0.0, amplitude / 3, n)))

    for samples in inputs:
        samples = [int(v) for v in np.clip(samples, -32767, 32767)]
        h, scaled, output = passthrough_error(samples, n)
        assert scaled <= model.PASS_ERROR[n]
        assert output <= model.pass_limit(h, n)


@pytest.mark.parametrize("n", LENGTHS)
def test_noise_block_keeps_noise(n):
    # a few counts of noise must survive the halving of every stage
    rng = np.random.default_rng(4)
    z = [int(v) for v in np.round(rng.normal(0.0, 3.0, n))]
    h = model.block_scale(z)
    bins = model.natural_order(model.fft(real_frame([s << h for s in z]), False, n), n)
    measured = (bins[:, 0] + 1j * bins[:, 1]) * n / 2 ** h
    reference = np.fft.fft(z)

    assert np.count_nonzero(bins) > n
    error = np.sqrt(np.mean(np.abs(measured - reference) ** 2))
    assert error < 0.05 * np.sqrt(np.mean(np.abs(reference) ** 2))

    result = model.partition_block(z, 0, model.WireTracker(n), model.BlockConfig(mask_en=0), n)
    assert result.kept == z[n // 4:3 * n // 4]


# -----------------------------------------------------------------------------
# Tracker and mask
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("n", LENGTHS)
def test_off_bin_tone_suppressed(n):
    # line at bin 20.5 of 256 in noise, measured over blocks 3 to 9
    rng = np.random.default_rng(5)
    count = 255 + 128 * 10 + 1
    t = np.arange(count)
    z = [int(v) for v in np.round(100.0 * np.cos(2 * np.pi * 20.5 * t / 256 + 0.4)
                                  + rng.normal(0.0, 3.0, count))]
    tracker = model.WireTracker(n)
    before, after = [], []
    for j in range(10):
        final = 255 + 128 * j
        block = model.wire_block(z, [0] * count, final, tracker, model.BlockConfig(), n)
        if j >= 3:
            first = final - 191 if n == 256 else final - 159
            before += z[first:first + 128]
            after += block.kept

    suppression = 10 * np.log10(tone_power(before, 20.5) / tone_power(after, 20.5))
    assert suppression >= 10.0


def test_mask_never_amplifies():
    for excess in range(1, 3000, 7):
        for value in (-32768, -1000, -1, 0, 1, 777, 32767):
            assert abs(model.attenuate(value, excess)) <= abs(value)
    assert model.GAIN[0] == 32768
    assert all(a > b for a, b in zip(model.GAIN, model.GAIN[1:]))


# -----------------------------------------------------------------------------
# Front end and median
# -----------------------------------------------------------------------------

def test_pedestal_error_settles():
    # 1000 LSB of pedestal error for 10 ms (20,000 ticks), then none
    beta, leak_shift, error = 500, 12, 1000
    state = 0
    steady = error * (1 + beta * 2.0 ** (leak_shift - 20))
    peak = 0
    for tick in range(20000):
        y, state = model.restore(error, 0, beta, leak_shift, state)
        peak = max(peak, abs(y))
    assert peak <= steady + 1
    assert abs(state) < 2 ** 35 - 1

    for tick in range(60000):
        y, state = model.restore(0, 0, beta, leak_shift, state)
    assert abs(y) <= 1


def test_median_matches_numpy():
    rng = np.random.default_rng(6)
    for _ in range(3000):
        count = int(rng.integers(1, 17))
        spread = int(rng.choice([3, 100, 32768]))
        values = [int(v) for v in np.clip(rng.integers(-spread, spread, count), -32768, 32767)]
        reference = int(np.sort(values)[(count + 1) // 2 - 1])
        assert model.median(values, [0] * count, 12345, 0) == reference
        assert model.median_search(values) == reference


def test_median_minimum_rule():
    values = list(range(16))
    for free in range(17):
        flags = [0] * free + [1] * (16 - free)
        for median_min in range(32):
            result = model.median(values, flags, -77, median_min)
            if free >= max(median_min, 1):
                assert result == (free + 1) // 2 - 1
            else:
                assert result == -77


# -----------------------------------------------------------------------------
# Whole block
# -----------------------------------------------------------------------------

def noise_ticks(count, seed, pedestal=600):
    rng = np.random.default_rng(seed)
    return [[int(v) for v in np.clip(np.round(pedestal + rng.normal(0.0, 3.0, model.WIRES)), 0, 4095)]
            for _ in range(count)]


def test_no_sample_equals_marker():
    # drive the restoration into saturation so that z reaches -32768
    ticks = noise_ticks(900, 7, pedestal=2048)
    for t in range(600):
        ticks[t] = [0 if w % 2 == 0 else 4095 for w in range(model.WIRES)]
    events = [(model.KIND_WRITE, 0, model.REG_CTRL, 0x2),
              (model.KIND_WRITE, 0, model.REG_FE_CTRL, 15)]
    events += [(model.KIND_WRITE, 0, model.wire_address(w), 40000 << 16 | 2048)
               for w in range(model.WIRES)]
    result = model.run(ticks, events)

    assert result.blocks
    assert min(min(z) for z in result.z) == -32768
    for block in result.blocks:
        beats = block.beats()
        assert beats[0] & 0xFFFF == model.HEADER_MARK
        for beat in beats[1:]:
            for j in range(4):
                assert beat >> (16 * j) & 0xFFFF != model.HEADER_MARK


def test_schedule_spreads_blocks():
    finals = {}
    for wire in range(model.WIRES):
        ticks = [t for t in range(1024) if model.is_final_tick(wire, t)]
        assert all(b - a == 128 for a, b in zip(ticks, ticks[1:]))
        assert 255 <= ticks[0] <= 255 + 127
        finals.update({t: wire for t in ticks})
    assert sorted(t % 128 for t in finals if t < 383) == list(range(3, 128, 4))


def test_fft128_joins_two_halves():
    ticks = noise_ticks(900, 8)
    events = [(model.KIND_WRITE, 0, model.REG_CTRL, 0x2)]
    events += [(model.KIND_WRITE, 0, model.wire_address(w), 600) for w in range(model.WIRES)]
    result = model.run(ticks, events, n=128)

    assert result.blocks
    for block in result.blocks:
        assert len(block.samples) == 128 and len(block.halves) == 2
        first = block.final_tick - 159
        expected = [result.z[t][block.wire] for t in range(first, first + 128)]
        limit = max(model.pass_limit(half.scale, 128) for half in block.halves)
        assert max(abs(a - b) for a, b in zip(block.samples, expected)) <= limit
        assert block.halves[0].kept == block.samples[:64]
        assert block.flagged == int(block.halves[0].flagged or block.halves[1].flagged)


def test_transfer_flags_change_nothing():
    # The bench reads the transfer flag and offset from address bits 30 and
    # 23:16 of an access that a reset cuts. The model must ignore them.
    ticks = noise_ticks(40, 9)
    accesses = [(model.KIND_WRITE, 10, model.wire_address(0), 0x0400_0258, -3, model.KIND_CORE_RESET),
                (model.KIND_READ, 25, model.REG_MEDIAN, 0, 5, model.KIND_AXI_RESET),
                (model.KIND_WRITE, 26, model.wire_address(10), 0x0400_0250, 7, None)]
    plain = [(model.KIND_WRITE, 0, model.wire_address(w), 590) for w in range(model.WIRES)]
    flagged = list(plain)
    for kind, tick, address, data, offset, reset in accesses:
        plain.append((kind, tick, address, data))
        flagged.append((kind, tick, gen_cases.transfer_address(address, offset), data))
        if reset is not None:
            plain.append((reset, tick, 0, 0))
            flagged.append((reset, tick, 0, 0))
    first = model.run(ticks, plain)
    second = model.run(ticks, flagged)

    assert first.reads[0][2] != 0
    assert first.z == second.z and first.flags == second.flags
    assert [r[2] for r in first.reads] == [r[2] for r in second.reads]
