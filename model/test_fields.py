import numpy as np
import pytest

from model.fields import (
    WORKLOADS, block_grid, block_statistics, dense_fold, face_heavy, fold, hash32,
    value_noise)

SAMPLES = [(0, 0, 0), (32, 32, 32), (5, 17, 29), (31, 0, 12), (16, 16, 1)]


# SCALAR FORMS

def scalar_hash(value):
    h = value & 0xFFFFFFFF
    h ^= h >> 16
    h = (h * 0x7FEB352D) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x846CA68B) & 0xFFFFFFFF
    h ^= h >> 16
    return h


def scalar_fold(gx, gy, gz, a, b, c, period, scale):
    u = (a * gx + b * gy + c * gz) % period
    wave = 2 * abs(2 * u - period) - period
    return scale * wave + ((37 * gx + 11 * gy + 23 * gz) & (scale - 1)) - scale // 2


def scalar_noise(gx, gy, gz, seed):
    total = 0
    for di in (0, 1):
        for dj in (0, 1):
            for dk in (0, 1):
                key = (seed << 24) | ((gx // 8 + di) << 16) | ((gy // 8 + dj) << 8) | (gz // 8 + dk)
                value = (scalar_hash(key) & 0xFFF) - 2048
                wx = gx % 8 if di else 8 - gx % 8
                wy = gy % 8 if dj else 8 - gy % 8
                wz = gz % 8 if dk else 8 - gz % 8
                total += value * wx * wy * wz
    return total >> 6


def test_hash_matches_scalar_form():
    values = [0, 1, 2, 0x12345678, 0xFFFFFFFF, (7 << 24) | (3 << 16) | (2 << 8) | 1]
    assert list(hash32(np.array(values))) == [scalar_hash(v) for v in values]
    assert scalar_hash(1) == 0x688990C0


@pytest.mark.parametrize("position", [(0, 0, 0), (3, 1, 2)])
def test_fold_matches_scalar_form(position):
    values = fold(position, 3, 1, 6, 73)
    gx, gy, gz = block_grid(position)
    for x, y, z in SAMPLES:
        expected = scalar_fold(int(gx[z, y, x]), int(gy[z, y, x]), int(gz[z, y, x]), 3, 1, 6, 73, 64)
        assert values[z, y, x] == expected


@pytest.mark.parametrize("position", [(0, 0, 0), (2, 5, 1)])
def test_noise_matches_scalar_form(position):
    values = value_noise(position, seed=3)
    gx, gy, gz = block_grid(position)
    for x, y, z in SAMPLES:
        expected = scalar_noise(int(gx[z, y, x]), int(gy[z, y, x]), int(gz[z, y, x]), 3)
        assert values[z, y, x] == expected


def test_fold_sign_ignores_dither():
    values = fold((1, 0, 0), 3, 1, 6, 73).astype(np.int64)
    gx, gy, gz = block_grid((1, 0, 0))
    wave = 2 * np.abs(2 * ((3 * gx + gy + 6 * gz) % 73) - 73) - 73
    assert np.all(values != 0)
    assert np.array_equal(values < 0, wave < 0)


# RATES

def test_workload_rates():
    stats = block_statistics(WORKLOADS["workload"]((0, 0, 0)))
    assert stats["crossings"] == pytest.approx(2.0, abs=0.1)
    assert stats["triangles"] == pytest.approx(4.0, abs=0.2)
    assert stats["max_crossings"] <= 8
    assert stats["z1_requests"] <= 1.0
    assert stats["max_slice_requests"] <= 136


def test_dense_fold_exceeds_divider_lanes():
    stats = block_statistics(dense_fold((0, 0, 0)))
    assert stats["beats_over_8"] > 1000
    assert stats["beats_over_16"] > 100


def test_face_heavy_loads_lookups():
    stats = block_statistics(face_heavy((0, 0, 0)))
    assert stats["five_triangle_face_cubes"] >= 1024
    assert stats["z1_requests"] > 4
