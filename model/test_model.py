import dataclasses
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import blstm_model as model


def random_images(seed, scale=40, bias=8192):
    rng = random.Random(seed)
    weights = [sum((rng.randint(-scale, scale) & 0xFF) << (8 * b) for b in range(4))
               for _ in range(model.WEIGHT_WORDS)]
    biases = [sum((rng.randint(-bias, bias) & 0xFFFF) << (16 * b) for b in range(2))
              for _ in range(model.BIAS_WORDS)]
    return weights, biases


def random_frames(seed, stream, count, last=False):
    rng = random.Random(seed)
    frames = [model.Frame(stream, [rng.randint(-128, 127) for _ in range(model.FEATURES)])
              for _ in range(count)]
    frames[-1].last = last
    return frames


def single_unit_images(weights_at, biases_at):
    weights = [0] * model.WEIGHT_WORDS
    for (d, j, p, k), value in weights_at.items():
        weights[model.weight_address(d, j, p, k)] |= (value & 0xFF) << (8 * (j % 4))
    biases = [0] * model.BIAS_WORDS
    for (d, j, p), value in biases_at.items():
        biases[model.bias_address(d, j, p)] |= (value & 0xFFFF) << (16 * (j % 2))
    return model.Parameters(weights, biases)


# activations at the segment boundaries

def test_sig_boundaries():
    expected = {
        0: 2048,
        4095: 3071,
        4096: 3072,
        9727: 3775,
        9728: 3760,
        20479: 4095,
        20480: 4096,
        (1 << 23) - 1: 4096,
        -1: 2048,
        -4096: 1025,
        -4097: 1024,
        -9728: 321,
        -9729: 336,
        -20480: 1,
        -20481: 0,
        -(1 << 23): 0,
    }
    for v, value in expected.items():
        assert model.sig(v) == value, (v, model.sig(v), value)


def test_tnh_boundaries():
    expected = {
        0: 0,
        -1: 0,
        2047: 2046,
        2048: 2048,
        4863: 3454,
        4864: 3424,
        10239: 4094,
        10240: 4096,
        -2048: -2046,
        -2049: -2048,
        -4865: -3424,
        -10240: -4094,
        -10241: -4096,
        32767: 4096,
        -32768: -4096,
    }
    for v, value in expected.items():
        assert model.tnh(v) == value, (v, model.tnh(v), value)


def test_one_complement_symmetry():
    for v in range(-30000, 30000, 7):
        assert model.sig(v) + model.sig(-v - 1) == 4096, v
        assert model.tnh(-v - 1) == -model.tnh(v), v
        assert 0 <= model.sig(v) <= 4096
        assert -4096 <= model.tnh(v) <= 4096


def test_sig_rises_within_each_segment():
    for low, high in ((0, 4096), (4096, 9728), (9728, 20480)):
        values = [model.sig(v) for v in range(low, high)]
        assert values == sorted(values), (low, high)
        assert values[-1] - values[0] > 0


# cell update by hand

def test_cell_update_by_hand():
    # a_i 1.5 -> 3328, a_f 0 -> 2048, a_g -1.0 -> -3070, a_o 5.0 -> 4096, c_prev 1.0
    # c = (2048 * 4096 - 3328 * 3070 + 2048) >> 12 = -1826304 >> 12 = -446
    # h = (4096 * tnh(-446) + 65536) >> 17 = (4096 * -444 + 65536) >> 17 = -14
    assert model.sig(6144) == 3328
    assert model.tnh(-4096) == -3070
    assert model.tnh(-446) == -444
    assert model.cell_update(6144, 0, -4096, 20480, 4096) == (-14, -446)


def test_cell_update_saturates():
    assert model.cell_update(20480, 20480, 20480, 20480, 32767) == (127, 32767)
    assert model.cell_update(20480, 20480, -20480, 20480, -32768) == (-128, -32768)
    assert model.cell_update(-20481, -20481, 0, -20481, 12345) == (0, 0)


