from dataclasses import dataclass, field

# SIZES
SLICES = 8
SLOTS = 12
BUCKETS = 256
WAYS = 2
BANKS = 4
BANK_ROWS = 256
BLOCK_EDGE = 8
VOXELS = 512
VOXEL_BITS = 16
ROW_BITS = 128
FILL_BITS = 256
WINDOW_BEATS = 128
WINDOW_VOXELS = 22
WINDOW_BITS = WINDOW_VOXELS * VOXEL_BITS
FACES = 6

# FILL HEADER
OP_WRITE = 0b01
OP_REMOVE = 0b10
WRITE_BEATS = 35
BITMAP_BEATS = 2
FIRST_ROW_BEAT = 1 + BITMAP_BEATS

# BANK ROW MAP
BITMAP_ROW_BASE = 192
EDGE_ROW_BASE = 208

# FACE RESPONSE
KIND_DATA = 0
KIND_ACTIVITY = 1
KIND_MISS = 2

VOXEL_MASK = (1 << VOXEL_BITS) - 1
PLANE_MASK = (1 << 64) - 1
ROW_MASK = (1 << ROW_BITS) - 1
FILL_MASK = (1 << FILL_BITS) - 1

FACE_NAMES = ("-x", "+x", "-y", "+y", "-z", "+z")
FACE_STEPS = ((-1, 0, 0), (1, 0, 0), (0, -1, 0), (0, 1, 0), (0, 0, -1), (0, 0, 1))


# COORDINATES

def make_coord(bx, by, bz):
    return (bz & 0xFF) << 16 | (by & 0xFF) << 8 | (bx & 0xFF)


def split_coord(coord):
    return coord & 0xFF, coord >> 8 & 0xFF, coord >> 16 & 0xFF


def owner(coord):
    bx, by, bz = split_coord(coord)
    return (bx + 2 * by + 3 * bz) % SLICES


def bucket(coord):
    bx, by, bz = split_coord(coord)
    upper = (bz >> 3) << 10 | (by >> 3) << 5 | (bx >> 3)
    fold = (upper & 0xFF) ^ (upper >> 8)
    return ((bx & 7) << 3 | (by & 7)) ^ fold


def neighbor(coord, face):
    bx, by, bz = split_coord(coord)
    dx, dy, dz = FACE_STEPS[face]
    return make_coord(bx + dx, by + dy, bz + dz)


# BLOCK CONTENTS

def voxel_index(x, y, z):
    return 64 * z + 8 * y + x


@dataclass
class Block:
    voxels: list = field(default_factory=lambda: [0] * VOXELS)
    bitmap: int = 0

    def active(self, x, y, z):
        return self.bitmap >> voxel_index(x, y, z) & 1 == 1

    def row(self, y, z):
        value = 0
        for x in range(BLOCK_EDGE):
            value |= (self.voxels[voxel_index(x, y, z)] & VOXEL_MASK) << (VOXEL_BITS * x)
        return value


def pack_voxels(values):
    packed = 0
    for i, value in enumerate(values):
        packed |= (value & VOXEL_MASK) << (VOXEL_BITS * i)
    return packed


def unpack_voxels(packed, count):
    return [packed >> (VOXEL_BITS * i) & VOXEL_MASK for i in range(count)]


# FILL PACKETS

def fill_header(op, slot, coord):
    return (op & 3) << 28 | (slot & 0xF) << 24 | (coord & 0xFFFFFF)


def write_packet(coord, slot, block):
    beats = [fill_header(OP_WRITE, slot, coord)]
    beats.append(block.bitmap & FILL_MASK)
    beats.append(block.bitmap >> FILL_BITS & FILL_MASK)

    # two rows per beat, row n = 8*z + y, lower row in the low half
    for k in range(32):
        low = 2 * k
        high = 2 * k + 1
        beats.append(block.row(low & 7, low >> 3) | block.row(high & 7, high >> 3) << ROW_BITS)

    last = len(beats) - 1
    return [(i == last, data) for i, data in enumerate(beats)]


def remove_packet(coord, slot=0):
    return [(True, fill_header(OP_REMOVE, slot, coord))]


def parse_header(data):
    return {
        "coord": data & 0xFFFFFF,
        "slot": data >> 24 & 0xF,
        "op": data >> 28 & 3,
        "reserved": data >> 30,
    }


def split_packets(beats):
    packets = []
    current = []
    for last, data in beats:
        current.append((last, data))
        if last:
            packets.append(current)
            current = []
    if current:
        raise ValueError("fill stream ends inside a packet")
    return packets


# BANK ROW MAP

def voxel_row_address(slot, y, z):
    return z % BANKS, slot << 4 | (z >> 2) << 3 | y


def bitmap_row_address(slot, bank):
    return bank, BITMAP_ROW_BASE + slot


def edge_row_address(slot, z, side):
    return z % BANKS, EDGE_ROW_BASE + 4 * slot + 2 * (z >> 2) + side


