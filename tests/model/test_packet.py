import pytest

from model.sgw_model import (
    BANKS,
    BITMAP_ROW_BASE,
    EDGE_ROW_BASE,
    SLOTS,
    Block,
    bank_image,
    edge_row_address,
    face_beats,
    fill_header,
    pack_voxels,
    remove_packet,
    voxel_index,
    voxel_row_address,
    write_packet,
    bitmap_row_address,
)


def numbered_block():
    block = Block()
    block.voxels = [index for index in range(512)]
    block.bitmap = (1 << 511) | (1 << 300) | (1 << 255) | 1
    return block


def field(data, low, width=16):
    return data >> low & ((1 << width) - 1)


def swapped_rows_packet(coord, slot, block):
    beats = write_packet(coord, slot, block)
    swapped = []
    for i, (last, data) in enumerate(beats):
        if i >= 3:
            data = (data >> 128) | (data & ((1 << 128) - 1)) << 128
        swapped.append((last, data))
    return swapped


def swapped_voxel_rows(slot, y, z):
    return z % BANKS, slot << 4 | (z >> 2) << 3 | (7 - y)


# FILL PACKETS

def check_write_packet(encode):
    block = numbered_block()
    beats = encode(0x030201, 5, block)

    assert len(beats) == 35
    assert [last for last, _ in beats] == [False] * 34 + [True]
    assert beats[0][1] == 0x15030201
    assert beats[1][1] == (1 << 255) | 1
    assert beats[2][1] == (1 << 255) | (1 << 44)

    assert field(beats[3][1], 0) == voxel_index(0, 0, 0)
    assert field(beats[3][1], 128 + 32) == voxel_index(2, 1, 0)
    assert field(beats[29][1], 128 + 48) == voxel_index(3, 5, 6)
    assert field(beats[34][1], 128 + 112) == voxel_index(7, 7, 7)


def test_write_packet():
    check_write_packet(write_packet)


def test_write_check_catches_swapped_rows():
    with pytest.raises(AssertionError):
        check_write_packet(swapped_rows_packet)


def test_remove_packet():
    assert remove_packet(0xABCDEF) == [(True, 0x20ABCDEF)]
    assert fill_header(0b10, 11, 0x000102) == 0x2B000102


# BANK ROW MAP

def check_row_map(voxel_address):
    owners = {}
    for slot in range(SLOTS):
        addresses = [voxel_address(slot, y, z) for z in range(8) for y in range(8)]
        addresses += [edge_row_address(slot, z, side) for z in range(8) for side in (0, 1)]
        addresses += [bitmap_row_address(slot, bank) for bank in range(BANKS)]
        for bank, address in addresses:
            assert 0 <= address < 256
            assert not 204 <= address < 208
            assert (bank, address) not in owners, f"slot {slot} and slot {owners[(bank, address)]} share bank {bank} row {address}"
            owners[(bank, address)] = slot

    assert voxel_address(5, 3, 6) == (2, 0x5B)
    assert voxel_address(11, 7, 7) == (3, 191)


def test_row_map():
    check_row_map(voxel_row_address)
    assert bitmap_row_address(11, 2) == (2, BITMAP_ROW_BASE + 11)
    assert edge_row_address(0, 0, 0) == (0, EDGE_ROW_BASE)
    assert edge_row_address(11, 5, 1) == (1, 255)


def test_row_map_check_catches_wrong_row_order():
    with pytest.raises(AssertionError):
        check_row_map(swapped_voxel_rows)


def test_bank_image_contents():
    block = numbered_block()
    rows = bank_image(3, block)

    assert len(rows) == 64 + 16 + 4
    assert field(rows[voxel_row_address(3, 5, 6)], 16 * 2) == voxel_index(2, 5, 6)
    assert field(rows[edge_row_address(3, 6, 0)], 16 * 4) == voxel_index(0, 4, 6)
    assert field(rows[edge_row_address(3, 6, 1)], 16 * 4) == voxel_index(7, 4, 6)

    # bank 0 holds planes 0 and 4, bank 3 planes 3 and 7
    assert rows[bitmap_row_address(3, 0)] == 1 | (1 << 44) << 64
    assert rows[bitmap_row_address(3, 3)] == (1 << 63) | (1 << 63) << 64


# FACE RESPONSE

def activity_first_beats(rows, activity, half, face, width=128):
    beats = face_beats(rows, activity, half, face, width)
    return beats[-1:] + beats[:-1]


def check_face_beats(encode):
    rows = [pack_voxels([8 * r + i for i in range(8)]) for r in range(8)]

    wide = encode(rows, 0xABCD, 1, 3, 128)
    assert len(wide) == 9
    assert wide[0] == (1 << 10 | 3 << 7, rows[0])
    assert wide[7] == (1 << 10 | 3 << 7 | 7 << 1, rows[7])
    assert wide[8] == (1 << 10 | 3 << 7 | 1 << 5 | 1, 0xABCD)

    narrow = encode(rows, 0xABCD, 0, 2, 64)
    assert len(narrow) == 17
    assert narrow[4] == (2 << 7 | 4 << 1, pack_voxels([16, 17, 18, 19]))
    assert narrow[5] == (2 << 7 | 5 << 1, pack_voxels([20, 21, 22, 23]))
    assert narrow[16] == (2 << 7 | 1 << 5 | 1, 0xABCD)

    assert encode(None, 0, 1, 5, 128) == [(1 << 10 | 5 << 7 | 2 << 5 | 1, 0)]


def test_face_beats():
    check_face_beats(face_beats)


def test_face_beat_check_catches_activity_first():
    with pytest.raises(AssertionError):
        check_face_beats(activity_first_beats)
