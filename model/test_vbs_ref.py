#!/usr/bin/env python3
import math
import os
import random
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vbs_ref as ref
from vbs_ref import (ACC_MAX, ACC_MIN, BINS, FLOOR_FIRST, NEAR_BINS, Settings, accumulate, cfar, exp_factor, fix, gauss_newton,
                     lane, mul, near_sums, norm, process, recip, scene, sub)

CLEAN_SCENES = [
    (100, 5000, 0.05),
    (50, 20000, 0.2),
    (300, 2000, 0.01),
    (1000, 500, 0.03),
    (20, 60000, 0.45),
]


def exact(a):
    return Fraction(a[0]) * Fraction(2) ** a[1]


def normalized(a):
    return a == (0, 0) or (1 << 14) <= a[0] < (1 << 15) or -(1 << 15) <= a[0] < -(1 << 14)


def random_float(rng, positive=False):
    if rng.random() < 0.05:
        return (0, 0)
    m = rng.randrange(1 << 14, 1 << 15)
    if not positive and rng.random() < 0.5:
        m = -m if rng.random() < 0.5 else -m - 1
    return (m, rng.randrange(-60, 40))


def fits(value, bits, signed):
    if signed:
        return -(1 << (bits - 1)) <= value < (1 << (bits - 1))
    return 0 <= value < (1 << bits)


def check_convergence(scenes=CLEAN_SCENES, tolerance=0.005):
    for floor, amplitude, decay in scenes:
        result = process(scene(1, floor, amplitude, decay, noise=False))
        assert result.cause == 0, (floor, amplitude, decay, result.cause, result.iteration)
        a = result.a / 16
        k = result.k / 65536
        assert abs(a - amplitude) <= tolerance * amplitude, (amplitude, a)
        assert abs(k - decay) <= tolerance * decay, (decay, k)

        # settled by the fourth iteration
        last, final = result.trace["iterations"][-2:]
        assert abs(final["a"] - last["a"]) <= 0.0005 * final["a"], (last["a"], final["a"])
        assert abs(final["k"] - last["k"]) <= 0.0005 * final["k"], (last["k"], final["k"])


def float_fit(bins, floor, amplitude, decay):
    for _ in range(30):
        s_ee = s_iee = s_iiee = s_er = s_ier = 0.0
        for i in range(NEAR_BINS):
            e = math.exp(-decay * i)
            r = bins[i] - floor - amplitude * e
            s_ee += e * e
            s_iee += i * e * e
            s_iiee += i * i * e * e
            s_er += e * r
            s_ier += i * e * r
        d = s_ee * s_iiee - s_iee * s_iee
        amplitude += (s_iiee * s_er - s_iee * s_ier) / d
        decay += (s_iee * s_er - s_ee * s_ier) / d / amplitude
    return amplitude, decay


def check_noisy_convergence(seeds=range(8), tolerance=0.005):
    for seed in seeds:
        for floor, amplitude, decay in CLEAN_SCENES:
            targets = ref.random_targets(seed, last=700)
            bins = scene(seed, floor, amplitude, decay, targets=targets)
            result = process(bins)
            assert result.cause == 0, (seed, result.cause)
            a, k = float_fit(bins, result.f / 256, amplitude, decay)
            assert abs(result.a / 16 - a) <= tolerance * a, (seed, a, result.a / 16)
            assert abs(result.k / 65536 - k) <= tolerance * k, (seed, k, result.k / 65536)


