import math

import numpy as np

from shb_model import (BINS, CHANNELS, COLUMNS, DIRECTIONS, EQUALIZER_ENTRIES, HARMONICS,
                       pack_complex, round_away, sat16)

GOLDEN = (1 + math.sqrt(5)) / 2


def real_harmonics(colatitude, azimuth):
    theta = math.radians(colatitude)
    phi = math.radians(azimuth)
    x = math.sin(theta) * math.cos(phi)
    y = math.sin(theta) * math.sin(phi)
    z = math.cos(theta)
    pi = math.pi

    # orthonormal, no Condon-Shortley phase, ACN order
    return [
        0.5 * math.sqrt(1 / pi),
        math.sqrt(3 / (4 * pi)) * y,
        math.sqrt(3 / (4 * pi)) * z,
        math.sqrt(3 / (4 * pi)) * x,
        0.5 * math.sqrt(15 / pi) * x * y,
        0.5 * math.sqrt(15 / pi) * y * z,
        0.25 * math.sqrt(5 / pi) * (3 * z * z - 1),
        0.5 * math.sqrt(15 / pi) * x * z,
        0.25 * math.sqrt(15 / pi) * (x * x - y * y),
        0.25 * math.sqrt(35 / (2 * pi)) * y * (3 * x * x - y * y),
        0.5 * math.sqrt(105 / pi) * x * y * z,
        0.25 * math.sqrt(21 / (2 * pi)) * y * (5 * z * z - 1),
        0.25 * math.sqrt(7 / pi) * z * (5 * z * z - 3),
        0.25 * math.sqrt(21 / (2 * pi)) * x * (5 * z * z - 1),
        0.25 * math.sqrt(105 / pi) * z * (x * x - y * y),
        0.25 * math.sqrt(35 / (2 * pi)) * x * (x * x - 3 * y * y),
    ]


def grid_angles(d):
    row, column = divmod(d, COLUMNS)
    return (row + 0.5) * 11.25, column * 11.25


def unit_vector(colatitude, azimuth):
    theta = math.radians(colatitude)
    phi = math.radians(azimuth)
    return np.array([math.sin(theta) * math.cos(phi), math.sin(theta) * math.sin(phi),
                     math.cos(theta)])


def nearest_direction(colatitude, azimuth):
    target = unit_vector(colatitude, azimuth)
    return max(range(DIRECTIONS), key=lambda d: float(unit_vector(*grid_angles(d)) @ target))


def microphone_directions():
    # face centres of a truncated icosahedron: icosahedron and dodecahedron vertices
    points = []
    for a in (-1, 1):
        for b in (-1, 1):
            points += [(0, a, b * GOLDEN), (a, b * GOLDEN, 0), (b * GOLDEN, 0, a)]
    for a in (-1, 1):
        for b in (-1, 1):
            for c in (-1, 1):
                points.append((a, b, c))
            points += [(0, a / GOLDEN, b * GOLDEN), (a / GOLDEN, b * GOLDEN, 0),
                       (b * GOLDEN, 0, a / GOLDEN)]

    directions = []
    for x, y, z in points:
        radius = math.sqrt(x * x + y * y + z * z)
        directions.append((math.degrees(math.acos(z / radius)),
                           math.degrees(math.atan2(y, x)) % 360))
    return directions


def harmonic_matrix(directions):
    return np.array([real_harmonics(*direction) for direction in directions])


def build_matrix(directions=None, scale=1.0):
    directions = directions or microphone_directions()
    inverse = np.linalg.pinv(harmonic_matrix(directions)) * scale
    words = [0] * (HARMONICS * CHANNELS)
    for n in range(HARMONICS):
        for ch in range(CHANNELS):
            value = round_away(inverse[n, ch] * 2**15)
            if not -32768 <= value <= 32767:
                raise ValueError("matrix scale saturates Q1.15")
            words[n * CHANNELS + ch] = value
    return words


def unity_equalizer():
    return [(4096, 0)] * EQUALIZER_ENTRIES


def plane_wave_frame(colatitude, azimuth, bins, amplitude=0.5, directions=None):
    directions = directions or microphone_directions()
    source = np.array(real_harmonics(colatitude, azimuth))

    # field limited to order 3, scaled to amplitude at a microphone facing the source
    field = harmonic_matrix(directions) @ source * (4 * math.pi / HARMONICS)

    words = [0] * (CHANNELS * BINS)
    for b in bins:
        # each bin gets its own phase so that both parts are exercised
        rotation = complex(math.cos(2 * math.pi * b / BINS), math.sin(2 * math.pi * b / BINS))
        for ch in range(CHANNELS):
            sample = amplitude * field[ch] * rotation * 2**15
            words[ch * BINS + b] = pack_complex(sat16(round_away(sample.real)),
                                                sat16(round_away(sample.imag)))
    return words
