from dataclasses import dataclass, field

import numpy as np

from model.case_table import EDGES, build_table, corner_position, decode_entry

SIZE = 33
VOXELS = SIZE ** 3
LANES = 8
DATA_BEATS = (VOXELS + LANES - 1) // LANES
INDEX_MASK = 0xFFFFFFFF
TAG_MASK = (1 << 28) - 1


# FORMATS

def fraction(d0, d1):
    """Interpolation fraction of a crossing, d0 at the owner and d1 at its neighbour."""
    a0 = abs(int(d0))
    a1 = abs(int(d1))
    return min((4096 * a0) // (a0 + a1), 4095)


def fractions(d0, d1):
    a0 = np.abs(d0.astype(np.int64))
    a1 = np.abs(d1.astype(np.int64))
    return np.minimum((4096 * a0) // (a0 + a1), 4095)


def vertex_word(t, axis, x, y, z, tag):
    return t | (axis << 12) | (x << 14) | (y << 20) | (z << 26) | ((tag & TAG_MASK) << 32)


def request_word(x, y, z, axis, tag):
    return x | (y << 6) | (z << 12) | (axis << 18) | ((tag & TAG_MASK) << 20)


def split_request(word):
    return {
        "x": word & 0x3F,
        "y": (word >> 6) & 0x3F,
        "z": (word >> 12) & 0x3F,
        "axis": (word >> 18) & 0x3,
        "tag": (word >> 20) & TAG_MASK,
    }


def split_vertex(word):
    return {
        "t": word & 0xFFF,
        "axis": (word >> 12) & 0x3,
        "x": (word >> 14) & 0x3F,
        "y": (word >> 20) & 0x3F,
        "z": (word >> 26) & 0x3F,
        "tag": (word >> 32) & TAG_MASK,
    }


# BLOCKS AND BEATS

@dataclass
class Block:
    distances: np.ndarray  # int16, indexed [z][y][x], 33 each way
    tag: int
    new_frame: bool = False


def header_beat(tag, new_frame):
    return (tag & TAG_MASK) | (int(bool(new_frame)) << 28)


def pack_block(block):
    """Beats of one block as the voxel port carries them, header first.

    Returns 4,494 integers of 128 bits. Lanes past the last voxel are zero.
    """
    flat = np.asarray(block.distances, dtype=np.int16).reshape(VOXELS)
    padded = np.zeros(DATA_BEATS * LANES, dtype=np.uint16)
    padded[:VOXELS] = flat.view(np.uint16)
    beats = [header_beat(block.tag, block.new_frame)]
    for b in range(DATA_BEATS):
        word = 0
        for lane in range(LANES):
            word |= int(padded[b * LANES + lane]) << (16 * lane)
        beats.append(word)
    return beats


def voxel_beat(x, y, z):
    n = x + SIZE * y + SIZE * SIZE * z
    return n // LANES, n % LANES


# CUBE EDGES

def owner_offsets():
    # The owner corner is the second of each edge, so its voxel sits at
    # cube position minus one plus the corner offset.
    offsets = []
    for low, high in EDGES:
        p = corner_position(high)
        offsets.append((p[0] - 1, p[1] - 1, p[2] - 1))
    return offsets


OWNER_OFFSETS = owner_offsets()


# RESULTS

@dataclass
class BlockStats:
    # Per-beat arrays are indexed by distance beat (0 to 4,492). A cube and
    # its triangles and requests count in the beat of its corner 7 voxel.
    crossings: int
    surface_cubes: int
    triangles: int
    face_requests: int
    crossings_per_beat: np.ndarray = field(repr=False)
    cubes_per_beat: np.ndarray = field(repr=False)
    triangles_per_beat: np.ndarray = field(repr=False)
    requests_per_beat: np.ndarray = field(repr=False)
    requests_per_slice: np.ndarray = field(repr=False)  # indexed by cube z
    cube_sizes: np.ndarray = field(repr=False)  # surface cubes by triangle count
    face_cube_sizes: np.ndarray = field(repr=False)  # the same, cubes with a face edge

    @property
    def max_crossings_per_beat(self):
        return int(self.crossings_per_beat.max())

    @property
    def max_cubes_per_beat(self):
        return int(self.cubes_per_beat.max())

    @property
    def max_triangles_per_beat(self):
        return int(self.triangles_per_beat.max())

    @property
    def max_requests_per_beat(self):
        return int(self.requests_per_beat.max())


@dataclass
class BlockResult:
    base: int
    vertices: list
    triangles: list
    requests: list
    stats: BlockStats


# CROSSINGS AND NUMBERING

def neighbour(values, axis):
    # Value at the owner's lower neighbour along the axis. The first layer
    # has none and gets its own value, so it never crosses.
    shifted = values.copy()
    index = [slice(None)] * 3
    source = [slice(None)] * 3
    index[2 - axis] = slice(1, None)
    source[2 - axis] = slice(0, -1)
    shifted[tuple(index)] = values[tuple(source)]
    return shifted


def crossing_flags(distances):
    """Crossing flag of every voxel's three owned edges, shape [z][y][x][axis]."""
    sign = distances < 0
    return np.stack([sign != neighbour(sign, axis) for axis in range(3)], axis=-1)


def local_vertices(distances, tag):
    """Vertex words of the block's own crossings and their local index by owner edge."""
    flags = crossing_flags(distances)
    flags[0, :, :, :] = False
    flags[:, 0, :, :] = False
    flags[:, :, 0, :] = False
    z, y, x, axis = np.nonzero(flags)
    step = np.eye(3, dtype=np.int64)[axis]
    d0 = distances[z, y, x]
    d1 = distances[z - step[:, 2], y - step[:, 1], x - step[:, 0]]
    t = fractions(d0, d1)
    words = [vertex_word(int(t[i]), int(axis[i]), int(x[i]), int(y[i]), int(z[i]), tag)
             for i in range(len(t))]
    index = np.full(flags.shape, -1, dtype=np.int64)
    index[flags] = np.arange(len(t))
    beats = (x + SIZE * y + SIZE * SIZE * z) // LANES
    return words, index, np.bincount(beats, minlength=DATA_BEATS)


def cube_codes(distances):
    sign = (distances < 0).astype(np.int32)
    codes = np.zeros((SIZE - 1,) * 3, dtype=np.int32)
    for k in range(8):
        dx, dy, dz = corner_position(k)
        codes |= sign[dz:dz + SIZE - 1, dy:dy + SIZE - 1, dx:dx + SIZE - 1] << k
    return codes


# REFERENCE

class Reference:
    """Bit-exact outputs of the block for a stream of blocks after a core reset.

    vertex_base may be changed between blocks and is taken at the next block
    with the new-frame flag. lookup maps a 48-bit request word to its 32-bit
    reply and is called once per request, in request order.
    """

    def __init__(self, vertex_base=0, table=None):
        self.vertex_base = vertex_base
        entries = build_table() if table is None else table
        self.cases = [decode_entry(entry) for entry in entries]
        self.base = None
        self.count = 0

    def next_base(self, new_frame):
        if new_frame or self.base is None:
            return self.vertex_base & INDEX_MASK
        return (self.base + self.count) & INDEX_MASK

    def process(self, block, lookup):
        distances = np.asarray(block.distances, dtype=np.int16)
        assert distances.shape == (SIZE, SIZE, SIZE)
        base = self.next_base(block.new_frame)
        vertices, local_index, crossings_per_beat = local_vertices(distances, block.tag)
        crossing = crossing_flags(distances)
        codes = cube_codes(distances)

        cubes_per_beat = np.zeros(DATA_BEATS, dtype=np.int64)
        triangles_per_beat = np.zeros(DATA_BEATS, dtype=np.int64)
        requests_per_beat = np.zeros(DATA_BEATS, dtype=np.int64)
        requests_per_slice = np.zeros(SIZE, dtype=np.int64)
        cube_sizes = np.zeros(6, dtype=np.int64)
        face_cube_sizes = np.zeros(6, dtype=np.int64)
        triangles = []
        requests = []
        replies = {}
        current_slice = None

        # Surface cubes in cube order
        surface = np.argwhere((codes != 0) & (codes != 255))
        for cz, cy, cx in surface:
            x, y, z = int(cx) + 1, int(cy) + 1, int(cz) + 1
            if z != current_slice:
                current_slice = z
                replies = {}
            beat, _ = voxel_beat(x, y, z)
            case = self.cases[codes[cz, cy, cx]]
            waits = False

            # Edge resolution, face edges in edge order
            resolved = {}
            for e in sorted({e for triangle in case for e in triangle}):
                offset = OWNER_OFFSETS[e]
                owner = (x + offset[0], y + offset[1], z + offset[2])
                axis = e // 4
                assert crossing[owner[2], owner[1], owner[0], axis]
                if min(owner) > 0:
                    local = int(local_index[owner[2], owner[1], owner[0], axis])
                    resolved[e] = (base + local) & INDEX_MASK
                    continue
                waits = True
                key = owner + (axis,)
                if key not in replies:
                    word = request_word(*owner, axis, block.tag)
                    requests.append(word)
                    requests_per_beat[beat] += 1
                    requests_per_slice[z] += 1
                    replies[key] = int(lookup(word)) & INDEX_MASK
                resolved[e] = replies[key]
            for triangle in case:
                triangles.append(tuple(resolved[e] for e in triangle))

            cubes_per_beat[beat] += 1
            triangles_per_beat[beat] += len(case)
            cube_sizes[len(case)] += 1
            if waits:
                face_cube_sizes[len(case)] += 1

        stats = BlockStats(
            crossings=len(vertices),
            surface_cubes=len(surface),
            triangles=len(triangles),
            face_requests=len(requests),
            crossings_per_beat=crossings_per_beat,
            cubes_per_beat=cubes_per_beat,
            triangles_per_beat=triangles_per_beat,
            requests_per_beat=requests_per_beat,
            requests_per_slice=requests_per_slice,
            cube_sizes=cube_sizes,
            face_cube_sizes=face_cube_sizes,
        )
        self.base = base
        self.count = len(vertices)
        return BlockResult(base, vertices, triangles, requests, stats)

    def run(self, blocks, lookup):
        return [self.process(block, lookup) for block in blocks]


def run(blocks, vertex_base, lookup):
    """Outputs of a block stream after a core reset, one result per block."""
    return Reference(vertex_base).run(blocks, lookup)
