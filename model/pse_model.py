import math

RELAX_STAGES = 3

REGISTERS = {
    0x04: (("WIDTH", 0, 11),),
    0x05: (("HEIGHT", 0, 12),),
    0x06: (("ZX0", 0, 11), ("ZX1", 16, 11)),
    0x07: (("ZX2", 0, 11),),
    0x08: (("ZY0", 0, 12), ("ZY1", 16, 12)),
    0x09: (("ZY2", 0, 12),),
    0x0A: (("T_R", 0, 8), ("T_G", 8, 8), ("T_B", 16, 8)),
    0x0B: (("DARK", 0, 14),),
    0x0C: (("NZ_MIN", 0, 14),),
    0x0D: (("LEAK_SHIFT", 0, 4),),
    0x0E: (("W0", 0, 9), ("W1", 16, 9)),
    0x0F: (("W2", 0, 9),),
}
REGISTERS.update({0x10 + k: (("FWD%d" % k, 0, 12),) for k in range(9)})

SIGNED_FIELDS = {"FWD%d" % k for k in range(9)}

RESET_CONFIG = {
    "WIDTH": 1024, "HEIGHT": 1024,
    "ZX0": 256, "ZX1": 512, "ZX2": 768,
    "ZY0": 256, "ZY1": 512, "ZY2": 768,
    "T_R": 32, "T_G": 32, "T_B": 32,
    "DARK": 64, "NZ_MIN": 2048, "LEAK_SHIFT": 6,
    "W0": 256, "W1": 256, "W2": 256,
    "FWD0": 1024, "FWD1": 0, "FWD2": 0,
    "FWD3": 0, "FWD4": 1024, "FWD5": 0,
    "FWD6": 0, "FWD7": 0, "FWD8": 1024,
}

ERROR_BITS = {"SHORT_LINE": 0, "LONG_LINE": 1, "EARLY_SOF": 2, "NO_SOF": 3}


# configuration

def field_widths():
    return {name: width for fields in REGISTERS.values() for name, _, width in fields}


def make_config(**fields):
    widths = field_widths()
    cfg = dict(RESET_CONFIG)
    for name, value in fields.items():
        if name not in widths:
            raise KeyError("unknown field %s" % name)
        width = widths[name]
        if name in SIGNED_FIELDS:
            lo, hi = -(1 << (width - 1)), (1 << (width - 1)) - 1
        else:
            lo, hi = 0, (1 << width) - 1
        if not lo <= value <= hi:
            raise ValueError("%s = %d does not fit its field" % (name, value))
        cfg[name] = value
    return cfg


def register_writes(cfg):
    writes = []
    for address in sorted(REGISTERS):
        data = 0
        for name, lsb, width in REGISTERS[address]:
            data |= (cfg[name] & ((1 << width) - 1)) << lsb
        writes.append((address, data))
    return writes


def apply_writes(writes, cfg=None):
    cfg = dict(RESET_CONFIG if cfg is None else cfg)
    for address, data in writes:
        for name, lsb, width in REGISTERS.get(address, ()):
            value = (data >> lsb) & ((1 << width) - 1)
            if name in SIGNED_FIELDS:
                value = to_signed(value, width)
            cfg[name] = value
    return cfg


# integer helpers

def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, lo, hi):
    return lo if value < lo else hi if value > hi else value


def sat_s12(value):
    return sat(value, -2048, 2047)


def sat_s16(value):
    return sat(value, -32768, 32767)


# normalizer tables