def test_cell_step_by_hand():
    # unit 0 sees x[0] = 0.5 through w 1.0 on gate i and h[0] = -1.0 through w 0.5 on gate g
    params = single_unit_images(
        {(0, 0, 0, 0): 32, (0, 0, 2, 32): 16},
        {(0, 0, 0): 4096, (0, 0, 2): -2048, (0, 0, 3): 20480},
    )
    x = [64] + [0] * 31
    h = [-128] + [0] * 31
    c = [4096] + [0] * 31
    h_next, c_next = model.cell_step(params, 0, x, h, c)
    assert h_next[0] == -14
    assert c_next[0] == -446
    assert h_next[1:] == [0] * 31
    assert c_next[1:] == [0] * 31


def test_cell_step_wrong_state_differs():
    params = single_unit_images(
        {(0, 0, 0, 0): 32, (0, 0, 2, 32): 16},
        {(0, 0, 0): 4096, (0, 0, 2): -2048, (0, 0, 3): 20480},
    )
    x = [64] + [0] * 31
    h = [-128] + [0] * 31
    h_next, _ = model.cell_step(params, 0, x, h, [0] * 32)
    assert h_next[0] != -14


# register layout

def test_weight_word_layout():
    address = (1 << 11) | (1 << 8) | (2 << 6) | 33
    assert model.weight_address(1, 6, 2, 33) == address
    weights = [0] * model.WEIGHT_WORDS
    weights[address] = 0x00850000
    params = model.Parameters(weights, [0] * model.BIAS_WORDS)
    assert params.rows[1][2][6][33] == -123
    nonzero = [(d, p, j, k)
               for d in range(2) for p in range(4) for j in range(32) for k in range(64)
               if params.rows[d][p][j][k]]
    assert nonzero == [(1, 2, 6, 33)]


def test_bias_word_layout():
    biases = [0] * model.BIAS_WORDS
    biases[64 + 16 * 3 + 5] = 0x8000_7FFF
    params = model.Parameters([0] * model.WEIGHT_WORDS, biases)
    assert params.bias[1][3][10] == 32767
    assert params.bias[1][3][11] == -32768
    assert params.bias[0][3][10] == 0


def test_accumulator_stays_in_range():
    extreme = model.accumulate([-128] * 64, 32767, [-128] * 32, [-128] * 32)
    assert extreme == 32767 + 64 * 16384
    assert abs(extreme) < 1 << 21


def test_perturbed_weight_changes_output():
    weights, biases = random_images(1)
    frames = [frame.features for frame in random_frames(2, 0, 3)]
    reference, _, _ = model.forward_run(model.Parameters(weights, biases), frames)

    perturbed = list(weights)
    address = model.weight_address(0, 5, 2, 3)
    perturbed[address] ^= 0x40 << 8
    changed, _, _ = model.forward_run(model.Parameters(perturbed, biases), frames)
    assert changed[0][5] != reference[0][5]
    assert [changed[0][j] for j in range(32) if j != 5] == [reference[0][j] for j in range(32) if j != 5]
    assert changed[1] != reference[1]


# directions and encoder

def test_reverse_pass_runs_newest_first():
    weights, biases = random_images(3)
    params = model.Parameters(weights, biases)
    frames = [frame.features for frame in random_frames(4, 0, 5)]
    states = model.reverse_pass(params, frames)
    h, c = [0] * 32, [0] * 32
    for t in (4, 3, 2, 1, 0):
        h, c = model.cell_step(params, 1, frames[t], h, c)
        assert states[t] == h


def test_base_sends_completed_passes_only():
    weights, biases = random_images(5)
    assert model.encode(weights, biases, random_frames(6, 0, 35)) == []

    frames = random_frames(6, 0, 60)
    outputs = model.encode(weights, biases, frames)
    assert [output.number for output in outputs] == list(range(48))
    params = model.Parameters(weights, biases)
    features = [frame.features for frame in frames]
    forward, _, _ = model.forward_run(params, features)
    for n in range(2):
        reverse = model.reverse_pass(params, features[24 * n:24 * n + 36])
        for t in range(24 * n, 24 * n + 24):
            assert outputs[t].forward == forward[t]
            assert outputs[t].reverse == reverse[t - 24 * n]