def check_float_ops(count=20000, seed=7):
    rng = random.Random(seed)
    for _ in range(count):
        x = rng.randrange(-(1 << 45), 1 << 45) >> rng.randrange(0, 45)
        e = rng.randrange(-60, 40)
        v = norm(x, e)
        assert normalized(v), (x, e, v)
        if x:
            error = Fraction(x) * Fraction(2) ** e - exact(v)
            assert 0 <= error < Fraction(2) ** v[1], ("norm", x, e, v)

        a = random_float(rng)
        b = random_float(rng)
        p = mul(a, b)
        assert normalized(p), ("mul", a, b, p)
        error = exact(a) * exact(b) - exact(p)
        assert 0 <= error < Fraction(2) ** p[1] or (error == 0 and p == (0, 0)), ("mul", a, b, p)

        # keep exponents close enough that the difference is not lost entirely
        b = (b[0], a[1] + rng.randrange(-20, 21)) if a[0] and b[0] else b
        d = sub(a, b)
        assert normalized(d), ("sub", a, b, d)
        if a[0] and b[0]:
            bound = Fraction(2) ** (max(a[1], b[1]) + 1)
        else:
            bound = Fraction(2) ** d[1] if d[0] else Fraction(1, 1 << 200)
        assert abs(exact(a) - exact(b) - exact(d)) < bound, ("sub", a, b, d)

        c = random_float(rng, positive=True)
        if c[0]:
            q = recip(c)
            assert normalized(q), ("recip", c, q)
            error = 1 / exact(c) - exact(q)
            assert 0 <= error < Fraction(2) ** q[1] + Fraction(2) ** (-30 - c[1]), ("recip", c, q)

        n = rng.randrange(-10, 30)
        wanted = max(min(round(exact(a) * Fraction(2) ** n), (1 << 25) - 1), -(1 << 25))
        assert fix(a, n) == wanted, ("fix", a, n, fix(a, n), wanted)

    # half-even ties
    assert fix((3 << 13, -14), 0) == 2
    assert fix((1 << 14, -15), 0) == 0
    assert fix((-(3 << 13), -14), 0) == -2
    assert fix((-(1 << 15), -16), 0) == 0


def check_exp_table():
    assert ref.EXP_TABLE[0] == 32768 and ref.EXP_TABLE[63] == 12 and ref.EXP_TABLE[64] == 0
    assert exp_factor(0) == 32768
    assert exp_factor((1 << 19) - 1) == 0 or exp_factor((1 << 19) - 1) < 12
    assert exp_factor(1 << 19) == 0
    previous = 32768
    for x in range(0, 1 << 19, 97):
        e = exp_factor(x)
        assert e <= previous, x
        previous = e


def check_format_widths():
    f_max = 256 * 0xFFFF
    assert fits(f_max, 24, False)
    assert fits(0xFFFF * 1023, 26, False)
    for b in (0, 0xFFFF):
        for f in (0, f_max):
            for a in (1, (1 << 20) - 1):
                for k in (0, 1, 0x20, 0x8000, 0xFFFF):
                    for i in (0, 1, 2, 63, 126, 127):
                        values = lane(b, i, f, a, k)
                        t_ee, t_iee, t_iiee, t_er, t_ier = values["terms"]
                        assert fits(values["e"], 16, False)
                        assert fits(values["mv"], 20, False)
                        assert fits(values["r"], 22, True), values["r"]
                        assert fits(t_ee, 17, False)
                        assert fits(t_iee, 24, False)
                        assert fits(t_iiee, 31, False)
                        assert fits(t_er, 32, True), t_er
                        assert fits(t_ier, 39, True), t_ier

    # moments at their extremes
    full = [0xFFFF] * BINS
    near_only = [0xFFFF] * NEAR_BINS + [0] * (BINS - NEAR_BINS)
    far_only = [0] * NEAR_BINS + [0xFFFF] * (BINS - NEAR_BINS)
    for bins in (full, near_only, far_only):
        moments = ref.floor_step(bins)
        assert fits(moments["m0"], 23, False) and fits(moments["m1"], 30, False)
        assert fits(moments["m0c"], 33, True) and fits(moments["m1c"], 40, True)
        assert fits(moments["m0c"] + moments["m1c"], 40, True)
    assert fits(-32 * 0xFFFF, 22, True) and fits(32 * 0xFFFF, 22, True)
    assert fits(-0xFFFF, 17, True)


def check_abort_range():
    zero = process([0] * BINS)
    assert (zero.cause, zero.iteration, zero.a, zero.k) == (3, 0, 0, 0)
    assert not zero.trace["iterations"]

    floor_only = process([500] * BINS)
    assert floor_only.cause == 3 and floor_only.iteration == 0

    steep = scene(2, 100, 5000, 0.3, noise=False)
    result = process(steep, settings=Settings(k_max=0x2000))
    assert (result.cause, result.iteration, result.a, result.k) == (3, 0, 0, 0)

    # a start guess in range followed by an update past K_MAX
    bins = scene(2, 50, 20000, 0.2, noise=False)
    guess = process(bins).trace["k0"]
    result = process(bins, settings=Settings(k_max=guess + 200))
    assert (result.cause, result.iteration) == (3, 1), (result.cause, result.iteration)
    assert result.k == guess and result.a == result.trace["a0"]
    assert result.trace["iterations"][0]["k"] > guess + 200
    assert result.trace["y"] == bins


