from itertools import product

import pytest

from model.sgw_model import FACES, bucket, make_coord, neighbor, owner, split_coord

# Upper five bits per axis: the bottom and the top of the range, so that neighbors wrap.
UPPER_CHOICES = (0, 31)


def xor_owner(coord):
    bx, by, bz = split_coord(coord)
    return (bx ^ by ^ bz) & 7


def fold_only_bucket(coord):
    bx, by, bz = split_coord(coord)
    upper = (bz >> 3) << 10 | (by >> 3) << 5 | (bx >> 3)
    return (upper & 0xFF) ^ (upper >> 8)


def check_seven_slices(owner_function):
    for low in product(range(8), repeat=3):
        for upper in product(UPPER_CHOICES, repeat=3):
            bx, by, bz = (8 * u + l for u, l in zip(upper, low))
            coord = make_coord(bx, by, bz)
            slices = {owner_function(coord)}
            slices |= {owner_function(neighbor(coord, face)) for face in range(FACES)}
            assert len(slices) == 7, f"target {bx},{by},{bz} reaches only slices {sorted(slices)}"


def check_region_buckets(owner_function, bucket_function, regions):
    for ux, uy, uz in regions:
        seen = {}
        for x, y, z in product(range(8), repeat=3):
            coord = make_coord(8 * ux + x, 8 * uy + y, 8 * uz + z)
            key = (owner_function(coord), bucket_function(coord))
            assert key not in seen, f"region {ux},{uy},{uz}: blocks {seen.get(key):06x} and {coord:06x} share slice and bucket"
            seen[key] = coord


def sample_regions():
    values = (0, 1, 5, 17, 30, 31)
    return list(product(values, repeat=3))


# OWNER

def test_owner_hand_cases():
    assert owner(make_coord(0, 0, 0)) == 0
    assert owner(make_coord(1, 0, 0)) == 1
    assert owner(make_coord(0, 1, 0)) == 2
    assert owner(make_coord(0, 0, 1)) == 3
    assert owner(make_coord(3, 3, 3)) == 2
    assert owner(make_coord(255, 255, 255)) == 2


def test_target_and_neighbors_in_seven_slices():
    check_seven_slices(owner)


def test_seven_slices_check_catches_xor_owner():
    with pytest.raises(AssertionError):
        check_seven_slices(xor_owner)


# NEIGHBOR

def test_neighbor_wraps_per_axis():
    corner = make_coord(255, 0, 255)
    assert neighbor(corner, 0) == make_coord(254, 0, 255)
    assert neighbor(corner, 1) == make_coord(0, 0, 255)
    assert neighbor(corner, 2) == make_coord(255, 255, 255)
    assert neighbor(corner, 3) == make_coord(255, 1, 255)
    assert neighbor(corner, 4) == make_coord(255, 0, 254)
    assert neighbor(corner, 5) == make_coord(255, 0, 0)


# BUCKET

def test_bucket_bit_placement():
    assert bucket(make_coord(0, 0, 0)) == 0x00
    assert bucket(make_coord(1, 0, 0)) == 0x08
    assert bucket(make_coord(0, 1, 0)) == 0x01
    assert bucket(make_coord(8, 0, 0)) == 0x01
    assert bucket(make_coord(0, 8, 0)) == 0x20
    assert bucket(make_coord(0, 0, 8)) == 0x04
    assert bucket(make_coord(0, 0, 128)) == 0x40
    assert bucket(make_coord(0, 32, 0)) == 0x80
    assert bucket(make_coord(0x2B, 0x11, 0xF0)) == 0x24


def test_bucket_range():
    for bx, by, bz in product(range(0, 256, 7), repeat=3):
        assert 0 <= bucket(make_coord(bx, by, bz)) < 256


def test_region_blocks_of_one_slice_never_share_a_bucket():
    check_region_buckets(owner, bucket, sample_regions())


def test_region_check_catches_fold_only_bucket():
    with pytest.raises(AssertionError):
        check_region_buckets(owner, fold_only_bucket, sample_regions())
