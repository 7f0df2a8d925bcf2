"""Hand-worked checks of the reference model."""

import filecmp
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

import lahore_model as model

HERE = Path(__file__).resolve().parent


def two_voxel_beats():
    return model.image_beats(model.build_image([(0, 0, 0), (1, 0, 0)]))


# Occupancy image and store words

def test_two_voxel_image():
    assert model.build_image([(1, 0, 0), (0, 0, 0)]) == [0x01, 0x01, 0x01, 0x01, 0x03]
    assert model.loader_counts(two_voxel_beats()) == (5, 2)


def test_empty_image():
    beats = model.image_beats(model.build_image([]))
    assert beats == [0]
    assert model.loader_counts(beats) == (1, 0)


def test_count_and_parity_words():
    # word 0 bytes ff 0f 01 80 with count 1, then 07, then two padding words
    beat = 0x80010FFF | (0x07 << 32)
    words = model.store_words([beat])
    assert words == [0x001C000180010FFF, 0x0001000F00000007, 0x0000001200000000, 0x0000001200000000]
    assert all(model.parity_ok(word) for word in words)

    flipped = model.store_words([beat], inject_beat=0)
    assert [a ^ b for a, b in zip(words, flipped)] == [1 << 48] * 4
    assert not any(model.parity_ok(word) for word in flipped)


@pytest.mark.parametrize("perr_lane", range(8))
def test_parity_lanes(perr_lane):
    beat = 0x80010FFF | (0x07 << 32)
    words = model.store_words([beat])
    flipped = model.store_words([beat], inject_beat=0, perr_lane=perr_lane)
    flip = 1 << (48 + perr_lane) if perr_lane < 6 else 0
    assert [a ^ b for a, b in zip(words, flipped)] == [flip] * 4
    assert all(model.parity_ok(word) == (perr_lane >= 6) for word in flipped)
    if perr_lane == 0:
        assert flipped == model.store_words([beat], inject_beat=0)


def test_parity_lane_outcomes():
    rng = random.Random(2)
    voxels = sorted({tuple(rng.randrange(32) for _ in range(3)) for _ in range(200)}, key=lambda v: model.morton(*v))
    beats = model.image_beats(model.build_image(voxels))
    features = [model.pack_row([1] * 16)] * len(voxels)
    weights = model.pack_weights([[[1] * 16 for _ in range(16)] for _ in range(27)])
    registers = model.Registers()
    clean = model.run_tile(beats, weights, features, registers)
    lane0 = model.run_tile(beats, weights, features, registers, inject_beat=2)
    for perr_lane in range(8):
        tile = model.run_tile(beats, weights, features, registers, inject_beat=2, perr_lane=perr_lane)
        expected = lane0 if perr_lane < 6 else clean
        assert (tile.rows, tile.hits, tile.perr, tile.stopped) == (expected.rows, expected.hits, expected.perr,
                                                                   expected.stopped)
    assert lane0.stopped and not clean.perr


def test_two_voxel_words():
    words = model.store_words(two_voxel_beats())
    assert words[:3] == [0x001F000101010101, 0x0000000500000003, 0x0010000700000000]


# Lookup and walk

def test_lookup_on_tiny_tile():
    # root 0x81, then 01 80 / 01 80 / 01 80 / 03 80, so NODES is 9
    beats = model.image_beats(model.build_image([(0, 0, 0), (1, 0, 0), (31, 31, 31)]))
    assert beats == [0x800380018001800181]
    words = model.store_words(beats)
    assert model.lookup(words, 9, 31, 31, 31).index == 2
    assert model.lookup(words, 9, 1, 0, 0).index == 1
    assert model.lookup(words, 9, 0, 0, 0).index == 0

    miss = model.lookup(words, 9, 0, 1, 0)
    assert miss.index is None and miss.reads == 5
    assert model.lookup(words, 9, 16, 0, 0).reads == 1

    bad = model.store_words(beats, inject_beat=0)
    assert model.lookup(bad, 9, 31, 31, 31).parity_miss


