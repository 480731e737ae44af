import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import CannotRun, Check, run  # noqa: E402

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def arguments():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of the whole block.")
    parser.add_argument("--top", required=True, help="database of the top")
    parser.add_argument("--block", required=True, help="database of the hardened block")
    parser.add_argument("--block-master", default="sgw_slice")
    parser.add_argument("--copies", type=int, default=8, help="instances of the block that the top must hold")
    parser.add_argument("--suffix", default="_ASAP7_75t_SL")
    parser.add_argument("--max-share", type=float, default=25.0, help="largest share in %%")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_block(path):
    if not Path(path).is_file():
        raise CannotRun(f"no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def count(block, suffix):
    """Standard cells and SLVT cells, leaving out macros, taps, fill and decap."""
    cells = 0
    slvt = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
            continue
        cells += 1
        slvt += master.getName().endswith(suffix)
    return cells, slvt


def main():
    options = arguments()
    check = Check("slvt_share", options.out)
    try:
        top = read_block(options.top)
        block = read_block(options.block)
        copies = sum(instance.getMaster().getName() == options.block_master for instance in top.getInsts())
        if copies != options.copies:
            raise CannotRun(f"the top holds {copies} instances of {options.block_master}, not {options.copies}")
        top_cells, top_slvt = count(top, options.suffix)
        block_cells, block_slvt = count(block, options.suffix)
    except CannotRun as error:
        check.error("SLVT share", str(error))
        return check.finish()

    cells = top_cells + copies * block_cells
    slvt = top_slvt + copies * block_slvt
    print(f"      top {top_slvt} of {top_cells} cells, {options.block_master} {block_slvt} of {block_cells} "
          f"cells times {copies}; taps, fill and decap left out")
    if cells == 0:
        check.error("SLVT share", "no standard cell found")
        return check.finish()
    check.at_most("SLVT share", 100.0 * slvt / cells, options.max_share, "%", f"{slvt} of {cells} cells")
    return check.finish()


if __name__ == "__main__":
    run(main)