def test_base_ignores_tlast():
    weights, biases = random_images(7)
    marked = random_frames(8, 1, 40)
    marked[12].last = True
    plain = random_frames(8, 1, 40)
    assert model.encode(weights, biases, marked) == model.encode(weights, biases, plain)


def test_restart_clears_numbering_and_state():
    weights, biases = random_images(9)
    first = random_frames(10, 0, 40)
    second = random_frames(11, 0, 36)
    second[0].restart = True
    together = model.encode(weights, biases, first + second)
    alone = model.encode(weights, biases, random_frames(11, 0, 36))
    assert together[24:] == alone
    assert [output.number for output in together] == list(range(24)) * 2


def test_core_reset_starts_a_segment():
    weights, biases = random_images(12)
    pen = random_frames(13, 0, 36)
    mic = random_frames(14, 1, 36)
    later = random_frames(15, 0, 36)
    later[0].reset = True
    outputs = model.encode(weights, biases, pen + mic[:30] + later + mic[30:])
    assert [(o.stream, o.segment) for o in outputs] == [(0, 0)] * 24 + [(0, 1)] * 24

    alone = model.encode(weights, biases, random_frames(15, 0, 36))
    assert [dataclasses.replace(o, segment=0) for o in outputs[24:]] == alone


def test_streams_are_independent():
    weights, biases = random_images(16)
    pen = random_frames(17, 0, 60)
    mic = random_frames(18, 1, 36)
    merged = []
    for t in range(60):
        merged.append(pen[t])
        if t < 36:
            merged.append(mic[t])
    outputs = model.encode(weights, biases, merged)
    assert [o for o in outputs if o.stream == 0] == model.encode(weights, biases, random_frames(17, 0, 60))
    assert [o for o in outputs if o.stream == 1] == model.encode(weights, biases, random_frames(18, 1, 36))


def test_bias_reload_applies_to_later_frames():
    weights, biases = random_images(19)
    _, other = random_images(20)
    first = random_frames(21, 0, 36)
    second = random_frames(22, 0, 36)
    second[0].biases = other
    outputs = model.encode(weights, biases, first + second)
    assert outputs[:24] == model.encode(weights, biases, random_frames(21, 0, 36))
    assert outputs[24:] == model.encode(weights, other, random_frames(22, 0, 36))
    assert outputs[24:] != model.encode(weights, biases, random_frames(22, 0, 36))


def test_eco_emits_every_frame():
    weights, biases = random_images(23)
    params = model.Parameters(weights, biases)
    for length in (13, 30, 35, 36, 48, 60):
        frames = random_frames(24 + length, 0, length, last=True)
        outputs = model.encode(weights, biases, frames, eco=True)
        assert [output.number for output in outputs] == list(range(length)), length

        features = [frame.features for frame in frames]
        for n in range((length + 23) // 24):
            end = min(24 * n + 35, length - 1)
            reverse = model.reverse_pass(params, features[24 * n:end + 1])
            for t in range(24 * n, min(24 * n + 23, end) + 1):
                assert outputs[t].reverse == reverse[t - 24 * n], (length, t)


def test_eco_restarts_after_the_mark():
    weights, biases = random_images(25)
    first = random_frames(26, 0, 30, last=True)
    second = random_frames(27, 0, 13, last=True)
    outputs = model.encode(weights, biases, first + second, eco=True)
    assert [output.number for output in outputs] == list(range(30)) + list(range(13))
    assert outputs[30:] == model.encode(weights, biases, random_frames(27, 0, 13, last=True), eco=True)


def test_eco_matches_base_before_the_mark():
    weights, biases = random_images(28)
    frames = random_frames(29, 1, 50, last=True)
    base = model.encode(weights, biases, frames)
    eco = model.encode(weights, biases, frames, eco=True)
    assert eco[:24] == base
    assert len(eco) == 50


if __name__ == "__main__":
    failed = 0
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    sys.exit(1 if failed else 0)
