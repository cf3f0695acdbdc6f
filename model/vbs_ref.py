#!/usr/bin/env python3
import argparse
import math
import random
import sys
from dataclasses import dataclass, field

BINS = 1024
NEAR_BINS = 128
FLOOR_FIRST = 768
ITERATIONS = 4
REF_BINS = 16
GUARD_BINS = 2
PEAKS = 4
BEATS = 128
BINS_PER_BEAT = 8

ACC_MAX = (1 << 39) - 1
ACC_MIN = -(1 << 39)
FIX_MAX = (1 << 25) - 1
FIX_MIN = -(1 << 25)
EXP_MAX = (1 << 9) - 1
EXP_MIN = -(1 << 9)

CAUSE_NONE = 0
CAUSE_SATURATION = 1
CAUSE_DETERMINANT = 2
CAUSE_RANGE = 3

FLAG_SHORT = 1
FLAG_LONG = 2

EXP_TABLE = [math.floor(math.exp(-j / 8) * 32768 + 0.5) for j in range(64)] + [0]


def exp_factor(x):
    if x >= 1 << 19:
        return 0
    j = x >> 13
    f = x & 0x1FFF
    return EXP_TABLE[j] - (((EXP_TABLE[j] - EXP_TABLE[j + 1]) * f) >> 13)


# solver floats are (m, e) tuples worth m * 2^e, zero is (0, 0)
ZERO = (0, 0)


def norm(x, e):
    if x == 0:
        return ZERO
    n = (x if x >= 0 else ~x).bit_length() - 15
    m = x >> n if n >= 0 else x << -n
    if not EXP_MIN <= e + n <= EXP_MAX:
        raise OverflowError(f"solver exponent {e + n} out of range")
    return (m, e + n)


def mul(a, b):
    if a[0] == 0 or b[0] == 0:
        return ZERO
    return norm(a[0] * b[0], a[1] + b[1])


def sub(a, b):
    if a[0] == 0:
        return norm(-b[0], b[1])
    if b[0] == 0:
        return a
    e = max(a[1], b[1])
    return norm((a[0] >> min(e - a[1], 17)) - (b[0] >> min(e - b[1], 17)), e)


