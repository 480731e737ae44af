import re
import sys
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent
UTILIZATION_TOLERANCE = 3.0
WINDOW_PREFIX = "win_"
BANK = "fakeram_256x128"
HALO_BUFFER = "fakeregfile_128x64"


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def layer_number(name):
    return int(name.lstrip("M"))


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: openroad -python -no_init -exit scripts/check_floorplan.py DATABASE [SETUP]")
    database_path = sys.argv[1]
    setup_path = Path(sys.argv[2]) if len(sys.argv) > 2 else PROJECT / "flow/slice/setup.tcl"
    if not Path(database_path).is_file():
        sys.exit(f"check_floorplan: no database at {database_path}")
    settings = read_settings(setup_path)

    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    failures = []

    def check(ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {label}: {detail}")
        if not ok:
            failures.append(label)

    # UTILIZATION
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = 100.0 * area / (core.dx() * core.dy())
    target = float(settings["utilization_target"][0])
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
          f"{utilization:.1f}% against {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    # MACRO KEEP-OUTS
    # No row and no standard cell may come within the halo of a macro, nor within the pin-access strip
    # beside it.
    halo = round(float(settings["macro_halo"][0]) * dbu)
    side = halo + round(float(settings["pin_access_keepout"][0]) * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    intrusions = []
    for macro in macros:
        box = macro.getBBox()
        keepout = (box.xMin() - side + 1, box.yMin() - halo + 1, box.xMax() + side - 1, box.yMax() + halo - 1)
        for row in block.getRows():
            rbox = row.getBBox()
            if rbox.xMin() < keepout[2] and rbox.xMax() > keepout[0] and rbox.yMin() < keepout[3] \
                    and rbox.yMax() > keepout[1]:
                intrusions.append(f"row {row.getName()} at {macro.getName()}")
        for cell in cells:
            cbox = cell.getBBox()
            if cbox.xMin() < keepout[2] and cbox.xMax() > keepout[0] and cbox.yMin() < keepout[3] \
                    and cbox.yMax() > keepout[1]:
                intrusions.append(f"cell {cell.getName()} at {macro.getName()}")
    check(len(macros) == 7 and not intrusions, "macro keep-outs",
          f"{len(macros)} macros, {len(intrusions)} intrusions {intrusions[:3]}")

    # PIN SIDES
    wrong_side = []
    for term in block.getBTerms():
        name = term.getName()
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong_side.append(f"{name} unplaced")
            continue
        north = all(box.yMax() == die.yMax() for box in boxes)
        south = all(box.yMin() == die.yMin() for box in boxes)
        if name.startswith(WINDOW_PREFIX) and not north:
            wrong_side.append(f"{name} not north")
        if not name.startswith(WINDOW_PREFIX) and term.getSigType() not in ("POWER", "GROUND") and not south:
            wrong_side.append(f"{name} not south")
    check(not wrong_side, "pin sides", f"{len(wrong_side)} misplaced {wrong_side[:3]}")

    # MACRO ORIENTATION
    # The banks form two pairs, MY then R0 from west to east, with their pin edges facing across a channel.
    # The halo buffers form one such pair.
    def facing_pairs(master):
        insts = sorted((inst for inst in macros if inst.getMaster().getName() == master),
                       key=lambda inst: inst.getBBox().xMin())
        problems = []
        for west, east in zip(insts[0::2], insts[1::2]):
            if (west.getOrient(), east.getOrient()) != ("MY", "R0"):
                problems.append(f"{west.getName()} {west.getOrient()}, {east.getName()} {east.getOrient()}")
            elif west.getBBox().xMax() >= east.getBBox().xMin():
                problems.append(f"{west.getName()} and {east.getName()} overlap")
        return len(insts), problems

    banks, bank_problems = facing_pairs(BANK)
    buffers, buffer_problems = facing_pairs(HALO_BUFFER)
    check(banks == 4 and buffers == 2 and not bank_problems + buffer_problems, "macro orientation",
          f"{banks} banks, {buffers} halo buffers {bank_problems + buffer_problems}")

    # SCAN
    exempt = set(settings.get("scan_exempt", []))
    plain = [inst.getName() for inst in cells
             if inst.getMaster().getName().startswith("DFF") and inst.getName() not in exempt]
    scan = sum(1 for inst in cells if inst.getMaster().getName().startswith("SDF"))
    check(not plain and scan > 0, "scan flops", f"{scan} scan flops, {len(plain)} plain {plain[:3]}")
    chains = int(settings.get("scan_chains", ["0"])[0])
    stitched = 0
    for term in block.getBTerms():
        net = term.getNet()
        if not term.getName().startswith(settings["scan_out_port"][0] + "[") or net is None:
            continue
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        while driver is not None and driver.getInst().getMaster().getName().startswith("BUF"):
            source = driver.getInst().findITerm("A").getNet()
            driver = next((iterm for iterm in source.getITerms() if iterm.isOutputSignal()), None)
        if driver is not None and driver.getInst().getMaster().getName().startswith("SDF"):
            stitched += 1
    check(chains == 8 and stitched == chains, "scan chains", f"{chains} planned in the settings, {stitched} stitched")

    # ROUTING LAYERS
    top_signal = settings["signal_layers"][0].split("-")[-1]
    max_layer = settings["max_signal_layer"][0]
    pin_layers = {box.getTechLayer().getName() for term in block.getBTerms()
                  for pin in term.getBPins() for box in pin.getBoxes()}
    high = [name for name in pin_layers if layer_number(name) > 6]
    wires_above = []
    vias = (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA, odb.dbWireDecoder.END_DECODE)
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if opcode not in vias and layer is not None and layer.getRoutingLevel() > 6:
                wires_above.append(net.getName())
                break
            opcode = decoder.next()
    check(top_signal == "M6" and max_layer == "M6" and not high and not wires_above, "routing layers",
          f"signal layers up to {top_signal}, pins on {sorted(pin_layers)}, {len(wires_above)} nets above M6")

    if failures:
        print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: all passed")


main()