def first_overflow(bins, f, a, k, lanes):
    totals = [0] * 5
    for group, start in enumerate(range(0, NEAR_BINS, lanes)):
        for i in range(start, min(start + lanes, NEAR_BINS)):
            terms = lane(bins[i], i, f, a, k)["terms"]
            totals = [t + u for t, u in zip(totals, terms)]
        if any(t > ACC_MAX or t < ACC_MIN for t in totals):
            return group
    return None


def check_abort_saturation(cases=((60, 2), (80, 2), (100, 2), (60, 3))):
    for first, lanes in cases:
        # full-scale step from bin first onwards, which no decay fits
        bins = [0] * first + [0xFFFF] * (BINS - first)
        bins[FLOOR_FIRST:] = [0] * (BINS - FLOOR_FIRST)
        result = process(bins, lanes=lanes)
        expected = first_overflow(bins, result.f, result.trace["a0"], result.trace["k0"], lanes)
        assert expected is not None
        assert (result.cause, result.iteration, result.group) == (1, 1, expected), (first, lanes, result.group)
        assert result.trace["y"] == bins

        # a raw term stream, later groups not accumulated
        group = expected
        terms = [(0, 0, 0, 0, 0)] * NEAR_BINS
        terms[group * lanes] = (0, 0, 0, 0, ACC_MAX)
        terms[group * lanes - 1] = (0, 0, 0, 0, 1)
        terms[-1] = (7, 0, 0, 0, 0)
        sums, saturated = accumulate(terms, lanes)
        assert saturated == group and sums == [0, 0, 0, 0, ACC_MAX], (sums, saturated)


def check_abort_determinant():
    # S_iEE^2 equal to and above S_EE * S_iiEE, which no histogram gives
    settings = Settings()
    for sums in ((1 << 16, 2 << 16, 4 << 16, 1000, 1000), (1 << 16, 3 << 16, 4 << 16, -5, 7)):
        step = gauss_newton(sums, 16 * 100, 3000, settings)
        assert step["cause"] == 2 and step["d"][0] <= 0, step
    step = gauss_newton((128 << 16, 8128 << 16, 690880 << 16, 0, 0), 16 * 100, 3000, settings)
    assert step["cause"] == 0 and step["d"][0] > 0


def cfar_direct(y, i, scale, minimum):
    left = sum(y[i - 18:i - 2]) if i >= 18 else None
    right = sum(y[i + 3:i + 19]) if i <= 1005 else None
    total = 2 * right if left is None else 2 * left if right is None else left + right
    return 512 * y[i] > scale * total and y[i] >= minimum


def check_cfar_edges(seed=11, rounds=40, rule=cfar_direct):
    rng = random.Random(seed)
    edges = list(range(0, 18)) + list(range(1006, 1024))
    for _ in range(rounds):
        y = [rng.randrange(-50, 400) for _ in range(BINS)]
        for i in rng.sample(edges, 6):
            y[i] = rng.randrange(500, 5000)
        scale = rng.randrange(16, 120)
        wanted = {i for i in range(BINS) if rule(y, i, scale, 16)}
        peaks, detections = cfar(y, scale, 16)
        assert detections == len(wanted)
        for i, value in peaks:
            assert i in wanted

        # detections restricted to the edges, with every other bin flat and low
        edge_y = [10] * BINS
        for i in edges:
            edge_y[i] = y[i]
        _, detections = cfar(edge_y, scale, 16)
        assert detections == sum(rule(edge_y, i, scale, 16) for i in range(BINS))

    # a pulse whose left side would hide it if the missing reference were read as zero
    y = [0] * 18 + [100] * (BINS - 18)
    y[17] = 600
    assert cfar_direct(y, 17, 48, 16)
    _, detections = cfar(y, 48, 16)
    assert detections == sum(rule(y, i, 48, 16) for i in range(BINS))

    # the same through a fit that aborts, so y is the raw bins
    bins = [0] * BINS
    for i in range(768, BINS):
        bins[i] = 300
    for i in (0, 5, 17, 1006, 1015, 1023):
        bins[i] = 2000
    result = process(bins)
    assert result.cause == 3 and result.trace["y"] == bins
    wanted = [i for i in range(BINS) if rule(bins, i, 48, 16)]
    assert result.detections == len(wanted)
    assert sorted(p[0] for p in result.peaks) == [i for i in (0, 5, 17, 1006) if i in wanted]


