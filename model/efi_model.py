# efi_slice reference model

import math

LATTICE = 16
POINTS = 32
PIXELS = POINTS * POINTS
BEATS = 64
PAIRS = PIXELS // 2


# Integer helpers

def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def to_signed(field, bits):
    field &= (1 << bits) - 1
    if field >> (bits - 1):
        return field - (1 << bits)
    return field


def bitrev5(value):
    result = 0
    for bit in range(5):
        result |= ((value >> bit) & 1) << (4 - bit)
    return result


# Transform

TWIDDLES = [
    (math.floor(256 * math.cos(2 * math.pi * e / 32) + 0.5),
     math.floor(-256 * math.sin(2 * math.pi * e / 32) + 0.5))
    for e in range(32)
]


def twiddle(point, exponent):
    ar, ai = point
    wr, wi = TWIDDLES[exponent]
    return round_shift(ar * wr - ai * wi, 8), round_shift(ar * wi + ai * wr, 8)


def _add(a, b):
    return a[0] + b[0], a[1] + b[1]


def _sub(a, b):
    return a[0] - b[0], a[1] - b[1]


def _minus_j(b):
    return b[1], -b[0]


def fft32(points):
    """Radix-2^2 transform of 32 (re, im) points, returned in output position order."""
    x = [(int(re), int(im)) for re, im in points]
    if len(x) != POINTS:
        raise ValueError("fft32 takes 32 points")

    # Stage 1, span 16
    y = [None] * POINTS
    for n in range(16):
        y[n] = _add(x[n], x[n + 16])
        y[n + 16] = _sub(x[n], x[n + 16])

    # Stage 2, span 8, upper half rotated by -j
    z = [None] * POINTS
    for half in range(2):
        offset = 16 * half
        for n in range(8):
            a = y[offset + n]
            b = y[offset + n + 8]
            if half:
                b = _minus_j(b)
            z[offset + n] = _add(a, b)
            z[offset + n + 8] = _sub(a, b)

    # Apply first twiddles
    for p in range(POINTS):
        k1 = p >> 4
        k2 = (p >> 3) & 1
        n3 = p & 7
        z[p] = twiddle(z[p], n3 * (k1 + 2 * k2))

    # Stage 3, span 4
    u = [None] * POINTS
    for offset in range(0, POINTS, 8):
        for n in range(4):
            u[offset + n] = _add(z[offset + n], z[offset + n + 4])
            u[offset + n + 4] = _sub(z[offset + n], z[offset + n + 4])

    # Stage 4, span 2, odd blocks rotated by -j
    v = [None] * POINTS
    for block in range(8):
        offset = 4 * block
        for n in range(2):
            a = u[offset + n]
            b = u[offset + n + 2]
            if block & 1:
                b = _minus_j(b)
            v[offset + n] = _add(a, b)
            v[offset + n + 2] = _sub(a, b)

    # Apply second twiddles
    for p in range(POINTS):
        c = p & 1
        k1 = (p >> 2) & 1
        k2 = (p >> 1) & 1
        v[p] = twiddle(v[p], 4 * c * (k1 + 2 * k2))

    # Stage 5, span 1
    w = [None] * POINTS
    for p in range(0, POINTS, 2):
        w[p] = _add(v[p], v[p + 1])
        w[p + 1] = _sub(v[p], v[p + 1])
    return w


def fft32_bins(points):
    """Same transform, returned in natural bin order."""
    out = fft32(points)
    return [out[bitrev5(k)] for k in range(POINTS)]


# Samples and mask

def unpack_antenna(field):
    return tuple(to_signed(field >> (4 * k), 4) for k in range(4))


def pack_antenna(sample):
    field = 0
    for k, value in enumerate(sample):
        field |= to_unsigned(value, 4) << (4 * k)
    return field


def unpack_beat(word):
    return [unpack_antenna(word >> (16 * j)) for j in range(4)]


def pack_beat(samples):
    word = 0
    for j, sample in enumerate(samples):
        word |= pack_antenna(sample) << (16 * j)
    return word


def unpack_frame(beats):
    """Antenna samples (xr, xi, yr, yi) of a frame, zero-padded when short and cut when long."""
    samples = []
    for b in range(BEATS):
        word = beats[b] if b < len(beats) else 0
        samples.extend(unpack_beat(word))
    return samples


def pack_frame(samples):
    return [pack_beat(samples[4 * b:4 * b + 4]) for b in range(BEATS)]


