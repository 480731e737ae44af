from model.sgw_model import Block, make_coord, split_coord, voxel_index, window_positions


def direct_windows(blocks, background, coord):
    """Window voxels from global voxel positions, without faces, banks or tables."""
    bx, by, bz = split_coord(coord)

    def value(x, y, z):
        gx = (8 * bx + x) % 2048
        gy = (8 * by + y) % 2048
        gz = (8 * bz + z) % 2048
        block = blocks.get(make_coord(gx >> 3, gy >> 3, gz >> 3))
        if block is None or not block.active(gx & 7, gy & 7, gz & 7):
            return background
        return block.voxels[voxel_index(gx & 7, gy & 7, gz & 7)]

    return [[value(*position) for position in window_positions(n)] for n in range(128)]


def decode_fill(beats):
    """Grid after a stream of well-formed write and remove packets, keyed by coordinate."""
    blocks = {}
    index = 0
    while index < len(beats):
        header = beats[index][1]
        coord = header & 0xFFFFFF
        op = header >> 28

        if op == 0b10:
            assert beats[index][0]
            blocks.pop(coord, None)
            index += 1
            continue

        assert op == 0b01
        packet = beats[index:index + 35]
        assert [last for last, _ in packet] == [False] * 34 + [True]
        block = Block()
        block.bitmap = packet[1][1] | packet[2][1] << 256
        for k in range(32):
            data = packet[3 + k][1]
            for n in range(2):
                row = 2 * k + n
                for x in range(8):
                    block.voxels[voxel_index(x, row & 7, row >> 3)] = data >> (128 * n + 16 * x) & 0xFFFF
        blocks[coord] = block
        index += 35
    return blocks