def test_index_is_morton_rank():
    rng = random.Random(1)
    voxels = sorted({tuple(rng.randrange(32) for _ in range(3)) for _ in range(300)}, key=lambda v: model.morton(*v))
    beats = model.image_beats(model.build_image(voxels))
    nodes, count = model.loader_counts(beats)
    words = model.store_words(beats)
    assert count == len(voxels)
    assert [model.lookup(words, nodes, *v).index for v in voxels] == list(range(len(voxels)))
    assert model.walk(words, nodes).voxels == [(v, rank) for rank, v in enumerate(voxels)]


def test_walk_stops_at_bad_word():
    rng = random.Random(2)
    voxels = sorted({tuple(rng.randrange(32) for _ in range(3)) for _ in range(200)}, key=lambda v: model.morton(*v))
    beats = model.image_beats(model.build_image(voxels))
    features = [model.pack_row([1] * 16)] * len(voxels)
    weights = model.pack_weights([[[1] * 16 for _ in range(16)] for _ in range(27)])
    tile = model.run_tile(beats, weights, features, model.Registers(), inject_beat=2)
    assert tile.stopped and tile.perr
    assert 0 < len(tile.found) < len(voxels)
    assert tile.found == voxels[:len(tile.found)]
    assert len(tile.rows) == len(tile.found) + 1 and tile.rows[-1] == 0


# Weights and computation

def test_weight_layout():
    weights = [[[0] * 16 for _ in range(16)] for _ in range(27)]
    weights[1][5][9] = -3
    beats = model.pack_weights(weights)
    # word 8*1 + 4*1 + 1 = 13, byte 8*1 + 1 of its low half
    assert [n for n, beat in enumerate(beats) if beat] == [26]
    assert beats[26] == 0xFD << 72
    assert model.unpack_weights(beats) == weights


def test_two_voxel_tile():
    weights = [[[0] * 16 for _ in range(16)] for _ in range(27)]
    weights[13][0][0] = 2
    weights[14][0][0] = 3
    weights[12][0][0] = 5
    features = [model.pack_row([10] + [0] * 15), model.pack_row([-4] + [0] * 15)]
    tile = model.run_tile(two_voxel_beats(), model.pack_weights(weights), features, model.Registers())

    # voxel 0: 2*10 + 3*(-4), voxel 1: 2*(-4) + 5*10
    assert [acc[0] for acc in tile.accs] == [8, 42]
    assert tile.rows == [8, 42]
    assert tile.hits == 4 and not tile.perr
    assert tile.array_cycles(4) == 32 and tile.array_cycles(2) == 64


# Requantizer

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
    (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2), (7, 2, 2), (-7, 2, -2),
    (1 << 47, 48, 0), (3 << 47, 48, 2), (-(1 << 47), 48, 0), ((1 << 47) + 1, 48, 1), (-(1 << 47) - 1, 48, -1),
    (-(1 << 47), 63, 0), ((1 << 48) - 1, 63, 0), (12345, 0, 12345),
])
def test_round_half_to_even(value, shift, expected):
    assert model.round_shift(value, shift) == expected


def test_round_against_fractions():
    rng = random.Random(3)
    for _ in range(5000):
        shift = rng.randrange(64)
        value = rng.randrange(-(1 << 49), 1 << 49) >> rng.randrange(48)
        assert model.round_shift(value, shift) == round(Fraction(value, 1 << shift))


@pytest.mark.parametrize("acc, bias, scale, shift, relu, expected", [
    (100, 27, 2, 1, False, 127),
    (-300, 0, 1, 1, False, -128),
    (-300, 0, 1, 1, True, 0),
    (10, (1 << 31) - 1, 1, 0, False, 127),
    (-10, -(1 << 31), 1, 0, False, -128),
    (5, 0, 0, 0, False, 0),
    (1, 0, 65535, 16, False, 1),
    (255, 0, 1, 1, False, 127),
    (-257, 0, 1, 1, False, -128),
])
def test_requantize(acc, bias, scale, shift, relu, expected):
    assert model.requantize(acc, bias, scale, shift, relu) == expected


# Generated cases

def test_cases_are_current(tmp_path):
    committed = HERE.parent / "tests" / "cases"
    subprocess.run([sys.executable, str(HERE / "make_cases.py"), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    names = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert names == sorted(path.relative_to(committed) for path in committed.rglob("*") if path.is_file())
    match, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, [str(n) for n in names], shallow=False)
    assert not mismatch and not errors
