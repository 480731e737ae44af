import pytest

from model.sgw_model import (
    Block,
    BlockTable,
    Slice,
    bucket,
    fill_header,
    make_coord,
    owner,
    remove_packet,
    write_packet,
)

# Three blocks of slice 0 in three different aligned regions whose folds agree, so one bucket.
FIRST = make_coord(0, 0, 0)
SECOND = make_coord(8, 64, 0)
THIRD = make_coord(16, 128, 0)


class FirstFreeWayTable(BlockTable):
    def commit(self, coord, slot):
        index = bucket(coord)
        for way, entry in enumerate(self.ways[index]):
            if entry is None:
                self.ways[index][way] = (coord, slot)
                self.slot_home[slot] = (index, way)
                return "inserted"
        return "overflow"


def check_table_rules(table_class):
    table = table_class()
    assert table.commit(FIRST, 0) == "inserted"
    assert table.commit(SECOND, 1) == "inserted"
    assert table.commit(THIRD, 2) == "overflow"
    assert table.lookup(THIRD) is None
    assert table.slot_home[2] is None

    # a commit of a coordinate already present replaces its way and unmaps the old slot
    table.unmap_slot(4)
    assert table.commit(FIRST, 4) == "replaced"
    assert table.lookup(FIRST) == 4
    assert table.slot_home[0] is None
    assert sorted(entry[0] for entry in table.entries()) == sorted([FIRST, SECOND])

    assert table.remove(SECOND)
    assert table.slot_home[1] is None
    assert not table.remove(SECOND)
    assert table.commit(THIRD, 2) == "inserted"

    assert table.unmap_slot(4)
    assert table.lookup(FIRST) is None
    assert not table.unmap_slot(4)


def test_colliding_blocks():
    assert owner(FIRST) == owner(SECOND) == owner(THIRD) == 0
    assert bucket(FIRST) == bucket(SECOND) == bucket(THIRD) == 0


def test_table_rules():
    check_table_rules(BlockTable)


def test_table_check_catches_missing_replace():
    with pytest.raises(AssertionError):
        check_table_rules(FirstFreeWayTable)


# FILL PATH

def fresh_slice_with(coord, slot):
    target = Slice(0)
    assert target.apply_packet(write_packet(coord, slot, Block())) == "inserted"
    return target


def test_write_and_remove_counts():
    target = fresh_slice_with(FIRST, 3)
    assert target.table.lookup(FIRST) == 3

    assert target.apply_packet(remove_packet(FIRST)) == "removed"
    assert target.apply_packet(remove_packet(FIRST)) == "removed"
    assert target.table.lookup(FIRST) is None
    assert target.counters["fill_done"] == 3
    assert target.counters["fill_drop"] == 0


def test_overflow_is_not_done():
    target = fresh_slice_with(FIRST, 0)
    target.apply_packet(write_packet(SECOND, 1, Block()))
    assert target.apply_packet(write_packet(THIRD, 2, Block())) == "overflow"
    assert target.counters["bucket_overflow"] == 1
    assert target.counters["fill_done"] == 2


@pytest.mark.parametrize("header", [
    fill_header(0b00, 3, FIRST),
    fill_header(0b11, 3, FIRST),
    fill_header(0b01, 12, FIRST),
    fill_header(0b01, 3, FIRST) | 1 << 30,
    fill_header(0b01, 3, FIRST) | 1 << 255,
])
def test_illegal_header_is_dropped(header):
    target = fresh_slice_with(SECOND, 3)
    beats = [(False, header)] + write_packet(FIRST, 3, Block())[1:]
    assert target.apply_packet(beats) == "dropped"
    assert target.counters["fill_drop"] == 1
    assert target.table.lookup(SECOND) == 3


def test_short_packet_unmaps_its_slot():
    target = fresh_slice_with(SECOND, 3)
    beats = write_packet(FIRST, 3, Block())[:34]
    beats[-1] = (True, beats[-1][1])
    assert target.apply_packet(beats) == "dropped"
    assert target.table.lookup(SECOND) is None
    assert target.table.lookup(FIRST) is None


def test_long_packet_unmaps_its_slot():
    target = fresh_slice_with(SECOND, 3)
    beats = write_packet(FIRST, 3, Block())
    beats[-1] = (False, beats[-1][1])
    beats.append((True, 0))
    assert target.apply_packet(beats) == "dropped"
    assert target.table.lookup(SECOND) is None
    assert target.table.lookup(FIRST) is None


def test_long_remove_is_dropped():
    target = fresh_slice_with(FIRST, 3)
    beats = [(False, remove_packet(FIRST)[0][1]), (True, 0)]
    assert target.apply_packet(beats) == "dropped"
    assert target.table.lookup(FIRST) == 3
