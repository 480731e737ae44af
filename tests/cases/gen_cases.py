#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1]))

from model.sgw_model import (  # noqa: E402
    FACES,
    SLICES,
    SLOTS,
    Block,
    System,
    make_coord,
    neighbor,
    owner,
    remove_packet,
    write_packet,
)

SIZE_LIMIT = 1_500_000


def random_block(generator):
    block = Block()
    block.voxels = [generator.getrandbits(16) for _ in range(512)]
    block.bitmap = generator.getrandbits(512)
    return block


# CASES

def compact96():
    """A 6x4x4 box that crosses an aligned x boundary and the z wrap, 12 blocks per slice."""
    generator = random.Random(96)
    background = 0x8001

    coords = [make_coord(x, y, z % 256)
              for z in range(254, 258)
              for y in range(60, 64)
              for x in range(45, 51)]
    per_slice = [[coord for coord in coords if owner(coord) == s] for s in range(SLICES)]
    assert all(len(blocks) == SLOTS for blocks in per_slice)

    order = coords[:]
    generator.shuffle(order)
    slots = {coord: per_slice[owner(coord)].index(coord) for coord in coords}
    fills = [write_packet(coord, slots[coord], random_block(generator)) for coord in order]

    present = set(coords)
    targets = []
    for blocks in per_slice:
        neighbors = {coord: sum(neighbor(coord, face) in present for face in range(FACES)) for coord in blocks}
        best = max(neighbors.values())
        inner = generator.choice([coord for coord in blocks if neighbors[coord] == best])
        border = generator.choice([coord for coord in blocks if neighbors[coord] <= 4])
        targets += [inner, border]
    generator.shuffle(targets)
    tags = generator.sample(range(256), len(targets))

    return background, fills, list(zip(targets, tags)), {"inserted": len(coords)}


def small():
    """A corner of the grid at the wrap, with one block rewritten to a new slot and one removed."""
    generator = random.Random(5)
    background = 0x0F0F

    center = make_coord(255, 0, 0)
    plus_x = neighbor(center, 1)
    minus_x = neighbor(center, 0)
    minus_y = neighbor(center, 2)
    plus_y = neighbor(center, 3)
    plus_z = neighbor(center, 5)

    fills = [
        write_packet(center, 2, random_block(generator)),
        write_packet(plus_x, 0, random_block(generator)),
        write_packet(minus_y, 7, random_block(generator)),
        write_packet(plus_z, 11, random_block(generator)),
        write_packet(minus_x, 4, random_block(generator)),
        write_packet(center, 5, random_block(generator)),
        remove_packet(minus_x),
    ]
    targets = [(center, 0x11), (plus_x, 0x22), (minus_x, 0x33), (plus_y, 0x44)]

    return background, fills, targets, {"inserted": 5, "replaced": 1, "removed": 1}


CASES = {"compact96": compact96, "small": small}


# FILES

def write_case(folder, background, fills, targets, expected_results):
    system = System(background)
    beats = [beat for packet in fills for beat in packet]
    results = system.fill(beats)
    for result, count in expected_results.items():
        assert results.count(result) == count, f"{folder.name}: {results.count(result)} {result}, expected {count}"
    assert results.count("overflow") == 0 and results.count("dropped") == 0

    windows = {s: [] for s in range(SLICES)}
    for coord, tag in targets:
        windows[owner(coord)] += system.target_windows(coord, tag)

    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "config.hex": [f"{background:04x}"],
        "fill.hex": [f"{int(last):1x}{data:064x}" for last, data in beats],
        "targets.hex": [f"{tag << 24 | coord:08x}" for coord, tag in targets],
        "windows.hex": [f"{s:02x}{tag:02x}{int(last):1x}{data:088x}"
                        for s in range(SLICES)
                        for tag, last, data in windows[s]],
    }
    for name, lines in files.items():
        text = "\n".join(lines) + "\n"
        assert len(text) < SIZE_LIMIT, f"{folder.name}/{name} is {len(text)} bytes"
        (folder / name).write_text(text)

    return system.counters()


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors of tests/cases from the reference model.")
    parser.add_argument("--out", type=Path, default=HERE, help="folder that receives one subfolder per case")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write, all by default")
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    for name in arguments.cases:
        counters = write_case(arguments.out / name, *CASES[name]())
        summary = " ".join(f"{key}={value}" for key, value in counters.items())
        print(f"{name}: {summary}")


if __name__ == "__main__":
    main()
