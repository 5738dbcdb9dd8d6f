import sys

import numpy as np

from model.reference import DATA_BEATS, SIZE, Block, Reference

BLOCK_STEP = SIZE - 1
FIVE_TRIANGLE_CODE = 61


# COORDINATES

def block_grid(position):
    """Global voxel coordinates (gx, gy, gz) of a block, each indexed [z][y][x].

    Block (bx, by, bz) spans gx = 32 bx to 32 bx + 32, so its x = 0 face layer
    is the x = 32 layer of the block below it. Every formula here works on
    these coordinates with integers only.
    """
    bx, by, bz = position
    z, y, x = np.mgrid[0:SIZE, 0:SIZE, 0:SIZE].astype(np.int64)
    return BLOCK_STEP * bx + x, BLOCK_STEP * by + y, BLOCK_STEP * bz + z


def to_int16(values):
    assert values.min() >= -32768 and values.max() <= 32767
    return values.astype(np.int16)


# FORMULAS

def dither(gx, gy, gz, scale):
    # A position hash below the fold step spreads the fractions without ever
    # moving a sign, because the fold term is an odd multiple of the scale.
    return ((37 * gx + 11 * gy + 23 * gz) & (scale - 1)) - scale // 2


def fold(position, a, b, c, period, scale=64):
    """Triangle wave of a tilted plane, two sheets per period.

    u = (a gx + b gy + c gz) mod period
    d = scale * (2 |2u - period| - period) + dither

    With an odd period the wave term is odd, so d is never 0 and the dither
    (below scale / 2 in magnitude) never changes a sign. The sheets cross
    about 2 (a + b + c) / period edges a voxel.
    """
    assert period % 2 == 1 and scale & (scale - 1) == 0
    gx, gy, gz = block_grid(position)
    u = (a * gx + b * gy + c * gz) % period
    wave = 2 * np.abs(2 * u - period) - period
    return to_int16(scale * wave + dither(gx, gy, gz, scale))


def parity_pattern(gx, gy, gz, code, scale):
    corner = (gx & 1) + 2 * (gy & 1) + 4 * (gz & 1)
    inside = (code >> corner) & 1
    return scale * (1 - 2 * inside) + dither(gx, gy, gz, scale)


def dense_fold(position, a=1, b=2, c=3, period=13, peak_layer=16, scale=64):
    """Fine fold, with one voxel layer (local z) replaced by a checkerboard.

    The checkerboard layer crosses almost every owned edge, so its beats carry
    more than 16 crossings and need the compactor's third pass.
    """
    values = fold(position, a, b, c, period, scale).astype(np.int64)
    gx, gy, gz = block_grid(position)
    checker = scale * (1 - 2 * ((gx + gy + gz) & 1)) + dither(gx, gy, gz, scale)
    values[peak_layer] = checker[peak_layer]
    return to_int16(values)


def face_heavy(position, width=32, code=FIVE_TRIANGLE_CODE, scale=64,
               a=3, b=1, c=6, period=73):
    """A period-2 sign pattern on the z = 0 and z = 1 layers over a patch.

    Every cube inside the pattern has a mirror image of code 61, so each has
    five triangles, and most x- and y-edges of the z = 0 face cross. The patch
    covers local x and y from 0 to width. The rest of the block is the
    workload fold.
    """
    values = fold(position, a, b, c, period, scale).astype(np.int64)
    gx, gy, gz = block_grid(position)
    pattern = parity_pattern(gx, gy, gz, code, scale)
    patch = np.zeros(values.shape, dtype=bool)
    patch[0:2, 0:width + 1, 0:width + 1] = True
    values[patch] = pattern[patch]
    return to_int16(values)


def hash32(value):
    """32-bit integer hash of a non-negative integer or an array of them."""
    h = np.asarray(value, dtype=np.uint64) & np.uint64(0xFFFFFFFF)
    mask = np.uint64(0xFFFFFFFF)
    h ^= h >> np.uint64(16)
    h = (h * np.uint64(0x7FEB352D)) & mask
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x846CA68B)) & mask
    h ^= h >> np.uint64(16)
    return h.astype(np.int64)


