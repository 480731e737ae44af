import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import CannotRun, Check, run  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser(description="Slice utilization and the top's channels.")
    parser.add_argument("--block", required=True, help="database of the hardened block")
    parser.add_argument("--top", required=True, help="database of the top")
    parser.add_argument("--block-master", default="sgw_slice")
    parser.add_argument("--copies", type=int, default=8, help="instances of the block that the top must hold")
    parser.add_argument("--utilization-target", type=float, default=53.0, help="in %%, reported")
    parser.add_argument("--max-utilization", type=float, default=53.5, help="in %%")
    parser.add_argument("--max-channel", type=float, default=12.0, help="in um")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_block(path):
    if not Path(path).is_file():
        raise CannotRun(f"no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def utilization(block):
    """Standard cells, taps and macros over the core; fill and decap (class CORE SPACER) are not counted."""
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        raise CannotRun("the database has no core area")
    area = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        area += master.getWidth() * master.getHeight()
    return 100.0 * area / (core.dx() * core.dy())


def rows_of_blocks(block, master, copies):
    """The hardened block's instances, grouped into rows by their lower edge and sorted west to east."""
    instances = [instance for instance in block.getInsts() if instance.getMaster().getName() == master]
    if len(instances) != copies:
        raise CannotRun(f"the top holds {len(instances)} instances of {master}, not {copies}")
    unplaced = [instance.getName() for instance in instances if not instance.isPlaced()]
    if unplaced:
        raise CannotRun(f"unplaced: {' '.join(unplaced)}")
    rows = {}
    for instance in instances:
        rows.setdefault(instance.getBBox().yMin(), []).append(instance)
    return [sorted(row, key=lambda instance: instance.getBBox().xMin()) for _, row in sorted(rows.items())]


def main():
    options = arguments()
    check = Check("floorplan_figures", options.out)

    # SLICE UTILIZATION
    try:
        figure = utilization(read_block(options.block))
        check.at_most("slice utilization", figure, options.max_utilization, "%",
                      f"target {options.utilization_target:g} %, cells, taps and macros over the core")
    except CannotRun as error:
        check.error("slice utilization", str(error))

    # TOP CHANNELS
    # Each row of slices has a west margin, the channels between neighbours and an east margin. A negative
    # gap is an overlap and fails as well.
    try:
        top = read_block(options.top)
        micron = top.getDbUnitsPerMicron()
        die = top.getDieArea()
        for row in rows_of_blocks(top, options.block_master, options.copies):
            names = [instance.getName() for instance in row]
            boxes = [instance.getBBox() for instance in row]
            gaps = [(f"{names[0]} west", boxes[0].xMin() - die.xMin())]
            for index in range(1, len(row)):
                gaps.append((f"{names[index - 1]}-{names[index]}", boxes[index].xMin() - boxes[index - 1].xMax()))
            gaps.append((f"{names[-1]} east", die.xMax() - boxes[-1].xMax()))
            for label, gap in gaps:
                check.row(f"channel {label}", f"{gap / micron:.2f} um", f"<= {options.max_channel:g} um",
                          0 <= gap / micron <= options.max_channel)
    except CannotRun as error:
        check.error("top channels", str(error))
    return check.finish()


if __name__ == "__main__":
    run(main)