def bitmap_row(bitmap, bank):
    low = bitmap >> (64 * bank) & PLANE_MASK
    high = bitmap >> (64 * (bank + 4)) & PLANE_MASK
    return low | high << 64


def edge_row(block, z, side):
    x = 0 if side == 0 else BLOCK_EDGE - 1
    return pack_voxels([block.voxels[voxel_index(x, y, z)] for y in range(BLOCK_EDGE)])


def bank_image(slot, block):
    rows = {}
    for z in range(BLOCK_EDGE):
        for y in range(BLOCK_EDGE):
            rows[voxel_row_address(slot, y, z)] = block.row(y, z)
        for side in (0, 1):
            rows[edge_row_address(slot, z, side)] = edge_row(block, z, side)
    for bank in range(BANKS):
        rows[bitmap_row_address(slot, bank)] = bitmap_row(block.bitmap, bank)
    return rows


def read_voxel(banks, slot, x, y, z):
    bank, address = voxel_row_address(slot, y, z)
    return banks[bank][address] >> (VOXEL_BITS * x) & VOXEL_MASK


def read_active(banks, slot, x, y, z):
    bank, address = bitmap_row_address(slot, z % BANKS)
    plane = banks[bank][address] >> (64 * (z >> 2)) & PLANE_MASK
    return plane >> (8 * y + x) & 1 == 1


# FACE SERVER

def face_voxel_position(face, r, i):
    """Position in the neighbor block of voxel i of face row r."""
    if face == 0:
        return 7, i, r
    if face == 1:
        return 0, i, r
    if face == 2:
        return i, 7, r
    if face == 3:
        return i, 0, r
    if face == 4:
        return i, r, 7
    return i, r, 0


def face_rows(banks, slot, face):
    rows = []
    for r in range(BLOCK_EDGE):
        if face in (0, 1):
            bank, address = edge_row_address(slot, r, 1 if face == 0 else 0)
        elif face in (2, 3):
            bank, address = voxel_row_address(slot, 7 if face == 2 else 0, r)
        else:
            bank, address = voxel_row_address(slot, r, 7 if face == 4 else 0)
        rows.append(banks[bank][address])

    activity = 0
    for r in range(BLOCK_EDGE):
        for i in range(BLOCK_EDGE):
            if read_active(banks, slot, *face_voxel_position(face, r, i)):
                activity |= 1 << (8 * r + i)
    return rows, activity


def response_meta(half, face, kind, beat, last):
    return (half & 1) << 10 | (face & 7) << 7 | (kind & 3) << 5 | (beat & 0xF) << 1 | int(last)


def face_beats(rows, activity, half, face, width=128):
    """Response beats of one face as (meta, data), data beats first, then the activity beat."""
    if width not in (64, 128):
        raise ValueError("face width is 64 or 128")

    beats = []
    if rows is None:
        beats.append((response_meta(half, face, KIND_MISS, 0, True), 0))
        return beats

    pieces = ROW_BITS // width
    mask = (1 << width) - 1
    for r, row in enumerate(rows):
        for h in range(pieces):
            beat = pieces * r + h
            beats.append((response_meta(half, face, KIND_DATA, beat, False), row >> (width * h) & mask))
    beats.append((response_meta(half, face, KIND_ACTIVITY, 0, True), activity))
    return beats


# BLOCK TABLE

class BlockTable:
    def __init__(self):
        self.clear()

    def clear(self):
        self.ways = [[None] * WAYS for _ in range(BUCKETS)]
        self.slot_home = [None] * SLOTS

    def lookup(self, coord):
        for entry in self.ways[bucket(coord)]:
            if entry is not None and entry[0] == coord:
                return entry[1]
        return None

    def unmap_slot(self, slot):
        home = self.slot_home[slot]
        if home is None:
            return False
        index, way = home
        self.ways[index][way] = None
        self.slot_home[slot] = None
        return True

    def commit(self, coord, slot):
        index = bucket(coord)
        ways = self.ways[index]

        # a way that already holds the coordinate is replaced, and its old slot is unmapped
        for way, entry in enumerate(ways):
            if entry is not None and entry[0] == coord:
                self.slot_home[entry[1]] = None
                ways[way] = (coord, slot)
                self.slot_home[slot] = (index, way)
                return "replaced"

        for way, entry in enumerate(ways):
            if entry is None:
                ways[way] = (coord, slot)
                self.slot_home[slot] = (index, way)
                return "inserted"

        return "overflow"

    def remove(self, coord):
        ways = self.ways[bucket(coord)]
        for way, entry in enumerate(ways):
            if entry is not None and entry[0] == coord:
                ways[way] = None
                self.slot_home[entry[1]] = None
                return True
        return False

    def entries(self):
        return [entry for ways in self.ways for entry in ways if entry is not None]


# SLICE

COUNTERS = ("target_done", "face_miss", "bucket_overflow", "fill_drop", "fill_done")


