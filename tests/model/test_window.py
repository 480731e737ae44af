import random

import pytest

from direct_reference import direct_windows
from model import sgw_model
from model.sgw_model import (
    Block,
    System,
    make_coord,
    owner,
    remove_packet,
    unpack_voxels,
    voxel_index,
    write_packet,
)

BACKGROUND = 0xB0B0


def numbered_block(base):
    block = Block()
    block.voxels = [(base + index) & 0xFFFF for index in range(512)]
    block.bitmap = (1 << 512) - 1
    return block


def random_block(generator):
    block = Block()
    block.voxels = [generator.getrandbits(16) for _ in range(512)]
    block.bitmap = generator.getrandbits(512)
    return block


def load(system, blocks):
    next_slot = [0] * 8
    beats = []
    for coord, block in blocks.items():
        slice_number = owner(coord)
        beats += write_packet(coord, next_slot[slice_number], block)
        next_slot[slice_number] += 1
    assert all(result == "inserted" for result in system.fill(beats))


def model_windows(system, coord, tag):
    beats = system.target_windows(coord, tag)
    assert [last for _, last, _ in beats] == [False] * 127 + [True]
    assert all(beat_tag == tag for beat_tag, _, _ in beats)
    return [unpack_voxels(data, 22) for _, _, data in beats]


def wrap_corner_grid():
    generator = random.Random(7)
    blocks = {}
    for x in (254, 255, 0, 1):
        for y in (255, 0, 1):
            for z in (255, 0):
                if generator.random() < 0.8:
                    blocks[make_coord(x, y, z)] = random_block(generator)
    return blocks


def check_against_direct(blocks):
    system = System(BACKGROUND)
    load(system, blocks)
    targets = list(blocks) + [make_coord(2, 0, 0), make_coord(255, 2, 255)]
    for tag, coord in enumerate(targets):
        assert model_windows(system, coord, tag) == direct_windows(blocks, BACKGROUND, coord), f"target {coord:06x}"


CORRECT_NEIGHBOR = sgw_model.neighbor


def swapped_x_neighbor(coord, face):
    return CORRECT_NEIGHBOR(coord, {0: 1, 1: 0}.get(face, face))


# HAND CASE

def test_first_beat_by_hand():
    target = make_coord(10, 20, 30)
    blocks = {
        target: numbered_block(0),
        sgw_model.neighbor(target, 0): numbered_block(0x1000),
        sgw_model.neighbor(target, 5): numbered_block(0x5000),
    }
    blocks[target].bitmap &= ~(1 << voxel_index(2, 0, 0))
    blocks[sgw_model.neighbor(target, 5)].bitmap &= ~(1 << voxel_index(5, 7, 0))
    system = System(BACKGROUND)
    load(system, blocks)

    first = model_windows(system, target, 0x5A)[0]
    assert first[0:6] == [0x1007, 0, 1, BACKGROUND, 3, 4]
    assert first[6:10] == [BACKGROUND] * 4
    assert first[10:14] == [8, 9, 10, 11]
    assert first[14:18] == [BACKGROUND] * 4
    assert first[18:22] == [64, 65, 66, 67]

    last = model_windows(system, target, 0x5A)[127]
    assert last[0:6] == [507, 508, 509, 510, 511, BACKGROUND]
    assert last[18:22] == [0x503C, BACKGROUND, 0x503E, 0x503F]


def test_missing_target_keeps_its_faces():
    target = make_coord(40, 40, 40)
    blocks = {sgw_model.neighbor(target, 2): numbered_block(0x2000)}
    system = System(BACKGROUND)
    load(system, blocks)

    first = model_windows(system, target, 1)[0]
    assert first[0:6] == [BACKGROUND] * 6
    assert first[6:10] == [0x2000 + voxel_index(x, 7, 0) for x in range(4)]


# RANDOM GRID

def test_windows_match_direct_reference():
    check_against_direct(wrap_corner_grid())


def test_direct_check_catches_swapped_x_faces(monkeypatch):
    monkeypatch.setattr(sgw_model, "neighbor", swapped_x_neighbor)
    with pytest.raises(AssertionError):
        check_against_direct(wrap_corner_grid())


def test_replaced_and_removed_blocks():
    generator = random.Random(11)
    blocks = wrap_corner_grid()
    system = System(BACKGROUND)
    load(system, blocks)

    center = make_coord(255, 0, 0)
    newer = random_block(generator)
    slot = 11
    assert system.fill(write_packet(center, slot, newer)) == ["replaced"]
    blocks[center] = newer

    gone = make_coord(0, 0, 255)
    assert system.fill(remove_packet(gone)) == ["removed"]
    blocks.pop(gone, None)

    for coord in (center, make_coord(0, 0, 0), make_coord(255, 0, 255)):
        assert model_windows(system, coord, 3) == direct_windows(blocks, BACKGROUND, coord)
