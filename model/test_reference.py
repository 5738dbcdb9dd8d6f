from collections import Counter

import numpy as np
import pytest

from model.case_table import EDGES, build_table, corner_position, decode_entry
from model.fields import value_noise
from model.reference import (
    DATA_BEATS, SIZE, Block, Reference, fraction, fractions, header_beat, pack_block,
    request_word, split_request, split_vertex, vertex_word, voxel_beat)

CASES = [decode_entry(entry) for entry in build_table()]


def sphere(radius=10.0, centre=(16.3, 15.8, 16.1), scale=256):
    z, y, x = np.mgrid[0:SIZE, 0:SIZE, 0:SIZE]
    distance = np.sqrt((x - centre[0]) ** 2 + (y - centre[1]) ** 2 + (z - centre[2]) ** 2)
    return np.round((distance - radius) * scale).astype(np.int16)


def sine_field(seed, amplitude=3000):
    rng = np.random.default_rng(seed)
    z, y, x = np.mgrid[0:SIZE, 0:SIZE, 0:SIZE].astype(float)
    total = np.zeros(x.shape)
    for _ in range(4):
        k = rng.normal(0, 0.35, 3)
        total += np.sin(k[0] * x + k[1] * y + k[2] * z + rng.uniform(0, 6.3))
    offset = rng.uniform(-0.25, 0.25)
    return np.round((total + offset) * amplitude).astype(np.int16)


class FaceIndex:
    """Consistent responder: one fixed index per face edge, keyed by its global owner."""

    def __init__(self, origin=(0, 0, 0), known=None):
        self.origin = origin
        self.known = {} if known is None else known
        self.keys = {}

    def key(self, word):
        fields = split_request(word)
        return (fields["x"] + self.origin[0], fields["y"] + self.origin[1],
                fields["z"] + self.origin[2], fields["axis"])

    def __call__(self, word):
        key = self.key(word)
        if key not in self.known:
            self.known[key] = 0xC000_0000 + len(self.known)
        self.keys[self.known[key]] = key
        return self.known[key]


def vertex_keys(result, origin=(0, 0, 0)):
    keys = {}
    for i, word in enumerate(result.vertices):
        fields = split_vertex(word)
        keys[(result.base + i) & 0xFFFFFFFF] = (
            fields["x"] + origin[0], fields["y"] + origin[1], fields["z"] + origin[2],
            fields["axis"])
    return keys


# FORMATS

@pytest.mark.parametrize("d0, d1, t", [
    (0, -5, 0),
    (-5, 0, 4095),
    (0, -32768, 0),
    (-32768, 0, 4095),
    (-32768, 32767, 2048),
    (32767, -32768, 2047),
    (-1, 1, 2048),
    (-1, 32767, 0),
    (-3, 1, 3072),
])
def test_fraction(d0, d1, t):
    assert fraction(d0, d1) == t
    assert fractions(np.array([d0], dtype=np.int16), np.array([d1], dtype=np.int16))[0] == t


def test_fraction_at_block_level():
    distances = np.zeros((SIZE,) * 3, dtype=np.int16)
    distances[5, 6, 7] = -32768
    result = Reference().process(Block(distances, 0x0ABCDEF, True), FaceIndex())
    words = [split_vertex(w) for w in result.vertices]
    owned = [w for w in words if (w["x"], w["y"], w["z"]) == (7, 6, 5)]
    assert [w["t"] for w in owned] == [4095, 4095, 4095]
    assert [w["axis"] for w in owned] == [0, 1, 2]
    others = [w for w in words if (w["x"], w["y"], w["z"]) != (7, 6, 5)]
    assert sorted((w["x"], w["y"], w["z"], w["axis"]) for w in others) == [
        (7, 6, 6, 2), (7, 7, 5, 1), (8, 6, 5, 0)]
    assert all(w["t"] == 0 and w["tag"] == 0x0ABCDEF for w in others)
    assert len(result.triangles) == 8


def test_word_layouts():
    word = vertex_word(0xABC, 2, 31, 17, 5, 0xFEDCBA9)
    assert word == (0xFEDCBA9 << 32) | (5 << 26) | (17 << 20) | (31 << 14) | (2 << 12) | 0xABC
    assert word >> 60 == 0
    assert split_vertex(word) == {"t": 0xABC, "axis": 2, "x": 31, "y": 17, "z": 5, "tag": 0xFEDCBA9}
    request = request_word(32, 0, 7, 1, 0x1234567)
    assert request == (0x1234567 << 20) | (1 << 18) | (7 << 12) | (0 << 6) | 32
    assert request < 1 << 48
    assert header_beat(0xFFFFFFF, True) == 0x1FFFFFFF


# BEATS AND LANES