def check_peak_order(expected=((300, 700), (20, 500), (50, 500), (100, 500))):
    y = [0] * BINS
    for i, value in ((100, 500), (50, 500), (300, 700), (900, 500), (20, 500)):
        y[i] = value
    peaks, detections = cfar(y, 48, 16)
    assert detections == 5
    assert peaks == list(expected), peaks

    # a flat top reports its last bin
    y = [0] * BINS
    y[400] = y[401] = y[402] = 900
    peaks, detections = cfar(y, 48, 16)
    assert peaks == [(402, 900)] and detections == 3


def check_record_layout():
    bins = scene(5, 100, 5000, 0.05, targets=((400, 3000, 1.0), (700, 1500, 1.0)))
    result = process(bins, channel=0xA5, flags=3)
    beat0, beat1, beat2, beat3 = result.beats
    assert beat0 & 0xFF == 0xA5 and (beat0 >> 8) & 3 == 3
    assert (beat0 >> 10) & 3 == result.cause and (beat0 >> 12) & 7 == result.iteration
    assert (beat0 >> 24) & 7 == result.peak_count == 2
    fields = 0xA5 | 3 << 8 | result.cause << 10 | result.iteration << 12 | result.group << 16
    assert beat0 == fields | result.peak_count << 24 | result.f << 32
    assert beat1 == result.a | result.k << 32 | result.detections << 48
    assert beat2 & 0x3FF == result.peaks[0][0] and (beat2 >> 16) & 0xFFFF == result.peaks[0][1]
    assert (beat2 >> 32) & 0x3FF == result.peaks[1][0] and beat2 >> 48 == result.peaks[1][1]
    assert beat3 == 0
    assert {p[0] for p in result.peaks} == {400, 700}


def check_packets():
    rng = random.Random(3)
    bins = [rng.randrange(0, 1 << 16) for _ in range(BINS)]
    packet = ref.make_packet(bins, channel=9)
    assert ref.packet_bins(packet) == (bins, 9, 0)
    assert packet[1][0] & 0xFFFF == bins[8] and packet[1][0] >> 112 == bins[15]

    short = ref.make_packet(bins, channel=4, beats=100)
    got, channel, flags = ref.packet_bins(short)
    assert got == bins[:800] + [0] * 224 and (channel, flags) == (4, 1)

    long = ref.make_packet(bins, channel=5, beats=131, filler=(1 << 128) - 1)
    assert ref.packet_bins(long) == (bins, 5, 2)

    stream = packet + short + long
    records = ref.expected_results(stream)
    assert len(records) == 3
    assert records[1][0] & 0x3FF == 4 | 1 << 8 and records[2][0] & 0x3FF == 5 | 2 << 8

    try:
        ref.packet_bins(packet[:-1])
    except ValueError:
        pass
    else:
        raise AssertionError("a packet without tlast was accepted")


def check_lanes():
    for seed in range(3):
        bins = scene(seed, 80, 8000, 0.04, targets=ref.random_targets(seed))
        two = process(bins, lanes=2)
        three = process(bins, lanes=3)
        assert two.beats == three.beats

    # a saturating step: the abort group follows the lane grouping
    bins = [0] * 60 + [0xFFFF] * 68 + [0] * (BINS - 128)
    two = process(bins, lanes=2)
    three = process(bins, lanes=3)
    assert two.cause == three.cause == 1 and two.group != three.group


def check_noise_only():
    # the floor stays in the bins, so noise never crosses a scaled threshold
    for floor in (100.0, 2500.0):
        for seed in range(10):
            clear = process(scene(seed, floor, 0.0, 0.05))
            assert clear.detections == 0, (floor, seed, clear.detections)


def check_exp_rom():
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "vbs_exp_rom.sv")
    with open(path) as handle:
        text = handle.read()
    assert text.startswith("// generated by model/gen_exp_rom.py")
    for j in range(64):
        assert f"6'd{j}: value = 16'd{ref.EXP_TABLE[j]};" in text
        assert f"6'd{j}: next_value = 16'd{ref.EXP_TABLE[j + 1]};" in text


def main():
    checks = [(name, function) for name, function in globals().items() if name.startswith("check_")]
    passed = failed = 0
    for name, function in checks:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