def mask_flags(mask_words):
    return [bool((mask_words[a // 32] >> (a % 32)) & 1) for a in range(LATTICE * LATTICE)]


def apply_mask(samples, mask_words):
    flags = mask_flags(mask_words)
    return [(0, 0, 0, 0) if flag else sample for sample, flag in zip(samples, flags)]


# Aperture grid

def aperture_grid(samples):
    """Grids of (re, im) samples for X and Y, indexed [row][column], padded to 32x32."""
    grid_x = [[(0, 0)] * POINTS for _ in range(POINTS)]
    grid_y = [[(0, 0)] * POINTS for _ in range(POINTS)]
    for a, (xr, xi, yr, yi) in enumerate(samples):
        row, column = divmod(a, LATTICE)
        grid_x[row][column] = (xr, xi)
        grid_y[row][column] = (yr, yi)
    return grid_x, grid_y


def pair_order():
    order = []
    for q in range(8):
        order += [q, q + 8]
    return order


# Row transform and corner turn

def row_transform(row):
    """Row transform of 32 raw samples; output in position order, 12-bit components."""
    return fft32([(4 * re, 4 * im) for re, im in row])


def pack_pixel12(point):
    re, im = point
    return (to_unsigned(im, 12) << 12) | to_unsigned(re, 12)


def unpack_pixel12(field):
    return to_signed(field, 12), to_signed(field >> 12, 12)


def corner_turn_location(q, u):
    """Macro and word address of row pair q, bin u."""
    return u % 2, (u // 2) * 16 + q


def corner_turn_word(even_point, odd_point):
    return (pack_pixel12(odd_point) << 24) | pack_pixel12(even_point)


def corner_turn_split(word):
    return unpack_pixel12(word), unpack_pixel12(word >> 24)


def corner_turn_write(grid):
    """Row-transform a grid and return its corner-turn buffer as two macros of 256 words."""
    macros = [[0] * 256, [0] * 256]
    for q in range(8):
        even = row_transform(grid[2 * q])
        odd = row_transform(grid[2 * q + 1])
        for s in range(POINTS):
            macro, address = corner_turn_location(q, bitrev5(s))
            macros[macro][address] = corner_turn_word(even[s], odd[s])
    return macros


def column_input(macros, u):
    """Column u read from the corner-turn buffer, rows 16..31 zero."""
    points = [(0, 0)] * POINTS
    for q in range(8):
        macro, address = corner_turn_location(q, u)
        even, odd = corner_turn_split(macros[macro][address])
        points[2 * q] = even
        points[2 * q + 1] = odd
    return points


def image_transform(grid):
    """Two-dimensional transform of a grid, as column outputs indexed [u][s]."""
    macros = corner_turn_write(grid)
    return [fft32(column_input(macros, u)) for u in range(POINTS)]


# Pixel order

def pair_index(u, v):
    """Pair index and half (0 low, 1 high) of image pixel (row v, column u)."""
    return 32 * (u // 2) + bitrev5(v), u % 2


def pixel_stream(lanes):
    """Pixels (u, s) in arrival order at correction, one list per cycle."""
    cycles = []
    if lanes == 2:
        for p in range(16):
            for s in range(POINTS):
                cycles.append([(2 * p, s), (2 * p + 1, s)])
    elif lanes == 1:
        for u in range(POINTS):
            for s in range(POINTS):
                cycles.append([(u, s)])
    else:
        raise ValueError("lanes must be 1 or 2")
    return cycles


# Correction

def unpack_coefficient(field):
    return to_signed(field, 8), to_signed(field >> 8, 8)


def pack_coefficient(value):
    re, im = value
    return (to_unsigned(im, 8) << 8) | to_unsigned(re, 8)


def unpack_pixel_coefficients(field):
    """(Jxx, Jxy, Jyx, Jyy) of one 64-bit pixel field."""
    return tuple(unpack_coefficient(field >> (16 * k)) for k in range(4))


def pack_pixel_coefficients(matrix):
    field = 0
    for k, value in enumerate(matrix):
        field |= pack_coefficient(value) << (16 * k)
    return field


def coefficient_word(low, high):
    return (pack_pixel_coefficients(high) << 64) | pack_pixel_coefficients(low)


def coefficient_lanes(word):
    return [(word >> (32 * k)) & 0xFFFFFFFF for k in range(4)]


def _product_sum(j_first, first, j_second, second):
    re = j_first[0] * first[0] - j_first[1] * first[1]
    re += j_second[0] * second[0] - j_second[1] * second[1]
    im = j_first[0] * first[1] + j_first[1] * first[0]
    im += j_second[0] * second[1] + j_second[1] * second[0]
    return re, im


def correct(x, y, matrix):
    """Leakage correction of one pixel, giving X', Y' and the clip flag."""
    jxx, jxy, jyx, jyy = matrix
    clipped = False
    results = []
    for sums in (_product_sum(jxx, x, jxy, y), _product_sum(jyx, x, jyy, y)):
        point = []
        for value in sums:
            value, clip = saturate(round_shift(value, 6), 16)
            clipped |= clip
            point.append(value)
        results.append(tuple(point))
    return results[0], results[1], clipped


# Stokes and accumulation

def stokes(x, y):
    """I, Q, U, V of one corrected pixel, scaled to 24 bits."""
    xr, xi = x
    yr, yi = y
    power_x = xr * xr + xi * xi
    power_y = yr * yr + yi * yi
    values = (
        power_x + power_y,
        power_x - power_y,
        2 * (xr * yr + xi * yi),
        2 * (xi * yr - xr * yi),
    )
    return tuple(round_shift(value, 10) for value in values)


def accumulate(total, value, first, void):
    """One accumulator update, giving the new value and the saturation flag."""
    if void:
        return (0, False) if first else (total, False)
    if first:
        return value, False
    return saturate(total + value, 32)


def pack_stokes_pixel(values, bits=32):
    """Pixel {V, U, Q, I} with I in the low field."""
    word = 0
    for k, value in enumerate(values):
        word |= to_unsigned(value, bits) << (bits * k)
    return word


def unpack_stokes_pixel(word, bits=32):
    return tuple(to_signed(word >> (bits * k), bits) for k in range(4))


def plane_location(i):
    """Plane macro and word address of pair index i."""
    return i % 2, i // 2


def stokes_word(low, high):
    return (pack_stokes_pixel(high) << 128) | pack_stokes_pixel(low)


def image_beats(image):
    """m_axis beats (tdata, tuser, tlast) of a raster-order image."""
    beats = []
    for n, values in enumerate(image):
        beats.append((pack_stokes_pixel(values), 1 if n == 0 else 0, 1 if n == PIXELS - 1 else 0))
    return beats


# Frame and integration

# Frame tag bits
TAG_ACCUM = 1 << 0
TAG_FIRST = 1 << 1
TAG_LAST = 1 << 2
TAG_VOID = 1 << 3
TAG_SWAP = 1 << 4


def clip_reported(tag, clipped):
    """Whether a frame's clip sets CLIP: only a frame that the Stokes unit adds to an image reports one."""
    return bool(clipped) and bool(tag & TAG_ACCUM) and not tag & TAG_VOID


def frame_stokes(beats, coefficient_words, mask_words, lanes=2):
    """Stokes values of one frame in raster order, and whether correction clipped."""
    samples = apply_mask(unpack_frame(beats), mask_words)
    grid_x, grid_y = aperture_grid(samples)
    columns_x = image_transform(grid_x)
    columns_y = image_transform(grid_y)

    # Pass pixels in arrival order through correction and into the plane words
    planes = [[[None, None] for _ in range(256)] for _ in range(2)]
    clipped = False
    for cycle in pixel_stream(lanes):
        for u, s in cycle:
            i, half = pair_index(u, bitrev5(s))
            matrix = unpack_pixel_coefficients(coefficient_words[i] >> (64 * half))
            x, y, clip = correct(columns_x[u][s], columns_y[u][s], matrix)
            clipped |= clip
            macro, address = plane_location(i)
            planes[macro][address][half] = stokes(x, y)

    # Read back in raster order
    image = []
    for n in range(PIXELS):
        v, u = divmod(n, POINTS)
        i, half = pair_index(u, v)
        macro, address = plane_location(i)
        image.append(planes[macro][address][half])
    return image, clipped


def integrate(frames):
    """Sum the (values, void) frames of one integration, giving the image and the saturation flag."""
    image = [(0, 0, 0, 0)] * PIXELS
    saturated = False
    for position, (values, void) in enumerate(frames):
        first = position == 0
        updated = []
        for total, value in zip(image, values):
            pixel = []
            for t, s in zip(total, value):
                result, flag = accumulate(t, s, first, void)
                saturated |= flag
                pixel.append(result)
            updated.append(tuple(pixel))
        image = updated
    return image, saturated


def saturation_frames(values):
    """Frames of equal Stokes values after which the accumulator first saturates, or None."""
    counts = []
    for value in values:
        if value > 0:
            counts.append(-(-(1 << 31) // value))
        elif value < 0:
            counts.append((1 << 31) // -value + 1)
    return min(counts) if counts else None
