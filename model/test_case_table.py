import itertools
from collections import Counter

import numpy as np
import pytest

from model.case_table import (
    EDGE_FACES, EDGES, FACES, HEX_HEADER, HEX_PATH, MAX_TRIANGLES, ambiguous_faces,
    build_table, corner_index, corner_position, crossing_edges, decode_entry,
    edge_between, edge_midpoint, hex_text, inside, read_hex, surface_loops)


@pytest.fixture(scope="module")
def table():
    return build_table()


@pytest.fixture(scope="module")
def cases(table):
    return [decode_entry(entry) for entry in table]


def canonical(triangle):
    i = triangle.index(min(triangle))
    return tuple(triangle[i:] + triangle[:i])


def reverse(triangle):
    return canonical((triangle[0], triangle[2], triangle[1]))


def directed_sides(triangles):
    return Counter((t[i], t[(i + 1) % 3]) for t in triangles for i in range(3))


# FILE

def test_committed_file_matches_generator(table):
    assert HEX_PATH.read_text() == hex_text(table)


def test_hex_layout(table):
    lines = HEX_PATH.read_text().splitlines()
    assert lines[0] == HEX_HEADER
    assert len(lines) == 513
    for line in lines[1:]:
        assert len(line) == 8
        int(line, 16)
    assert read_hex() == table
    assert int(lines[1 + 2 * 1], 16) == table[1] & 0xFFFFFFFF
    assert int(lines[1 + 2 * 61 + 1], 16) == table[61] >> 32


# ENTRIES

def test_empty_codes(table):
    assert table[0] == 0
    assert table[255] == 0
    assert all(table[code] != 0 for code in range(1, 255))


def test_entries_use_exactly_the_crossing_edges(table, cases):
    for code in range(256):
        triangles = cases[code]
        assert len(triangles) <= MAX_TRIANGLES
        assert table[code] >> (4 + 12 * len(triangles)) == 0
        used = {e for t in triangles for e in t}
        assert used == set(crossing_edges(code)), code
        for t in triangles:
            assert len(set(t)) == 3


def test_triangle_count_limit(cases):
    counts = Counter(len(t) for t in cases)
    assert max(counts) == MAX_TRIANGLES
    assert counts[0] == 2


def test_normals_point_from_inside_to_outside(cases):
    for code in range(256):
        for t in cases[code]:
            p = [np.array(edge_midpoint(e)) for e in t]
            normal = np.cross(p[1] - p[0], p[2] - p[0])
            outward = 0.0
            for e in t:
                a, b = EDGES[e]
                low, high = (a, b) if inside(code, a) else (b, a)
                outward += normal @ (np.array(corner_position(high)) - np.array(corner_position(low)))
            assert outward > 0, (code, t)


def test_single_corner_cut():
    table = build_table()
    assert decode_entry(table[1]) == [(0, 4, 8)]
    assert decode_entry(table[254]) == [(0, 8, 4)]


# SURFACE CLOSURE

def boundary_by_face(triangles):
    sides = directed_sides(triangles)
    boundary = {}
    for (a, b), n in sides.items():
        assert n == 1
        if (b, a) in sides:
            continue
        faces = EDGE_FACES[a] & EDGE_FACES[b]
        assert len(faces) == 1, (a, b)
        boundary.setdefault(faces.pop(), set()).add((a, b))
    return boundary


def face_of(axis, side):
    for f, ring in enumerate(FACES):
        if all(corner_position(k)[axis] == side for k in ring):
            return f


def shift_edge(e, axis):
    a, b = EDGES[e]
    moved = []
    for k in (a, b):
        p = list(corner_position(k))
        p[axis] = 0
        moved.append(corner_index(p))
    return edge_between(*moved)


def test_shared_faces_agree(cases):
    # Two cubes that share a face see the same four corners, so the segments
    # the upper face of one leaves open must be closed by the other in the
    # opposite direction, whatever the remaining corners hold.
    boundaries = [boundary_by_face(cases[code]) for code in range(256)]
    for axis in range(3):
        upper = face_of(axis, 1)
        lower = face_of(axis, 0)
        high_corners = [k for k in range(8) if corner_position(k)[axis] == 1]
        for low_code in range(256):
            shared = 0
            for k in high_corners:
                if inside(low_code, k):
                    shared |= 1 << (k - (1 << axis))
            seen = {(shift_edge(a, axis), shift_edge(b, axis))
                    for a, b in boundaries[low_code].get(upper, set())}
            for bits in itertools.product((0, 1), repeat=4):
                high_code = shared
                for k, bit in zip(high_corners, bits):
                    high_code |= bit << k
                closing = {(b, a) for a, b in boundaries[high_code].get(lower, set())}
                assert seen == closing, (axis, low_code, high_code)


def test_interior_sides_pair_up(cases):
    for code in range(256):
        sides = directed_sides(cases[code])
        for (a, b), n in sides.items():
            assert n == 1
            assert sides.get((b, a), 0) <= 1


# SYMMETRY

def cube_symmetries():
    for permutation in itertools.permutations(range(3)):
        parity = sum(1 for i, j in itertools.combinations(range(3), 2)
                     if permutation[i] > permutation[j])
        for flips in itertools.product((0, 1), repeat=3):
            corner_map = []
            for k in range(8):
                p = corner_position(k)
                q = [p[permutation[i]] ^ flips[i] for i in range(3)]
                corner_map.append(corner_index(q))
            edge_map = [edge_between(corner_map[a], corner_map[b]) for a, b in EDGES]
            proper = (parity + sum(flips)) % 2 == 0
            yield corner_map, edge_map, proper


def map_code(code, corner_map):
    return sum(1 << corner_map[k] for k in range(8) if inside(code, k))


def canonical_loop(loop):
    i = loop.index(min(loop))
    return tuple(loop[i:] + loop[:i])


def test_loops_follow_cube_symmetry(cases):
    symmetries = list(cube_symmetries())
    assert len(symmetries) == 48
    for code in range(256):
        loops = surface_loops(code)
        for corner_map, edge_map, proper in symmetries:
            image = map_code(code, corner_map)
            assert len(cases[image]) == len(cases[code])
            expected = set()
            for loop in loops:
                mapped = [edge_map[e] for e in loop]
                if not proper:
                    mapped.reverse()
                expected.add(canonical_loop(mapped))
            assert expected == {canonical_loop(loop) for loop in surface_loops(image)}


def test_complement_reverses_unambiguous_codes(cases):
    for code in range(256):
        if ambiguous_faces(code):
            continue
        flipped = sorted(reverse(t) for t in cases[code])
        assert flipped == sorted(canonical(t) for t in cases[255 - code]), code
