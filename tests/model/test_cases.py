import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

from direct_reference import decode_fill, direct_windows
from model.sgw_model import FACES, SLICES, neighbor, owner, unpack_voxels

CASES_DIR = Path(__file__).resolve().parents[1] / "cases"
CASES = ("compact96", "small")
FILES = ("config.hex", "fill.hex", "targets.hex", "windows.hex")
LINE_LENGTHS = {"config.hex": 4, "fill.hex": 65, "targets.hex": 8, "windows.hex": 93}


def read_lines(case, name):
    return (CASES_DIR / case / name).read_text().splitlines()


def read_case(case):
    background = int(read_lines(case, "config.hex")[0], 16)
    beats = [(line[0] == "1", int(line[1:], 16)) for line in read_lines(case, "fill.hex")]
    targets = [(int(line, 16) & 0xFFFFFF, int(line, 16) >> 24) for line in read_lines(case, "targets.hex")]
    windows = [(int(line[0:2], 16), int(line[2:4], 16), line[4] == "1", int(line[5:], 16))
               for line in read_lines(case, "windows.hex")]
    return background, beats, targets, windows


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    generator = CASES_DIR / "gen_cases.py"
    subprocess.run([sys.executable, str(generator), "--out", str(folder)], check=True, capture_output=True)
    return folder


# FILES

@pytest.mark.parametrize("case", CASES)
def test_generator_rewrites_committed_files(case, regenerated):
    for name in FILES:
        assert (regenerated / case / name).read_bytes() == (CASES_DIR / case / name).read_bytes(), f"{case}/{name}"


@pytest.mark.parametrize("case", CASES)
def test_line_format(case):
    for name in FILES:
        text = (CASES_DIR / case / name).read_text()
        assert len(text) < 1_500_000
        for line in text.splitlines():
            assert len(line) == LINE_LENGTHS[name], f"{case}/{name}: {line[:20]}"
            int(line, 16)


# CONTENTS

def check_windows(background, beats, targets, windows):
    blocks = decode_fill(beats)

    expected = []
    for s in range(SLICES):
        for coord, tag in targets:
            if owner(coord) != s:
                continue
            for n, voxels in enumerate(direct_windows(blocks, background, coord)):
                expected.append((s, tag, n == 127, voxels))

    observed = [(s, tag, last, unpack_voxels(data, 22)) for s, tag, last, data in windows]
    assert observed == expected


@pytest.mark.parametrize("case", CASES)
def test_windows_match_direct_reference(case):
    check_windows(*read_case(case))


def test_window_check_catches_one_wrong_voxel():
    background, beats, targets, windows = read_case("small")
    s, tag, last, data = windows[300]
    windows[300] = (s, tag, last, data ^ 1 << 100)
    with pytest.raises(AssertionError):
        check_windows(background, beats, targets, windows)


def test_compact96_shape():
    background, beats, targets, _ = read_case("compact96")
    blocks = decode_fill(beats)

    assert len(blocks) == 96
    assert sorted(Counter(owner(coord) for coord in blocks).values()) == [12] * SLICES
    assert sorted(Counter(owner(coord) for coord, _ in targets).values()) == [2] * SLICES
    assert len({tag for _, tag in targets}) == len(targets)

    missing_faces = [sum(neighbor(coord, face) not in blocks for face in range(FACES)) for coord, _ in targets]
    assert sum(1 for count in missing_faces if count > 0) >= SLICES
    assert 0 in missing_faces

    active = sum(bin(block.bitmap).count("1") for block in blocks.values())
    assert 0.45 < active / (96 * 512) < 0.55