def recip(a):
    if a[0] <= 0:
        raise ValueError("recip of a value that is not positive")
    return norm((1 << 30) // a[0], -30 - a[1])


def fix(a, n):
    m, e = a
    if m == 0:
        return 0
    s = e + n
    if s >= 0:
        return min(max(m << s, FIX_MIN), FIX_MAX)
    if s < -17:
        return 0
    q = m >> -s
    rem = m - (q << -s)
    half = 1 << (-s - 1)
    if rem > half or (rem == half and q & 1):
        return q + 1
    return q


def value(a):
    return a[0] * 2.0 ** a[1]


@dataclass
class Settings:
    cfar_scale: int = 0x30
    cfar_min: int = 0x0010
    a_min: int = 0x00010
    a_max: int = 0xFFFFF
    k_min: int = 0x0020
    k_max: int = 0x8000

    def in_range(self, a, k):
        return max(self.a_min, 1) <= a <= self.a_max and self.k_min <= k <= self.k_max


@dataclass
class Result:
    f: int = 0
    a: int = 0
    k: int = 0
    cause: int = 0
    iteration: int = 0
    group: int = 0
    peaks: list = field(default_factory=list)
    peak_count: int = 0
    detections: int = 0
    beats: list = field(default_factory=list)
    trace: dict = field(default_factory=dict)


def floor_step(bins):
    s_fl = sum(bins[FLOOR_FIRST:BINS])
    m0 = sum(bins[:NEAR_BINS])
    m1 = sum(i * bins[i] for i in range(NEAR_BINS))
    f = s_fl
    m0c = (m0 << 8) - (s_fl << 7)
    m1c = (m1 << 8) - 8128 * s_fl
    return {"s_fl": s_fl, "m0": m0, "m1": m1, "f": f, "m0c": m0c, "m1c": m1c}


def start_guess(m0c, m1c):
    if m0c <= 0 or m1c <= 0:
        return None
    f0 = norm(m0c, -8)
    f1 = norm(m0c + m1c, -8)
    kf = mul(f0, recip(f1))
    af = mul(kf, f0)
    return {"kf": kf, "af": af, "k0": fix(kf, 16), "a0": fix(af, 4)}


def lane(b, i, f, a, k):
    e = exp_factor(k * i)
    mv = (a * e) >> 15
    r = (b << 4) - (f >> 4) - mv
    t_ee = (e * e) >> 14
    t_iee = i * t_ee
    t_iiee = i * t_iee
    t_er = (e * r) >> 5
    t_ier = i * t_er
    return {"e": e, "mv": mv, "r": r, "terms": (t_ee, t_iee, t_iiee, t_er, t_ier)}


def accumulate(terms, lanes):
    sums = [0, 0, 0, 0, 0]
    for group, start in enumerate(range(0, len(terms), lanes)):
        members = terms[start:start + lanes]
        saturated = False
        for n in range(5):
            s = sums[n] + sum(t[n] for t in members)
            if s > ACC_MAX:
                s = ACC_MAX
                saturated = True
            elif s < ACC_MIN:
                s = ACC_MIN
                saturated = True
            sums[n] = s
        if saturated:
            return sums, group
    return sums, None


def near_sums(bins, f, a, k, lanes):
    terms = [lane(bins[i], i, f, a, k)["terms"] for i in range(NEAR_BINS)]
    return accumulate(terms, lanes)


def gauss_newton(sums, a, k, settings):
    s_ee, s_iee, s_iiee, s_er, s_ier = sums
    f_ee = norm(s_ee, -16)
    f_iee = norm(s_iee, -16)
    f_iiee = norm(s_iiee, -16)
    f_er = norm(s_er, -14)
    f_ier = norm(s_ier, -14)
    step = {"d": sub(mul(f_ee, f_iiee), mul(f_iee, f_iee))}
    if step["d"][0] <= 0:
        step["cause"] = CAUSE_DETERMINANT
        return step

    na = sub(mul(f_iiee, f_er), mul(f_iee, f_ier))
    nu = sub(mul(f_iee, f_er), mul(f_ee, f_ier))
    f_a = norm(a, -4)
    r = recip(mul(f_a, step["d"]))
    da = mul(mul(na, f_a), r)
    dk = mul(nu, r)
    step.update(na=na, nu=nu, r=r, da=da, dk=dk)
    step["a"] = a + fix(da, 4)
    step["k"] = k + fix(dk, 16)
    step["cause"] = CAUSE_NONE if settings.in_range(step["a"], step["k"]) else CAUSE_RANGE
    return step


def fog_free(bins, a, k):
    return [bins[i] - ((a * exp_factor(k * i)) >> 15 >> 4) for i in range(BINS)]


def cfar(y, scale, minimum):
    prefix = [0]
    for v in y:
        prefix.append(prefix[-1] + v)
    first_right = GUARD_BINS + 1
    last_left = BINS - 1 - GUARD_BINS - REF_BINS
    detected = []
    for i in range(BINS):
        left = prefix[i - GUARD_BINS] - prefix[i - GUARD_BINS - REF_BINS] if i >= GUARD_BINS + REF_BINS else None
        right = prefix[i + first_right + REF_BINS] - prefix[i + first_right] if i <= last_left else None
        if left is None:
            ref = 2 * right
        elif right is None:
            ref = 2 * left
        else:
            ref = left + right
        detected.append(512 * y[i] > scale * ref and y[i] >= minimum)

    peaks = []
    for i in range(BINS):
        if not detected[i]:
            continue
        rising = i == 0 or y[i] >= y[i - 1]
        falling = i == BINS - 1 or y[i] > y[i + 1]
        if rising and falling:
            peaks.append((i, y[i]))
    peaks.sort(key=lambda p: (-p[1], p[0]))
    return peaks[:PEAKS], sum(detected)


def pack(result, channel, flags):
    beat0 = channel & 0xFF
    beat0 |= (flags & 3) << 8
    beat0 |= result.cause << 10
    beat0 |= result.iteration << 12
    beat0 |= result.group << 16
    beat0 |= result.peak_count << 24
    beat0 |= result.f << 32
    beat1 = result.a | result.k << 32 | result.detections << 48
    fields = [0, 0, 0, 0]
    for n, (bin_index, y) in enumerate(result.peaks):
        fields[n] = bin_index | y << 16
    beat2 = fields[0] | fields[1] << 32
    beat3 = fields[2] | fields[3] << 32
    return [beat0, beat1, beat2, beat3]


def process(bins, channel=0, flags=0, settings=None, lanes=2):
    if settings is None:
        settings = Settings()
    if len(bins) != BINS or not all(0 <= b <= 0xFFFF for b in bins):
        raise ValueError("a histogram is 1,024 unsigned 16-bit bins")
    result = Result()

    # pass 1
    floor = floor_step(bins)
    result.f = floor["f"]
    trace = dict(floor)
    trace["iterations"] = []
    result.trace = trace

    # start guess
    guess = start_guess(floor["m0c"], floor["m1c"])
    if guess is not None:
        trace.update(guess)
    if guess is None or not settings.in_range(guess["a0"], guess["k0"]):
        result.cause = CAUSE_RANGE
    else:
        a = result.a = guess["a0"]
        k = result.k = guess["k0"]

    # iterations
    for iteration in range(1, ITERATIONS + 1):
        if result.cause:
            break
        sums, group = near_sums(bins, result.f, a, k, lanes)
        record = {"sums": tuple(sums), "group": group}
        trace["iterations"].append(record)
        if group is not None:
            result.cause = CAUSE_SATURATION
            result.iteration = iteration
            result.group = group
            break
        step = gauss_newton(sums, a, k, settings)
        record.update(step)
        if step["cause"]:
            result.cause = step["cause"]
            result.iteration = iteration
            break
        a = result.a = step["a"]
        k = result.k = step["k"]

    # pass 2
    if result.cause:
        y = list(bins)
    else:
        y = fog_free(bins, result.a, result.k)
    trace["y"] = y
    result.peaks, result.detections = cfar(y, settings.cfar_scale, settings.cfar_min)
    result.peak_count = len(result.peaks)
    result.beats = pack(result, channel, flags)
    return result


def packet_bins(beats):
    if not beats:
        raise ValueError("empty packet")
    channel = beats[0][1] & 0xFF
    bins = [0] * BINS
    for n, (data, _, last) in enumerate(beats):
        if n < BEATS:
            for j in range(BINS_PER_BEAT):
                bins[BINS_PER_BEAT * n + j] = (data >> (16 * j)) & 0xFFFF
        if last:
            if n != len(beats) - 1:
                raise ValueError("tlast before the end of the packet")
            flags = FLAG_SHORT if n < BEATS - 1 else FLAG_LONG if n > BEATS - 1 else 0
            return bins, channel, flags
    raise ValueError("packet without tlast")


def split_packets(stream):
    packets = []
    current = []
    for beat in stream:
        current.append(beat)
        if beat[2]:
            packets.append(current)
            current = []
    return packets


def make_packet(bins, channel=0, beats=BEATS, filler=0):
    packet = []
    for n in range(beats):
        data = 0
        if n < BEATS:
            for j in range(BINS_PER_BEAT):
                data |= (bins[BINS_PER_BEAT * n + j] & 0xFFFF) << (16 * j)
        else:
            data = filler
        packet.append((data, channel if n == 0 else 0, n == beats - 1))
    return packet


def expected_results(stream, settings=None, lanes=2):
    packets = split_packets(stream)
    if settings is None or isinstance(settings, Settings):
        settings = [settings] * len(packets)
    records = []
    for packet, packet_settings in zip(packets, settings, strict=True):
        bins, channel, flags = packet_bins(packet)
        records.append(process(bins, channel, flags, packet_settings, lanes).beats)
    return records


def poisson(rng, mean):
    if mean <= 0:
        return 0
    # normal approximation above 64, where the skew no longer matters for these scenes
    if mean > 64:
        return max(0, int(math.floor(rng.gauss(mean, math.sqrt(mean)) + 0.5)))
    limit = math.exp(-mean)
    count = 0
    product = rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def scene(seed=1, floor=100.0, amplitude=5000.0, decay=0.05, targets=(), noise=True):
    rng = random.Random(seed)
    bins = []
    for i in range(BINS):
        mean = floor + amplitude * math.exp(-decay * i)
        for position, height, width in targets:
            mean += height * math.exp(-0.5 * ((i - position) / width) ** 2)
        count = poisson(rng, mean) if noise else int(math.floor(mean + 0.5))
        bins.append(min(max(count, 0), 0xFFFF))
    return bins


def random_targets(seed, count=3, first=150, last=1000, height=(200.0, 3000.0)):
    rng = random.Random(seed)
    return [(rng.randrange(first, last), rng.uniform(*height), rng.uniform(0.6, 1.5)) for _ in range(count)]


def read_hex(path):
    bins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].split("#")[0].strip()
            if not text:
                continue
            try:
                bins.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex bin: {line.strip()}") from None
    if len(bins) != BINS:
        raise ValueError(f"{path}: {len(bins)} bins, expected {BINS}")
    return bins