class Slice:
    def __init__(self, number):
        self.number = number
        self.table = BlockTable()
        self.banks = [[0] * BANK_ROWS for _ in range(BANKS)]
        self.counters = dict.fromkeys(COUNTERS, 0)

    def write_rows(self, rows):
        for (bank, address), value in rows.items():
            self.banks[bank][address] = value

    def apply_packet(self, beats):
        header = parse_header(beats[0][1])
        legal = header["op"] in (OP_WRITE, OP_REMOVE) and header["slot"] < SLOTS and header["reserved"] == 0
        if not legal:
            self.counters["fill_drop"] += 1
            return "dropped"

        if header["op"] == OP_REMOVE:
            if len(beats) != 1:
                self.counters["fill_drop"] += 1
                return "dropped"
            self.table.remove(header["coord"])
            self.counters["fill_done"] += 1
            return "removed"

        slot = header["slot"]
        self.table.unmap_slot(slot)
        self.write_rows(self.packet_rows(slot, beats[:WRITE_BEATS]))
        if len(beats) != WRITE_BEATS:
            self.counters["fill_drop"] += 1
            return "dropped"

        result = self.table.commit(header["coord"], slot)
        if result == "overflow":
            self.counters["bucket_overflow"] += 1
        else:
            self.counters["fill_done"] += 1
        return result

    @staticmethod
    def packet_rows(slot, beats):
        """Bank rows written by the beats of a write packet that did arrive."""
        block = Block()
        rows = {}
        if len(beats) > 2:
            block.bitmap = beats[1][1] | beats[2][1] << FILL_BITS
            for bank in range(BANKS):
                rows[bitmap_row_address(slot, bank)] = bitmap_row(block.bitmap, bank)

        for beat in range(FIRST_ROW_BEAT, len(beats)):
            data = beats[beat][1]
            for half in (0, 1):
                n = 2 * (beat - FIRST_ROW_BEAT) + half
                y = n & 7
                z = n >> 3
                row = data >> (ROW_BITS * half) & ROW_MASK
                rows[voxel_row_address(slot, y, z)] = row
                for x in range(BLOCK_EDGE):
                    block.voxels[voxel_index(x, y, z)] = row >> (VOXEL_BITS * x) & VOXEL_MASK

                # edge columns are written once the last row of the plane is in
                if y == 7:
                    for side in (0, 1):
                        rows[edge_row_address(slot, z, side)] = edge_row(block, z, side)
        return rows


# SYSTEM

class System:
    def __init__(self, background=0):
        self.background = background & VOXEL_MASK
        self.slices = [Slice(s) for s in range(SLICES)]

    def fill(self, beats):
        results = []
        for packet in split_packets(beats):
            coord = parse_header(packet[0][1])["coord"]
            results.append(self.slices[owner(coord)].apply_packet(packet))
        return results

    def lookup(self, coord):
        return self.slices[owner(coord)].table.lookup(coord)

    def fetch_face(self, coord, face):
        """Face of the target's neighbor as the owner returns it, or None on a miss."""
        target = neighbor(coord, face)
        server = self.slices[owner(target)]
        slot = server.table.lookup(target)
        if slot is None:
            server.counters["face_miss"] += 1
            return None
        return face_rows(server.banks, slot, face)

    def target_windows(self, coord, tag):
        home = self.slices[owner(coord)]
        slot = home.table.lookup(coord)
        faces = [self.fetch_face(coord, face) for face in range(FACES)]
        background = self.background

        def value(x, y, z):
            if 0 <= x < 8 and 0 <= y < 8 and 0 <= z < 8:
                if slot is None or not read_active(home.banks, slot, x, y, z):
                    return background
                return read_voxel(home.banks, slot, x, y, z)

            if x < 0:
                face, r, i = 0, z, y
            elif x > 7:
                face, r, i = 1, z, y
            elif y < 0:
                face, r, i = 2, z, x
            elif y > 7:
                face, r, i = 3, z, x
            elif z < 0:
                face, r, i = 4, y, x
            else:
                face, r, i = 5, y, x

            if faces[face] is None:
                return background
            rows, activity = faces[face]
            if not activity >> (8 * r + i) & 1:
                return background
            return rows[r] >> (VOXEL_BITS * i) & VOXEL_MASK

        beats = []
        for n in range(WINDOW_BEATS):
            voxels = window_positions(n)
            data = pack_voxels([value(x, y, z) for x, y, z in voxels])
            beats.append((tag & 0xFF, n == WINDOW_BEATS - 1, data))

        home.counters["target_done"] += 1
        return beats

    def counters(self):
        return {name: sum(s.counters[name] for s in self.slices) for name in COUNTERS}


def window_positions(n):
    """The 22 voxel positions of window beat n, relative to the target block."""
    z = n >> 4 & 7
    y = n >> 1 & 7
    x0 = 4 * (n & 1)
    positions = [(x, y, z) for x in range(x0 - 1, x0 + 5)]
    positions += [(x, y - 1, z) for x in range(x0, x0 + 4)]
    positions += [(x, y + 1, z) for x in range(x0, x0 + 4)]
    positions += [(x, y, z - 1) for x in range(x0, x0 + 4)]
    positions += [(x, y, z + 1) for x in range(x0, x0 + 4)]
    return positions
