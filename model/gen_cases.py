#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pse_model

# lights of the r, g and b channels: azimuth, elevation (degrees), strength
LIGHTS = ((90.0, 35.0, 1.00), (210.0, 38.0, 0.92), (330.0, 32.0, 1.08))
CROSSTALK = ((0.0, 0.05, 0.02), (0.04, 0.0, 0.06), (0.02, 0.05, 0.0))
GAIN = 0.55
EXPOSURE = 4200.0
AMBIENT = 12.0
NOISE = 2.5


# small matrix helpers

def mat_mul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def mat_inverse(a):
    (a0, a1, a2), (b0, b1, b2), (c0, c1, c2) = a
    cof = [[b1 * c2 - b2 * c1, a2 * c1 - a1 * c2, a1 * b2 - a2 * b1],
           [b2 * c0 - b0 * c2, a0 * c2 - a2 * c0, a2 * b0 - a0 * b2],
           [b0 * c1 - b1 * c0, a1 * c0 - a0 * c1, a0 * b1 - a1 * b0]]
    det = a0 * cof[0][0] + a1 * cof[1][0] + a2 * cof[2][0]
    return [[value / det for value in row] for row in cof]


# lighting per zone

def light_matrix(zone_index=None):
    zx, zy = (1.5, 1.5) if zone_index is None else (zone_index % 4, zone_index // 4)
    scale = 1.0 + 0.04 * (zx - 1.5) - 0.03 * (zy - 1.5)
    rows = []
    for azimuth, elevation, strength in LIGHTS:
        azimuth = math.radians(azimuth + 3.0 * (zx - 1.5))
        elevation = math.radians(elevation + 1.5 * (zy - 1.5))
        gain = strength * scale
        rows.append([gain * math.cos(elevation) * math.cos(azimuth),
                     gain * math.cos(elevation) * math.sin(azimuth),
                     gain * math.sin(elevation)])
    return rows


def crosstalk_matrix(zone_index):
    spread = 1.0 + 0.15 * (zone_index % 4) - 0.1 * (zone_index // 4)
    return [[1.0 if i == j else CROSSTALK[i][j] * spread for j in range(3)] for i in range(3)]


def quantize_word(matrix, rnd, shift=None):
    largest = max(abs(v) for row in matrix for v in row)
    if shift is None:
        shift = 15
        while shift > 0 and round(largest * (1 << shift)) > 2047:
            shift -= 1
    coefs = [sat_round(v * (1 << shift), 2047) for row in matrix for v in row]
    return pse_model.pack_coef(coefs, shift, rnd.getrandbits(16))


def sat_round(value, limit):
    return max(-limit - 1, min(limit, int(round(value))))


def lighting_words(rnd):
    # the flagged channel carries a prediction without crosstalk, so its row of the
    # crosstalk matrix is taken as the identity row for that case
    words = []
    for address in range(64):
        zone_index, case = address >> 2, address & 3
        crosstalk = crosstalk_matrix(zone_index)
        if case:
            crosstalk[case - 1] = [1.0 if j == case - 1 else 0.0 for j in range(3)]
        solve_matrix = mat_mul(mat_inverse(light_matrix(zone_index)), mat_inverse(crosstalk))
        words.append(quantize_word([[GAIN * v for v in row] for row in solve_matrix], rnd))
    return words


def lighting_forward():
    fields = {}
    for c, row in enumerate(light_matrix()):
        for j, value in enumerate(row):
            fields["FWD%d" % (3 * c + j)] = sat_round(value / GAIN * 1024, 2047)
    return fields


# surfaces

def make_surface(rnd, width, height, bumps, grooves):
    features = []
    for _ in range(bumps):
        features.append(("bump", rnd.uniform(0, width), rnd.uniform(-2, height + 2),
                         rnd.choice((-1, 1)) * rnd.uniform(2.5, 8.0),
                         rnd.uniform(2.5, 10.0), rnd.uniform(2.5, 5.0)))
    for _ in range(grooves):
        features.append(("groove", rnd.uniform(0.1 * width, 0.9 * width), rnd.uniform(-0.8, 0.8),
                         -rnd.uniform(5.0, 9.0), rnd.uniform(3.0, 5.0)))
    tilt = rnd.uniform(-0.04, 0.04)

    def surface(x, y):
        h = tilt * x
        for feature in features:
            if feature[0] == "bump":
                _, cx, cy, amplitude, sx, sy = feature
                h += amplitude * math.exp(-0.5 * (((x - cx) / sx) ** 2 + ((y - cy) / sy) ** 2))
            else:
                _, x0, slant, depth, half_width = feature
                distance = (x - x0 - slant * y) / math.sqrt(1.0 + slant * slant)
                h += depth * math.exp(-0.5 * (distance / half_width) ** 2)
        return h

    return surface


def make_albedo(rnd, width, height, spots):
    phase = rnd.uniform(0, 2 * math.pi)
    patches = []
    for _ in range(spots):
        level = rnd.choice((0.004, 0.02, 1.2))
        patches.append((rnd.uniform(0, width), rnd.uniform(0, height),
                        rnd.uniform(1.5, 6.0), level))

    def albedo(x, y):
        a = (0.5 + 0.2 * math.sin(2 * math.pi * x / 97 + phase) * math.cos(2 * math.pi * y / 11)
             + 0.08 * math.sin(2 * math.pi * x / 13))
        for cx, cy, radius, level in patches:
            if (x - cx) ** 2 + (y - cy) ** 2 < radius * radius:
                a = level
        return a

    return albedo


def render(cfg, surface, albedo, rnd):
    width, height = cfg["WIDTH"], cfg["HEIGHT"]
    lights = [light_matrix(z) for z in range(16)]
    crosstalk = [crosstalk_matrix(z) for z in range(16)]
    image = []
    for y in range(height):
        for x in range(width):
            hx = surface(x + 0.5, y) - surface(x - 0.5, y)
            hy = surface(x, y + 0.5) - surface(x, y - 0.5)
            norm = math.sqrt(1.0 + hx * hx + hy * hy)
            normal = (-hx / norm, -hy / norm, 1.0 / norm)
            image.append(expose(normal, albedo(x, y), pse_model.zone(x, y, cfg),
                                lights, crosstalk, rnd))
    return image


def expose(normal, albedo, zone_index, lights, crosstalk, rnd, blocked=None):
    light = [max(0.0, sum(lights[zone_index][c][j] * normal[j] for j in range(3)))
             for c in range(3)]
    if blocked is not None:
        light[blocked] = 0.0
    samples = []
    for c in range(3):
        level = EXPOSURE * albedo * sum(crosstalk[zone_index][c][k] * light[k] for k in range(3))
        level += AMBIENT + rnd.gauss(0.0, NOISE)
        samples.append(max(0, min(4095, int(round(level)))))
    return tuple(samples)


# streams

def frame_stream(image, width, height):
    stream = []
    for i, (r, g, b) in enumerate(image):
        x, y = i % width, i // width
        stream.append((int(x == 0 and y == 0), int(x == width - 1), r, g, b))
    return stream


def plain_images(cfg, rnd, count, bumps=3, grooves=1, spots=1):
    images = []
    for _ in range(count):
        surface = make_surface(rnd, cfg["WIDTH"], cfg["HEIGHT"], bumps, grooves)
        albedo = make_albedo(rnd, cfg["WIDTH"], cfg["HEIGHT"], spots)
        images.append(render(cfg, surface, albedo, rnd))
    return images


# cases

def case_workload(rnd):
    cfg = pse_model.make_config(WIDTH=1024, HEIGHT=12, ZY0=3, ZY1=6, ZY2=9,
                                T_R=32, T_G=40, T_B=28, W1=224, W2=192, **lighting_forward())
    images = plain_images(cfg, rnd, 2, bumps=70, grooves=3, spots=12)
    stream = [pixel for image in images for pixel in frame_stream(image, 1024, 12)]
    return cfg, lighting_words(rnd), stream


def case_shadow(rnd):
    cfg = pse_model.make_config(WIDTH=64, HEIGHT=8, ZX0=12, ZX1=27, ZX2=44,
                                ZY0=2, ZY1=4, ZY2=7, W0=200, W1=256, W2=310,
                                **lighting_forward())
    lights = [light_matrix(z) for z in range(16)]
    crosstalk = [crosstalk_matrix(z) for z in range(16)]
    image = []
    for y in range(8):
        for x in range(64):
            tilt = math.radians(rnd.uniform(0.0, 30.0))
            heading = rnd.uniform(0.0, 2 * math.pi)
            normal = (math.sin(tilt) * math.cos(heading), math.sin(tilt) * math.sin(heading),
                      math.cos(tilt))
            blocked = rnd.randrange(3) if rnd.random() < 0.85 else None
            image.append(expose(normal, rnd.uniform(0.3, 0.8), pse_model.zone(x, y, cfg),
                                lights, crosstalk, rnd, blocked))
    return cfg, lighting_words(rnd), frame_stream(image, 64, 8)


def case_frames(rnd):
    cfg = pse_model.make_config(WIDTH=32, HEIGHT=6, ZX0=8, ZX1=16, ZX2=24,
                                ZY0=2, ZY1=3, ZY2=5, LEAK_SHIFT=15, **lighting_forward())
    images = plain_images(cfg, rnd, 3)
    stream = [pixel for image in images for pixel in frame_stream(image, 32, 6)]
    return cfg, lighting_words(rnd), stream


def case_frames_narrow(rnd):
    cfg = pse_model.make_config(WIDTH=16, HEIGHT=4, ZX0=4, ZX1=8, ZX2=12,
                                ZY0=1, ZY1=2, ZY2=3, NZ_MIN=4096, LEAK_SHIFT=1,
                                W0=300, W1=128, W2=64, **lighting_forward())
    images = plain_images(cfg, rnd, 1, bumps=2, grooves=0)
    return cfg, lighting_words(rnd), frame_stream(images[0], 16, 4)


def case_markers(rnd):
    cfg = pse_model.make_config(WIDTH=32, HEIGHT=6, ZX0=10, ZX1=20, ZX2=30,
                                ZY0=1, ZY1=2, ZY2=4, **lighting_forward())
    a, b, c, d, e = (frame_stream(image, 32, 6) for image in plain_images(cfg, rnd, 5))

    def line(frame, y, start=0, stop=32):
        return frame[32 * y + start:32 * y + stop]

    def marked(pixel, sof=None, eol=None):
        return (pixel[0] if sof is None else sof, pixel[1] if eol is None else eol) + pixel[2:]

    stream = []

    # pixels before the first start of frame
    stream += [marked(pixel, sof=0) for pixel in line(e, 2, 0, 3)]

    # short, long and cut lines, then a start of frame in mid-line
    stream += line(a, 0)
    stream += line(a, 1, 0, 19) + [marked(a[32 + 19], eol=1)]
    stream += [marked(pixel, eol=0) for pixel in line(a, 2)]
    stream += [marked(pixel, eol=0) for pixel in line(e, 3, 0, 4)] + [marked(e[100], eol=1)]
    stream += line(a, 3)
    stream += line(a, 4, 0, 10)

    # full frame without a final end of line, then stray pixels
    stream += line(b, 0) + line(b, 1) + line(b, 2) + line(b, 3) + line(b, 4)
    stream += line(b, 5, 0, 31) + [marked(b[191], eol=0)]
    stream += [marked(pixel, sof=0) for pixel in line(e, 4, 5, 7)]

    # one-pixel line, then a long line cut by a start of frame
    stream += [marked(c[0], eol=1)]
    stream += line(c, 1)
    stream += [marked(pixel, eol=0) for pixel in line(c, 2)]
    stream += [marked(pixel, eol=0) for pixel in line(e, 5, 0, 3)]

    # short last line, then a clean frame
    stream += line(d, 0) + line(d, 1) + line(d, 2) + line(d, 3) + line(d, 4)
    stream += line(d, 5, 0, 25) + [marked(d[32 * 5 + 25], eol=1)]
    stream += e
    return cfg, lighting_words(rnd), stream


def case_extremes(rnd):
    cfg = pse_model.make_config(WIDTH=32, HEIGHT=6, ZX0=8, ZX1=16, ZX2=24,
                                ZY0=1, ZY1=3, ZY2=4, T_R=255, T_G=0, T_B=48, DARK=300,
                                NZ_MIN=700, LEAK_SHIFT=0, W0=511, W1=0, W2=384,
                                FWD0=-2048, FWD1=2047, FWD2=1500, FWD3=-700, FWD4=-2048,
                                FWD5=900, FWD6=2047, FWD7=-1200, FWD8=-2048)

    def huge_signs():
        return [[rnd.choice((-2048, 2047)) for _ in range(3)] for _ in range(3)]

    def small(limit):
        return [[rnd.randint(-limit, limit) for _ in range(3)] for _ in range(3)]

    # each kind is an integer matrix and its shift
    kinds = [
        lambda: (huge_signs(), 0),
        lambda: (huge_signs(), 15),
        lambda: (small(15), 15),
        lambda: ([[0] * 3 for _ in range(3)], rnd.randint(0, 15)),
        lambda: (small(900)[:2] + [[-2048, -1500, -2048]], 11),
        lambda: (small(1500)[:2] + [[0, 0, 0]], 12),
        lambda: (small(2047)[:2] + [[rnd.randint(-3, 3) for _ in range(3)]], 12),
        lambda: (small(1)[:2] + [[1, 1, 0]], 0),
        lambda: ([[400, -300, 0], [-100, 350, -200], [600, 700, 650]], 12),
        lambda: (small(2047), rnd.randint(1, 14)),
    ]
    words = []
    for address in range(64):
        matrix, shift = kinds[(address * 7 + address // 4) % len(kinds)]()
        words.append(pse_model.pack_coef([v for row in matrix for v in row], shift,
                                         rnd.getrandbits(16)))

    samples = [
        lambda: (4095, 4095, 4095),
        lambda: (4095, rnd.randint(0, 4095), 4095),
        lambda: (0, 0, 0),
        lambda: (rnd.randint(0, 90), rnd.randint(0, 90), rnd.randint(0, 90)),
        lambda: (rnd.randint(0, 4095), rnd.randint(0, 4095), rnd.randint(0, 4095)),
        lambda: (rnd.randint(2000, 4095), rnd.randint(0, 60), rnd.randint(0, 60)),
        lambda: (rnd.randint(0, 40), rnd.randint(1500, 4095), rnd.randint(0, 40)),
        lambda: (rnd.randint(1000, 4095), 0, 0),
        lambda: (0, 0, rnd.randint(300, 4095)),
        lambda: (rnd.randint(100, 4095), rnd.randint(100, 4095), rnd.randint(0, 200)),
    ]
    image = [samples[rnd.randrange(len(samples))]() for _ in range(32 * 6)]
    return cfg, words, frame_stream(image, 32, 6)


def case_frames_two_lines(rnd):
    cfg = pse_model.make_config(WIDTH=16, HEIGHT=2, ZX0=4, ZX1=8, ZX2=12,
                                ZY0=1, ZY1=2, ZY2=2, LEAK_SHIFT=3,
                                W0=256, W1=320, W2=192, **lighting_forward())
    images = plain_images(cfg, rnd, 4, bumps=2, grooves=0)
    stream = []
    for number, image in enumerate(images):
        frame = frame_stream(image, 16, 2)
        # the last pixel of every second frame goes without pix_eol
        if number % 2:
            frame[-1] = (0, 0) + frame[-1][2:]
        stream += frame
    return cfg, lighting_words(rnd), stream


def case_edges(rnd):
    cfg = pse_model.make_config(WIDTH=32, HEIGHT=4, ZX0=6, ZX1=16, ZX2=27,
                                ZY0=1, ZY1=2, ZY2=3, **lighting_forward())
    a, b, c, d, e = (frame_stream(image, 32, 4) for image in plain_images(cfg, rnd, 5))

    def without_eol(pixels):
        return pixels[:-1] + [pixels[-1][:1] + (0,) + pixels[-1][2:]]

    # the pixel at x = 31 lacks pix_eol and the next one opens a frame
    stream = without_eol(a[:64])
    stream += without_eol(b[:32])
    stream += without_eol(c[:96])

    # frames whose last pixel lacks pix_eol
    stream += without_eol(d)
    stream += without_eol(e)
    return cfg, lighting_words(rnd), stream


def case_reset_small(rnd):
    cfg = pse_model.make_config(WIDTH=16, HEIGHT=4)
    images = plain_images(cfg, rnd, 1, bumps=1, grooves=0, spots=0)
    return cfg, lighting_words(rnd), frame_stream(images[0], 16, 4)


def case_slopes(rnd):
    # With no low channel and no dark level every pixel is case 0, and one word solves
    # g = (r - g, g - b, b), so g is chosen directly. NZ_MIN of 1,500 puts the clamped nz
    # in every range of the reciprocal's shift j.
    cfg = pse_model.make_config(WIDTH=32, HEIGHT=8, ZX0=8, ZX1=16, ZX2=24,
                                ZY0=2, ZY1=4, ZY2=6, T_R=0, T_G=0, T_B=0, DARK=0,
                                NZ_MIN=1500, **lighting_forward())
    word = pse_model.pack_coef([1, -1, 0, 0, 1, -1, 0, 0, 1], 0)
    image = []
    while len(image) < 32 * 8:
        gz = rnd.choice((rnd.randint(0, 40), rnd.randint(1, 600), rnd.randint(1, 4095)))
        slope = rnd.uniform(*rnd.choice(((0.0, 1.0), (1.0, 3.0), (3.0, 8.0), (8.0, 60.0), (60.0, 200.0))))
        heading = rnd.uniform(0.0, 2 * math.pi)
        gx = int(round(gz * slope * math.cos(heading)))
        gy = int(round(gz * slope * math.sin(heading)))
        b = gz
        g = gy + b
        r = gx + g
        if max(abs(gx), abs(gy)) <= 2047 and 0 <= g <= 4095 and 0 <= r <= 4095:
            image.append((r, g, b))
    return cfg, [word] * 64, frame_stream(image, 32, 8)

def case_ramp(rnd):
    # g = (-r, 0, b) with b = 0 gives the steepest slope in x, so the heights of a line
    # climb by about 254 a pixel into the saturation at +32767. The relaxation weights
    # are 0, so every stage passes its input on.
    cfg = pse_model.make_config(WIDTH=256, HEIGHT=2, ZX0=64, ZX1=128, ZX2=192, ZY0=1, ZY1=2, ZY2=2,
                                T_R=0, T_G=0, T_B=0, DARK=0, NZ_MIN=0, LEAK_SHIFT=0,
                                W0=0, W1=0, W2=0)
    word = pse_model.pack_coef([-1, 0, 0, 0, 0, 0, 0, 0, 1], 0)
    image = [(rnd.randint(300, 4095), rnd.randint(0, 4095), rnd.choice((0, 0, 0, rnd.randint(1, 40))))
             for _ in range(256 * 2)]
    return cfg, [word] * 64, frame_stream(image, 256, 2)


def recip_parts(gx, gy, gz, nz_min):
    # nx, the clamped nz, j and the reciprocal y1, by the steps of the specification's normalizer
    n2 = gx * gx + gy * gy + gz * gz
    k = 11
    while (n2 << (2 * k)) >= 1 << 24:
        k -= 1
    m = n2 << (2 * k)
    y0 = pse_model.RSQ[m >> 18]
    e = ((m >> 12) * ((y0 * y0) >> 12)) >> 10
    y1 = min(65535, (y0 * max(0, 12288 - e)) >> 9)
    nx, nz = (pse_model.sat((gi * y1 + (1 << (12 - k))) >> (13 - k), -16384, 16384) for gi in (gx, gz))
    nzc = max(nz, max(nz_min, 1024))
    j = 0
    while (nzc << j) < 1 << 14:
        j += 1
    z = nzc << j
    y0 = pse_model.REC[(z >> 8) & 63]
    e = ((z >> 3) * y0) >> 11
    return nx, nzc, j, min(65535, (y0 * max(0, 8192 - e)) >> 8)


def case_recip_octave(rnd):
    # 2,048 values of the clamped nz from 1,024 to 2,047 (j = 4), each on a pixel whose p
    # moves into the next unit of pr for a reciprocal y1 one higher (line 0) or one lower
    # (line 1). Line 0 carries that unit straight into the heights, since LEAK_SHIFT and the
    # relaxation weights are 0. The slopes solve as g = (r - g, g - b, b).
    cfg = pse_model.make_config(WIDTH=1024, HEIGHT=2, T_R=0, T_G=0, T_B=0, DARK=0, NZ_MIN=1024,
                                LEAK_SHIFT=0, W0=0, W1=0, W2=0)
    word = pse_model.pack_coef([1, -1, 0, 0, 1, -1, 0, 0, 1], 0)

    def pr_of(nx, j, y1):
        return (pse_model.sat_s16(-((nx * y1 + (1 << (19 - j))) >> (20 - j))) + 32) >> 6

    image = []
    for step in (1, -1):
        height = 0
        while len(image) < (1024 if step > 0 else 2048):
            gz = rnd.randint(40, 250)
            ratio = math.sqrt((16384.0 / rnd.uniform(1024.0, 2047.0)) ** 2 - 1.0)
            # nx > 0 gives a falling p, which steers the height of line 0 back to 0
            heading = rnd.uniform(-0.5, 0.5) * math.pi + (math.pi if height < 0 else 0.0)
            gx = int(round(gz * ratio * math.cos(heading)))
            gy = int(round(gz * ratio * math.sin(heading)))
            b = gz
            g = gy + b
            r = gx + g
            if max(abs(gx), abs(gy)) > 2047 or not (0 <= g <= 4095 and 0 <= r <= 4095):
                continue
            nx, nzc, j, y1 = recip_parts(gx, gy, gz, 1024)
            if j == 4 and pr_of(nx, j, y1) != pr_of(nx, j, y1 + step):
                height += pr_of(nx, j, y1)
                image.append((r, g, b))
    return cfg, [word] * 64, frame_stream(image, 1024, 2)


def case_flags(rnd):
    # Thresholds that add up to more than 256 allow three low channels, and then every pixel
    # that is not dark has at least one, so only dark and padded pixels go unflagged.
    cfg = pse_model.make_config(WIDTH=32, HEIGHT=6, ZX0=8, ZX1=16, ZX2=24, ZY0=1, ZY1=3, ZY2=5,
                                T_R=96, T_G=88, T_B=84, DARK=400, **lighting_forward())
    thresholds = (cfg["T_R"], cfg["T_G"], cfg["T_B"])
    dark = cfg["DARK"]

    def split(total, weights):
        r, g = (int(total * w / sum(weights)) for w in weights[:2])
        return r, g, total - r - g

    def lit(low_count):
        while True:
            if low_count == 1:
                weights = [rnd.uniform(0.4, 1.0) for _ in range(3)]
                weights[rnd.randrange(3)] = rnd.uniform(0.0, 0.3)
            elif low_count == 2:
                weights = [rnd.uniform(0.0, 0.3) for _ in range(3)]
                weights[rnd.randrange(3)] = rnd.uniform(0.5, 1.0)
            else:
                weights = [rnd.uniform(0.9, 1.1) for _ in range(3)]
            samples = split(rnd.randint(dark, 4000), weights)
            if pse_model.low_channels(*samples, cfg).count(True) == low_count:
                return samples

    def shaded():
        while True:
            samples = split(rnd.randint(3, dark - 1), [rnd.uniform(0.0, 1.0) for _ in range(3)])
            if any(pse_model.low_channels(*samples, cfg)):
                return samples

    def edge():
        # a channel exactly at its threshold is not low, one unit below it is
        channel = rnd.randrange(3)
        others = [c for c in range(3) if c != channel]
        kind = rnd.randrange(4)
        if kind < 2:
            total = 256 * rnd.randint(4, 15)
            samples = [0, 0, 0]
            samples[channel] = thresholds[channel] * total // 256 - kind
            samples[others[0]] = rnd.randint(0, thresholds[others[0]] * total // 256 - 1)
            samples[others[1]] = total - samples[channel] - samples[others[0]]
            return tuple(samples)
        # a sum exactly at DARK is not dark, one below it is
        total = dark - (kind - 2)
        samples = [0, 0, 0]
        samples[channel] = rnd.randint(0, total)
        samples[others[1]] = total - samples[channel]
        return tuple(samples)

    def pixel():
        choice = rnd.random()
        if choice < 0.25:
            return shaded()
        if choice < 0.85:
            return lit(1 if choice < 0.5 else 2 if choice < 0.7 else 3)
        return edge()

    first = [pixel() for _ in range(32 * 6)]
    second = [pixel() for _ in range(32 * 6)]
    a, b = frame_stream(first, 32, 6), frame_stream(second, 32, 6)

    def line(frame, y, stop=32):
        return frame[32 * y:32 * y + stop]

    # short lines padded from x = 6 and x = 21, then a start of frame at x = 13 of line 4,
    # which pads the rest of the first frame
    stream = line(a, 0)
    stream += line(a, 1, 5) + [a[32 + 5][:1] + (1,) + a[32 + 5][2:]]
    stream += line(a, 2)
    stream += line(a, 3, 20) + [a[96 + 20][:1] + (1,) + a[96 + 20][2:]]
    stream += line(a, 4, 13)
    stream += b
    return cfg, lighting_words(rnd), stream


CASES = (
    ("workload", case_workload, 101),
    ("shadow", case_shadow, 202),
    ("frames", case_frames, 303),
    ("frames_narrow", case_frames_narrow, 404),
    ("markers", case_markers, 505),
    ("extremes", case_extremes, 606),
    ("reset_small", case_reset_small, 707),
    ("frames_two_lines", case_frames_two_lines, 808),
    ("edges", case_edges, 909),
    ("slopes", case_slopes, 1010),
    ("ramp", case_ramp, 1111),
    ("recip_octave", case_recip_octave, 1212),
    ("flags", case_flags, 1313),
)


# files

def write_lines(path, lines):
    with open(path, "w") as f:
        f.write("".join(line + "\n" for line in lines))


def write_case(folder, cfg, words, stream):
    results, errors = pse_model.run(cfg, words, stream)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "regs.hex"),
                ["%02x %08x" % write for write in pse_model.register_writes(cfg)])
    write_lines(os.path.join(folder, "coef.hex"), ["%032x" % word for word in words])
    write_lines(os.path.join(folder, "pixels.hex"),
                ["%010x" % pse_model.pack_pixel(*pixel) for pixel in stream])
    write_lines(os.path.join(folder, "expected.hex"),
                ["%08x" % pse_model.pack_result(*result) for result in results])
    write_lines(os.path.join(folder, "errors.hex"), ["%x" % errors])
    write_lines(os.path.join(folder, "count.hex"), ["%08x" % len(stream), "%08x" % len(results)])
    return results, errors


def flag_counts(cfg, stream):
    frames, _ = pse_model.ingress(stream, cfg)
    counts = dict.fromkeys(("one low", "two low", "three low", "dark with a low channel", "zero or padded",
                            "flagged", "new at x < 8", "new with two or three low"), 0)
    for frame in frames:
        for i, (r, g, b) in enumerate(frame):
            x = i % cfg["WIDTH"]
            low = pse_model.low_channels(r, g, b, cfg).count(True)
            if r == g == b == 0:
                counts["zero or padded"] += 1
            elif pse_model.is_dark(r, g, b, cfg):
                counts["dark with a low channel"] += low > 0
            elif low:
                counts[("one low", "two low", "three low")[low - 1]] += 1
            if pse_model.shadow_flag(r, g, b, cfg):
                counts["flagged"] += 1
                if x < 8:
                    counts["new at x < 8"] += 1
                elif low > 1:
                    counts["new with two or three low"] += 1
    return counts


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"),
                        help="output folder (default: tests/cases)")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    known = [name for name, _, _ in CASES]
    for name in args.names:
        if name not in known:
            parser.error("unknown case %s (cases: %s)" % (name, ", ".join(known)))

    for name, build, seed in CASES:
        if args.names and name not in args.names:
            continue
        cfg, words, stream = build(random.Random(seed))
        results, errors = write_case(os.path.join(args.out, name), cfg, words, stream)
        print("%-16s %6d pixels %6d results  errors %x" % (name, len(stream), len(results), errors))
        print("    " + ", ".join("%s %d" % item for item in flag_counts(cfg, stream).items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