def test_pack_block():
    n = np.arange(SIZE ** 3)
    distances = ((n * 7919) % 65536 - 32768).astype(np.int16).reshape(SIZE, SIZE, SIZE)
    beats = pack_block(Block(distances, 0x5A5A5A5, True))
    assert len(beats) == 1 + DATA_BEATS == 4494
    assert beats[0] == 0x5A5A5A5 | 1 << 28
    flat = distances.reshape(-1)
    for i in (0, 1, 7, 8, 1088, 1089, 20000, 35935, 35936):
        lane_value = (beats[1 + i // 8] >> (16 * (i % 8))) & 0xFFFF
        assert lane_value == int(flat[i]) & 0xFFFF
    assert beats[-1] >> 16 == 0
    assert all(beat < 1 << 128 for beat in beats)
    assert beats[1 + 35936 // 8] & 0xFFFF == int(flat[35936]) & 0xFFFF


def test_lane_mapping():
    for z in range(SIZE):
        for y in range(SIZE):
            for x in range(SIZE):
                beat, lane = voxel_beat(x, y, z)
                assert lane == (x + y + z) % 8
                if x:
                    below = voxel_beat(x - 1, y, z)
                    assert below == ((beat, lane - 1) if lane else (beat - 1, 7))
                if y:
                    back = 4 if lane else 5
                    assert voxel_beat(x, y - 1, z) == (beat - back, (lane - 1) % 8)
                if z:
                    back = 136 if lane else 137
                    assert voxel_beat(x, y, z - 1) == (beat - back, (lane - 1) % 8)
                if y and z:
                    back = 140 if lane >= 2 else 141
                    assert voxel_beat(x, y - 1, z - 1) == (beat - back, (lane - 2) % 8)
    assert voxel_beat(32, 32, 32) == (DATA_BEATS - 1, 0)


# NUMBERING AND OUTPUTS

def naive_outputs(distances, base, tag, lookup):
    # Straight from the definitions, one voxel and one cube at a time.
    sign = distances < 0
    index = {}
    vertices = []
    for z in range(1, SIZE):
        for y in range(1, SIZE):
            for x in range(1, SIZE):
                for axis, (dx, dy, dz) in enumerate(((1, 0, 0), (0, 1, 0), (0, 0, 1))):
                    if sign[z, y, x] == sign[z - dz, y - dy, x - dx]:
                        continue
                    t = fraction(distances[z, y, x], distances[z - dz, y - dy, x - dx])
                    index[(x, y, z, axis)] = (base + len(vertices)) & 0xFFFFFFFF
                    vertices.append(vertex_word(t, axis, x, y, z, tag))
    triangles = []
    requests = []
    for z in range(1, SIZE):
        replies = {}
        for y in range(1, SIZE):
            for x in range(1, SIZE):
                code = 0
                for k in range(8):
                    dx, dy, dz = corner_position(k)
                    code |= int(sign[z - 1 + dz, y - 1 + dy, x - 1 + dx]) << k
                resolved = {}
                for e in range(12):
                    a, b = (corner_position(k) for k in EDGES[e])
                    if bool(code >> EDGES[e][0] & 1) == bool(code >> EDGES[e][1] & 1):
                        continue
                    high = max(a, b)
                    owner = (x - 1 + high[0], y - 1 + high[1], z - 1 + high[2], e // 4)
                    if min(owner[:3]) > 0:
                        resolved[e] = index[owner]
                        continue
                    if owner not in replies:
                        word = request_word(*owner[:3], owner[3], tag)
                        requests.append(word)
                        replies[owner] = lookup(word)
                    resolved[e] = replies[owner]
                for t in CASES[code]:
                    triangles.append(tuple(resolved[e] for e in t))
    return vertices, triangles, requests


@pytest.mark.parametrize("seed", [1, 2])
def test_outputs_match_definitions(seed):
    distances = sine_field(seed)
    result = Reference(0x0100_0000).process(Block(distances, 0x777, True), FaceIndex())
    vertices, triangles, requests = naive_outputs(distances, 0x0100_0000, 0x777, FaceIndex())
    assert result.vertices == vertices
    assert result.requests == requests
    assert Counter(result.triangles) == Counter(triangles)
    assert result.stats.crossings == len(vertices)
    assert result.stats.triangles == len(triangles)
    assert result.stats.face_requests == len(requests)
    assert result.stats.crossings_per_beat.sum() == len(vertices)
    assert result.stats.triangles_per_beat.sum() == len(triangles)
    assert result.stats.requests_per_beat.sum() == len(requests)


def test_face_requests_once_a_slice():
    distances = sine_field(3)
    result = Reference().process(Block(distances, 0x42, False), FaceIndex())
    assert result.requests
    by_edge = {}
    for word in result.requests:
        fields = split_request(word)
        assert fields["tag"] == 0x42
        assert min(fields["x"], fields["y"], fields["z"]) == 0
        key = (fields["x"], fields["y"], fields["z"], fields["axis"])
        by_edge.setdefault(key, []).append(word)
    repeated = [key for key, words in by_edge.items() if len(words) > 1]
    assert repeated
    for x, y, z, axis in repeated:
        assert len(by_edge[(x, y, z, axis)]) == 2
        assert (axis == 0 and y == 0 and z > 0) or (axis == 1 and x == 0 and z > 0)


def test_block_base_rules():
    field = sphere(radius=6.0)
    count = int(Reference().process(Block(field, 1, True), FaceIndex()).stats.crossings)
    reference = Reference(vertex_base=1000)
    bases = []
    bases.append(reference.process(Block(field, 1, False), FaceIndex()).base)
    bases.append(reference.process(Block(field, 2, False), FaceIndex()).base)
    reference.vertex_base = 5000
    bases.append(reference.process(Block(field, 3, False), FaceIndex()).base)
    bases.append(reference.process(Block(field, 4, True), FaceIndex()).base)
    bases.append(reference.process(Block(field, 5, True), FaceIndex()).base)
    assert bases == [1000, 1000 + count, 1000 + 2 * count, 5000, 5000]

    wrapping = Reference(vertex_base=0xFFFF_FFF0)
    result = wrapping.process(Block(field, 6, True), FaceIndex())
    indices = sorted({i for t in result.triangles for i in t})
    assert indices[0] == 0 and indices[-1] == 0xFFFF_FFFF
    assert wrapping.process(Block(field, 7, False), FaceIndex()).base == (0xFFFF_FFF0 + count) & 0xFFFF_FFFF


# SURFACE

def check_closed(triangles, keys, extent):
    # A mesh side whose two vertices lie on one outer plane of the region is
    # on the boundary and has one triangle. Every other side has two, of
    # opposite direction.
    def planes(key):
        x, y, z, axis = key
        position = (x, y, z)
        return {(a, position[a]) for a in range(3)
                if a != axis and position[a] in (0, extent[a])}

    sides = Counter()
    for t in triangles:
        assert len(set(t)) == 3
        for i in range(3):
            sides[(t[i], t[(i + 1) % 3])] += 1
    inner = 0
    for (a, b), n in sides.items():
        assert n == 1, (a, b)
        if planes(keys[a]) & planes(keys[b]):
            assert (b, a) not in sides
        else:
            assert (b, a) in sides, (keys[a], keys[b])
            inner += 1
    return inner


@pytest.mark.parametrize("seed, amplitude", [(4, 3000), (5, 3000), (6, 2)])
def test_closed_surface_one_block(seed, amplitude):
    distances = sine_field(seed, amplitude)
    lookup = FaceIndex()
    result = Reference(0x2000).process(Block(distances, 9, True), lookup)
    keys = vertex_keys(result)
    keys.update(lookup.keys)
    assert check_closed(result.triangles, keys, (32, 32, 32)) > 1000


def test_closed_surface_across_blocks():
    first = value_noise((0, 0, 0), seed=11)
    second = value_noise((1, 0, 0), seed=11)
    assert np.array_equal(first[:, :, 32], second[:, :, 0])
    reference = Reference(0x10)
    shared = {}
    lookup_first = FaceIndex((0, 0, 0), shared)
    result_first = reference.process(Block(first, 1, True), lookup_first)
    keys = vertex_keys(result_first)
    own = {key: index for index, key in keys.items()}
    shared.update(own)
    lookup_second = FaceIndex((32, 0, 0), shared)
    result_second = reference.process(Block(second, 2, False), lookup_second)
    assert result_second.base == 0x10 + len(result_first.vertices)
    keys.update(vertex_keys(result_second, (32, 0, 0)))
    keys.update(lookup_first.keys)
    keys.update(lookup_second.keys)
    reused = [word for word in result_second.requests
              if shared[lookup_second.key(word)] < 0xC000_0000]
    assert len(reused) > 20
    triangles = result_first.triangles + result_second.triangles
    assert check_closed(triangles, keys, (64, 32, 32)) > 1000


def test_sphere_volume_and_orientation():
    result = Reference().process(Block(sphere(), 0, True), FaceIndex())
    assert not result.requests
    position = {}
    for i, word in enumerate(result.vertices):
        f = split_vertex(word)
        p = [f["x"], f["y"], f["z"]]
        p[f["axis"]] -= f["t"] / 4096
        position[i] = np.array(p)
    volume = sum(position[a] @ np.cross(position[b], position[c])
                 for a, b, c in result.triangles) / 6
    assert volume == pytest.approx(4 / 3 * np.pi * 10 ** 3, rel=0.02)


def test_statistics():
    result = Reference().process(Block(sine_field(7), 3, True), FaceIndex())
    stats = result.stats
    assert stats.surface_cubes == stats.cubes_per_beat.sum() == stats.cube_sizes.sum()
    assert stats.triangles == sum(n * c for n, c in enumerate(stats.cube_sizes))
    assert stats.face_cube_sizes.sum() <= 2977
    assert stats.max_crossings_per_beat == stats.crossings_per_beat.max() <= 24
    assert stats.cube_sizes[0] == 0