def rsqrt_entry(index):
    if not 16 <= index <= 63:
        return 0
    # nearest n to 16384 / sqrt(i + 0.5) is the largest n with (2n - 1)^2 (2i + 1) <= 2^31
    return (math.isqrt((1 << 31) // (2 * index + 1)) + 1) // 2


def recip_entry(index):
    divisor = 129 + 2 * index
    return ((1 << 20) + divisor) // (2 * divisor)


RSQ = [rsqrt_entry(i) for i in range(64)]
REC = [recip_entry(i) for i in range(64)]


# classifier and zone

def is_dark(r, g, b, cfg):
    return r + g + b < cfg["DARK"]


def low_channels(r, g, b, cfg):
    total = r + g + b
    return [256 * sample < threshold * total
            for sample, threshold in ((r, cfg["T_R"]), (g, cfg["T_G"]), (b, cfg["T_B"]))]


def classify(r, g, b, x, cfg):
    if x < 8 or is_dark(r, g, b, cfg):
        return 0
    low = low_channels(r, g, b, cfg)
    if low.count(True) != 1:
        return 0
    return low.index(True) + 1


def shadow_flag(r, g, b, cfg):
    # independent of x and of the case
    return not is_dark(r, g, b, cfg) and any(low_channels(r, g, b, cfg))


def zone(x, y, cfg):
    zx = (x >= cfg["ZX0"]) + (x >= cfg["ZX1"]) + (x >= cfg["ZX2"])
    zy = (y >= cfg["ZY0"]) + (y >= cfg["ZY1"]) + (y >= cfg["ZY2"])
    return 4 * zy + zx


# solve and forward arrays

def unpack_coef(word):
    coefs = [to_signed(word >> (12 * k), 12) for k in range(9)]
    shift = (word >> 108) & 15
    return coefs, shift


def pack_coef(coefs, shift, reserved=0):
    word = 0
    for k, value in enumerate(coefs):
        word |= (value & 0xFFF) << (12 * k)
    return word | (shift & 15) << 108 | (reserved & 0xFFFF) << 112


def solve(samples, coef_word):
    coefs, shift = unpack_coef(coef_word)
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return tuple(
        sat_s12((sum(coefs[3 * i + j] * samples[j] for j in range(3)) + rounding) >> shift)
        for i in range(3))


def forward(g, case, cfg):
    row = [cfg["FWD%d" % (3 * (case - 1) + j)] for j in range(3)]
    return sat((sum(row[j] * g[j] for j in range(3)) + 512) >> 10, 0, 4095)


# normalizer

def normalize(gx, gy, gz, nz_min):
    n2 = gx * gx + gy * gy + gz * gz
    if n2 == 0:
        return 0, 0, 0

    # reciprocal square root
    k = 11
    while (n2 << (2 * k)) >= 1 << 24:
        k -= 1
    m = n2 << (2 * k)
    y0 = RSQ[m >> 18]
    square = y0 * y0
    e = ((m >> 12) * (square >> 12)) >> 10
    v = max(0, 12288 - e)
    y1 = min(65535, (y0 * v) >> 9)

    albedo = min(4095, ((m >> 8) * y1 + (1 << (18 + k))) >> (19 + k))
    nx, ny, nz = (sat((gi * y1 + (1 << (12 - k))) >> (13 - k), -16384, 16384)
                  for gi in (gx, gy, gz))

    # slope clamp and reciprocal
    nzc = max(nz, max(nz_min, 1024))
    j = 0
    while (nzc << j) < 1 << 14:
        j += 1
    z = nzc << j
    y0 = REC[(z >> 8) & 63]
    e = ((z >> 3) * y0) >> 11
    v = max(0, 8192 - e)
    y1 = min(65535, (y0 * v) >> 8)

    p = sat_s16(-((nx * y1 + (1 << (19 - j))) >> (20 - j)))
    q = sat_s16(-((ny * y1 + (1 << (19 - j))) >> (20 - j)))
    return albedo, p, q


# shadow loop

def shadow_line(line, y, cfg, coef_words):
    solved = []
    for x, (r, g, b) in enumerate(line):
        case = classify(r, g, b, x, cfg)
        samples = [r, g, b]
        if case:
            samples[case - 1] = forward(solved[x - 8][0], case, cfg)
        address = 4 * zone(x, y, cfg) + case
        solved.append((solve(samples, coef_words[address]), shadow_flag(r, g, b, cfg)))
    return solved


def solve_frame(frame, cfg, coef_words):
    width, height = cfg["WIDTH"], cfg["HEIGHT"]
    gradients = []
    for y in range(height):
        line = frame[y * width:(y + 1) * width]
        for g, shadow in shadow_line(line, y, cfg, coef_words):
            albedo, p, q = normalize(*g, cfg["NZ_MIN"])
            gradients.append((albedo, p, q, shadow))
    return gradients


# integrator

def integrate_frame(grad_frame, width, height, leak_shift):
    seeds = [0] * (width * height)
    out = []
    for y in range(height):
        for x in range(width):
            i = y * width + x
            albedo, p, q, shadow = grad_frame[i]
            pr = (p + 32) >> 6
            qr = (q + 32) >> 6
            dp = p - grad_frame[i - 1][1] if x > 0 else 0
            dq = q - grad_frame[i - width][2] if y > 0 else 0
            div = sat_s16((dp + dq + 32) >> 6)

            if x == 0 and y == 0:
                path = 0
            elif y == 0:
                path = 2 * (seeds[i - 1] + pr)
            elif x == 0:
                path = 2 * (seeds[i - width] + qr)
            else:
                path = seeds[i - 1] + pr + seeds[i - width] + qr
            leaked = path if leak_shift == 0 else path - (path >> leak_shift)
            seeds[i] = sat_s16(leaked >> 1)
            out.append((seeds[i], div, albedo, shadow))
    return out


# relaxation stage

def relax_frame(frame, width, height, weight):
    hin = [pixel[0] for pixel in frame]
    hout = [0] * (width * height)
    for y in range(height):
        for x in range(width):
            i = y * width + x
            centre = hin[i]
            west = hin[i - 1] if x > 0 else hin[i + 1]
            east = hin[i + 1] if x < width - 1 else hin[i - 1]
            north = hout[i - width] if y > 0 else hin[i + width]
            south = hin[i + width] if y < height - 1 else hout[i - width]
            d = north + south + west + east - frame[i][1] - 4 * centre
            hout[i] = sat_s16(centre + ((weight * d + 512) >> 10))
    return [(hout[i],) + tuple(frame[i][1:]) for i in range(width * height)]


# ingress

def ingress(pixel_stream, cfg, running=True):
    # items are pixels (sof, eol, r, g, b) or the events "abort", "run" and "stop"
    width, height = cfg["WIDTH"], cfg["HEIGHT"]
    frames, events = [], []
    frame = None
    discarding = False

    def pad_frame():
        frame.extend([(0, 0, 0)] * (width * height - len(frame)))
        frames.append(frame)

    for index, item in enumerate(pixel_stream):
        if item in ("run", "stop"):
            running = item == "run"
            continue
        if item == "abort":
            if frame is not None:
                pad_frame()
                frame, discarding = None, False
            continue

        sof, eol, r, g, b = item
        if sof:
            discarding = False
            if frame is not None:
                pad_frame()
                events.append((index, "EARLY_SOF"))
                frame = None
            if not running:
                continue
            frame = []
        elif frame is None:
            if running:
                events.append((index, "NO_SOF"))
            continue
        elif discarding:
            discarding = not eol
            continue

        x, y = len(frame) % width, len(frame) // width
        frame.append((r, g, b))
        if x == width - 1:
            if y == height - 1:
                frames.append(frame)
                frame = None
            elif not eol:
                discarding = True
                events.append((index, "LONG_LINE"))
        elif eol:
            frame.extend([(0, 0, 0)] * (width - 1 - x))
            events.append((index, "SHORT_LINE"))
            if y == height - 1:
                frames.append(frame)
                frame = None
    return frames, events


def error_bits(events):
    bits = 0
    for _, name in events:
        bits |= 1 << ERROR_BITS[name]
    return bits


# whole engine

def process_frame(frame, cfg, coef_words):
    width, height = cfg["WIDTH"], cfg["HEIGHT"]
    surface = integrate_frame(solve_frame(frame, cfg, coef_words), width, height,
                              cfg["LEAK_SHIFT"])
    for stage in range(RELAX_STAGES):
        surface = relax_frame(surface, width, height, cfg["W%d" % stage])
    results = []
    for i, (height_value, _, albedo, shadow) in enumerate(surface):
        x, y = i % width, i // width
        results.append((height_value, albedo, int(shadow), int(x == 0 and y == 0),
                        int(x == width - 1)))
    return results


def run(config, coef_words, pixel_stream, running=True):
    if len(coef_words) != 64:
        raise ValueError("64 coefficient words expected")
    frames, events = ingress(pixel_stream, config, running)
    results = []
    for frame in frames:
        results.extend(process_frame(frame, config, coef_words))
    return results, error_bits(events)


def pack_pixel(sof, eol, r, g, b):
    return sof << 37 | eol << 36 | r << 24 | g << 12 | b


def pack_result(height, albedo, shadow, sof, eol):
    return sof << 31 | eol << 30 | shadow << 29 | albedo << 16 | (height & 0xFFFF)