def show_float(a):
    return f"({a[0]}, {a[1]}) = {value(a):.6g}"


def print_trace(result, out=sys.stdout):
    trace = result.trace
    for name in ("s_fl", "m0", "m1", "f", "m0c", "m1c"):
        print(f"{name} {trace[name]}", file=out)
    for name in ("kf", "af"):
        if name in trace:
            print(f"{name} {show_float(trace[name])}", file=out)
    for name in ("k0", "a0"):
        if name in trace:
            print(f"{name} {trace[name]}", file=out)
    for number, record in enumerate(trace["iterations"], 1):
        sums = " ".join(str(s) for s in record["sums"])
        print(f"iteration {number} sums {sums}", file=out)
        if record["group"] is not None:
            print(f"iteration {number} saturated on group {record['group']}", file=out)
            continue
        for name in ("d", "na", "nu", "r", "da", "dk"):
            if name in record:
                print(f"iteration {number} {name} {show_float(record[name])}", file=out)
        if "a" in record:
            print(f"iteration {number} a {record['a']} k {record['k']}", file=out)
    print(f"cause {result.cause} iteration {result.iteration} group {result.group}", file=out)
    print(f"a {result.a} k {result.k} detections {result.detections}", file=out)
    for bin_index, y in result.peaks:
        print(f"peak {bin_index} {y}", file=out)
    for n, beat in enumerate(result.beats):
        print(f"beat {n} {beat:016x}", file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hallein-VBS reference model")
    parser.add_argument("--trace", metavar="FILE", required=True, help="1,024 bins, one hex value a line")
    parser.add_argument("--lanes", type=int, default=2, choices=(2, 3))
    parser.add_argument("--channel", type=lambda s: int(s, 0), default=0)
    parser.add_argument("--flags", type=lambda s: int(s, 0), default=0)
    parser.add_argument("--y", action="store_true", help="also print the fog-free bins")
    for name, default in vars(Settings()).items():
        parser.add_argument("--" + name.replace("_", "-"), type=lambda s: int(s, 0), default=default)
    args = parser.parse_args(argv)

    settings = Settings(**{name: getattr(args, name) for name in vars(Settings())})
    result = process(read_hex(args.trace), args.channel, args.flags, settings, args.lanes)
    print_trace(result)
    if args.y:
        for i, y in enumerate(result.trace["y"]):
            print(f"y {i} {y}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