def value_noise(position, seed, spacing=8, bias=0):
    """Trilinear interpolation of random lattice values, every spacing voxels.

    The lattice value at (i, j, k) is (hash32(key) & 0xFFF) - 2048 with
    key = seed << 24 | i << 16 | j << 8 | k, and i = gx div spacing. The sum
    of value times the three weights (spacing - f or f) is shifted right,
    arithmetically, by 6 for a spacing of 8, then the bias is added. Coordinates must be
    non-negative and below 256 times spacing.
    """
    gx, gy, gz = block_grid(position)
    bits = spacing.bit_length() - 1
    assert spacing == 1 << bits
    shift = 3 * bits - 3
    total = np.zeros(gx.shape, dtype=np.int64)
    corners = {}
    for di in (0, 1):
        for dj in (0, 1):
            for dk in (0, 1):
                i = gx // spacing + di
                j = gy // spacing + dj
                k = gz // spacing + dk
                keys = (seed << 24) | (i << 16) | (j << 8) | k
                lattice = hash32(keys)
                corners[(di, dj, dk)] = (lattice & 0xFFF) - 2048
    fx = gx % spacing
    fy = gy % spacing
    fz = gz % spacing
    for (di, dj, dk), lattice in corners.items():
        wx = fx if di else spacing - fx
        wy = fy if dj else spacing - fy
        wz = fz if dk else spacing - fz
        total += lattice * wx * wy * wz
    return to_int16((total >> shift) + bias)


# WORKLOAD STATISTICS

def slice_beats(z):
    # Beats holding any voxel of slice z. The first and last are shared with
    # the neighbouring slices.
    first = (SIZE * SIZE * z) // 8
    last = (SIZE * SIZE * (z + 1) - 1) // 8
    return slice(first, last + 1)


def block_statistics(distances):
    """Rates of one block, over the whole block and over the z = 1 slice."""
    result = Reference(0).process(Block(distances, 0, True), lambda word: 0)
    stats = result.stats
    face = slice_beats(1)
    return {
        "crossings": stats.crossings / DATA_BEATS,
        "triangles": stats.triangles / DATA_BEATS,
        "cubes": stats.surface_cubes / DATA_BEATS,
        "max_crossings": stats.max_crossings_per_beat,
        "beats_over_8": int((stats.crossings_per_beat > 8).sum()),
        "beats_over_16": int((stats.crossings_per_beat > 16).sum()),
        "max_triangles": stats.max_triangles_per_beat,
        "z1_crossings": float(stats.crossings_per_beat[face].mean()),
        "z1_triangles": float(stats.triangles_per_beat[face].mean()),
        "z1_requests": float(stats.requests_per_slice[1] / (SIZE * SIZE / 8)),
        "z1_max_requests": int(stats.requests_per_beat[face].max()),
        "requests": stats.face_requests,
        "max_slice_requests": int(stats.requests_per_slice.max()),
        "five_triangle_face_cubes": int(stats.face_cube_sizes[5]),
    }


WORKLOADS = {
    "workload": lambda position: fold(position, 3, 1, 6, 73),
    "dense": lambda position: dense_fold(position),
    "face_heavy": lambda position: face_heavy(position),
    "face_patch": lambda position: face_heavy(position, width=12),
    "random": lambda position: value_noise(position, seed=1),
}


def main(argv):
    """Print the per-beat rates of the proposed fields: python3 -m model.fields [NAME ...]."""
    names = argv[1:] or list(WORKLOADS)
    for name in names:
        rows = [block_statistics(WORKLOADS[name]((bx, 0, 0))) for bx in range(8)]
        print(name)
        for key in rows[0]:
            values = [row[key] for row in rows]
            print(f"  {key:20s} mean {np.mean(values):9.2f}  max {np.max(values):9.2f}")


if __name__ == "__main__":
    main(sys.argv)
