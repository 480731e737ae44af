import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import CannotRun, Check, run  # noqa: E402

STUB_RULE = ("a pin stub is a connected piece of wire off the assigned layers that joins exactly one pin of the net "
             "to a via onto the assigned layers; its length is summed from the routed segments of that piece")


def arguments():
    parser = argparse.ArgumentParser(description="Share of clock trunk wire on its assigned layers.")
    parser.add_argument("database")
    parser.add_argument("--level", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--tree-cells", default=r"^(BUF|INV|CKINV|HB|ICG)",
                        help="masters that carry the clock on, as a regular expression")
    parser.add_argument("--block-masters", nargs="*", default=[],
                        help="hardened blocks whose clock pins end the trunk")
    parser.add_argument("--min-share", type=float, default=100.0, help="least share on the assigned layers in %%")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def trunk_nets(block, options):
    """Clock nets that drive a tree cell or a hardened block's clock pin, traced from the clock port."""
    port = block.findBTerm(options.clock_port)
    if port is None or port.getNet() is None:
        raise CannotRun(f"no net on the port {options.clock_port}")
    tree_cell = re.compile(options.tree_cells)
    queue = [port.getNet()]
    seen = set()
    trunk = []
    leaves = 0
    while queue:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        drives_tree = False
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            instance = iterm.getInst()
            master = instance.getMaster().getName()
            if master in options.block_masters:
                drives_tree = True
            elif tree_cell.search(master):
                drives_tree = True
                for output in instance.getITerms():
                    if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                        queue.append(output.getNet())
        if drives_tree:
            trunk.append(net)
        else:
            leaves += 1
    return trunk, leaves


class Pieces:
    """Union-find over wire nodes, each a point on a layer."""

    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def decode(net):
    """Segments as (layer, start, end) and vias as (point, bottom layer, top layer), from the routed wire."""
    wire = net.getWire()
    if wire is None:
        raise CannotRun(f"{net.getName()} has no routed wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    vias = []
    junctions = {}
    layer = None
    point = None
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer().getName()
            point = None
        elif operation in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            if decoder.getJunctionValue() not in junctions:
                raise CannotRun(f"{net.getName()} branches from an unknown junction {decoder.getJunctionValue()}")
            point = junctions[decoder.getJunctionValue()]
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            corner = decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            corner = (corner[0], corner[1])
            if point is not None and corner != point:
                segments.append((layer, point, corner))
            point = corner
            junctions[decoder.getJunctionId()] = point
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if point is None:
                raise CannotRun(f"{net.getName()} has a via before any point")
            via = decoder.getVia() if operation == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            vias.append((point, bottom, top))
            layer = top if layer == bottom else bottom
            junctions[decoder.getJunctionId()] = point
    return segments, vias


def length(segment):
    _, start, end = segment
    return abs(end[0] - start[0]) + abs(end[1] - start[1])


def on_segment(point, segment):
    _, start, end = segment
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
            and min(start[1], end[1]) <= point[1] <= max(start[1], end[1]))


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        boxes.append((iterm.getInst().getName() + "/" + iterm.getMTerm().getName(), iterm.getBBox()))
    for bterm in net.getBTerms():
        boxes.append((bterm.getName(), bterm.getBBox()))
    return boxes


def measure(net, assigned):
    """Wire per layer, and the off-layer wire split into pin stubs and the rest, in database units."""
    segments, vias = decode(net)
    per_layer = defaultdict(int)
    for segment in segments:
        per_layer[segment[0]] += length(segment)

    # OFF-LAYER PIECES
    pieces = Pieces()
    off = [segment for segment in segments if segment[0] not in assigned]
    nodes = set()
    for layer, start, end in off:
        pieces.join((layer, start), (layer, end))
        nodes.update({(layer, start), (layer, end)})
    rising = set()
    for point, bottom, top in vias:
        ends = [(bottom, point), (top, point)]
        off_ends = [node for node in ends if node[0] not in assigned]
        nodes.update(off_ends)
        if len(off_ends) == 2:
            pieces.join(*off_ends)
        elif len(off_ends) == 1:
            rising.add(off_ends[0])
    # A via or a branch can land inside a segment rather than at its end.
    by_layer = defaultdict(list)
    for segment in off:
        by_layer[segment[0]].append(segment)
    for node in nodes:
        for segment in by_layer[node[0]]:
            if on_segment(node[1], segment):
                pieces.join(node, (segment[0], segment[1]))

    boxes = pin_boxes(net)
    touched = defaultdict(set)
    reaches = set()
    for node in nodes:
        root = pieces.find(node)
        for name, box in boxes:
            if box.xMin() <= node[1][0] <= box.xMax() and box.yMin() <= node[1][1] <= box.yMax():
                touched[root].add(name)
        if node in rising:
            reaches.add(root)
    piece_length = defaultdict(int)
    for segment in off:
        piece_length[pieces.find((segment[0], segment[1]))] += length(segment)

    stubs = []
    stray = 0
    for root, wire in piece_length.items():
        if len(touched[root]) == 1 and root in reaches:
            stubs.append(wire)
        else:
            stray += wire
    return per_layer, stubs, stray


def main():
    options = arguments()
    check = Check(f"clock_layers_{options.level}", options.out)
    assigned = set(options.layers)
    print(f"      {options.level}: trunk nets drive a clock buffer, inverter or gate"
          f"{' or a ' + ' '.join(options.block_masters) + ' clock pin' if options.block_masters else ''}; "
          f"vias are not wire")
    print(f"      {STUB_RULE}")
    if not Path(options.database).is_file():
        check.error(f"trunk share {options.level}", f"no database at {options.database}")
        return check.finish()
    database = odb.dbDatabase.create()
    odb.read_db(database, options.database)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    try:
        trunk, leaves = trunk_nets(block, options)
        if not trunk:
            raise CannotRun(f"no clock trunk net found from {options.clock_port}")
        per_layer = defaultdict(int)
        stubs = []
        stray = 0
        worst = (0, "")
        for net in trunk:
            layers, net_stubs, net_stray = measure(net, assigned)
            for layer, wire in layers.items():
                per_layer[layer] += wire
            stubs += net_stubs
            stray += net_stray
            worst = max(worst, (net_stray, net.getName()))
    except CannotRun as error:
        check.error(f"trunk share {options.level}", str(error))
        return check.finish()

    total = sum(per_layer.values())
    on_layers = sum(wire for layer, wire in per_layer.items() if layer in assigned)
    print(f"      {len(trunk)} trunk nets and {leaves} leaf nets from {options.clock_port}")
    print("      layer      wire um")
    for layer in sorted(per_layer, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        print(f"      {layer:6} {per_layer[layer] / micron:11.1f}{'  assigned' if layer in assigned else ''}")
    print(f"      pin stubs: {len(stubs)}, {sum(stubs) / micron:.1f} um in all, longest "
          f"{max(stubs, default=0) / micron:.2f} um; other off-layer wire {stray / micron:.1f} um"
          + (f", most on {worst[1]} ({worst[0] / micron:.1f} um)" if stray else ""))
    if total == 0:
        check.error(f"trunk share {options.level}", "the trunk nets hold no wire")
        return check.finish()
    share = 100.0 * on_layers / (on_layers + stray) if on_layers + stray else 0.0
    check.at_least(f"trunk share {options.level} {'-'.join(options.layers)}", share, options.min_share, "%",
                   f"{on_layers / micron:.1f} um on, {stray / micron:.1f} um off, stubs aside")
    return check.finish()


if __name__ == "__main__":
    run(main)
