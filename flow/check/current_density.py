# Power grid current density

import collections
import csv
import math
import os
import sys

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BUCKET = 20000


class Failure(Exception):
    pass


def read_limits(path):
    # Collect the type and DCCURRENTDENSITY AVERAGE of every layer
    if not os.path.isfile(path):
        raise Failure(f"technology LEF {path} not found")
    layers = {}
    name = None
    with open(path) as f:
        for line in f:
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                layers[name] = {"type": None, "limit": None}
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["TYPE"]:
                layers[name]["type"] = words[1]
            elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                layers[name]["limit"] = float(words[2])
    return layers


class Shapes:
    # Keep the rectangles of one net by layer in coarse buckets

    def __init__(self):
        self.buckets = collections.defaultdict(list)
        self.count = collections.Counter()

    def add(self, layer, box, item):
        self.count[layer] += 1
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[layer, column, row].append((box, item))

    def containing(self, layer, point):
        for box, item in self.buckets.get((layer, point[0] // BUCKET, point[1] // BUCKET), ()):
            if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                yield box, item


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def via_boxes(box):
    via = box.getBlockVia() or box.getTechVia()
    x, y = box.getViaXY()
    return [(b.getTechLayer(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y)) for b in via.getBoxes()]


def collect(block, net_name, layers):
    net = block.findNet(net_name)
    if net is None:
        raise Failure(f"net {net_name} not in the layout")
    wires = Shapes()
    vias = Shapes()

    # Add stripes, rails and via arrays
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                wires.add(box.getTechLayer().getName(), rect(box), "wire")
                continue
            boxes = via_boxes(box)
            cuts = [b for layer, b in boxes if layer.getType() == "CUT"]
            metals = [(layer.getName(), b) for layer, b in boxes if layer.getType() == "ROUTING"]
            cut_layer = {layer.getName() for layer, b in boxes if layer.getType() == "CUT"}
            if len(cut_layer) != 1 or len(metals) != 2:
                raise Failure(f"via {box.getViaXY()} on {net_name} has an unexpected layer stack")
            bottom, top = sorted(metals, key=lambda m: box_layer_order(m[0], layers))
            for name, b in metals:
                wires.add(name, b, "via enclosure")
            vias.add((bottom[0], top[0]), union(bottom[1], top[1]), (cut_layer.pop(), len(cuts)))

    # Add the supply pins of cells and macros
    for iterm in net.getITerms():
        for layer, box in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                wires.add(layer.getName(), rect(box), f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    return wires, vias


def box_layer_order(name, layers):
    return list(layers).index(name)


def union(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))


def point(x, y, unit):
    return (int(round(float(x) * unit)), int(round(float(y) * unit)))


def across(box, start, end):
    if start[1] == end[1] and start[0] != end[0]:
        return box[3] - box[1]
    if start[0] == end[0] and start[1] != end[1]:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def wire_width(wires, layer, start, end):
    # Find the widest shape that holds both nodes, measured across the segment
    best = None
    for box, item in wires.containing(layer, start):
        if box[0] <= end[0] <= box[2] and box[1] <= end[1] <= box[3]:
            width = across(box, start, end)
            if best is None or width > best[0]:
                best = (width, item)
    if best:
        return best

    # Take two touching shapes, one at each node, when no shape holds both. The width is the narrowest of the two
    # shapes and of their common edge, which is the most current the pair can be trusted with.
    for first, first_item in wires.containing(layer, start):
        for second, second_item in wires.containing(layer, end):
            common = (max(first[0], second[0]), max(first[1], second[1]),
                      min(first[2], second[2]), min(first[3], second[3]))
            if common[0] > common[2] or common[1] > common[3]:
                continue
            width = min(min(first[2] - first[0], first[3] - first[1]), min(second[2] - second[0], second[3] - second[1]),
                        max(common[2] - common[0], common[3] - common[1]))
            if best is None or width > best[0]:
                best = (width, f"{first_item} and {second_item}")
    return best


def via_cuts(vias, pair, start, end):
    # Find a via of the layer pair that holds both nodes, else either node
    found = [item for box, item in vias.containing(pair, end)
             if box[0] <= start[0] <= box[2] and box[1] <= start[1] <= box[3]]
    if not found:
        found = [item for box, item in vias.containing(pair, start)] + [item for box, item in vias.containing(pair, end)]

    # Try the corners of the two nodes last. The grid can put a via's node on the nearest row or column of each
    # layer, just outside the via, but the via still lies on the lines through both nodes.
    if not found:
        found = ([item for box, item in vias.containing(pair, (start[0], end[1]))]
                 + [item for box, item in vias.containing(pair, (end[0], start[1]))])
    if not found:
        return None
    return max(found, key=lambda item: item[1])


def check_net(net_name, path, wires, vias, layers, unit):
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    metal_order = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    cut_between = {}
    for index, name in enumerate(list(layers)):
        if layers[name]["type"] == "CUT" and 0 < index < len(layers) - 1:
            cut_between[list(layers)[index - 1], list(layers)[index + 1]] = name
    worst = {}
    rows = 0
    problems = []
    with open(path, newline="") as f:
        reader = csv.reader(f)
        header = next(reader, None)
        if header is None or [h.strip() for h in header] != HEADER:
            raise Failure(f"{path}: header is {header}")
        for number, fields in enumerate(reader, start=2):
            # Parse the row
            try:
                if len(fields) != 7:
                    raise ValueError(f"{len(fields)} fields")
                layer0, layer1 = fields[0].strip(), fields[3].strip()
                start = point(fields[1], fields[2], unit)
                end = point(fields[4], fields[5], unit)
                current = float(fields[6])
                if not math.isfinite(current) or layer0 not in metal_order or layer1 not in metal_order:
                    raise ValueError("bad layer or current")
            except ValueError as error:
                problems.append(f"{path}:{number}: cannot parse {fields} ({error})")
                continue
            rows += 1
            milliamps = abs(current) * 1000

            # Match the segment to a wire or a via
            # Cut layers are read as mA per cut, so a via's limit is the LEF value times its cut count.
            if layer0 == layer1:
                match = wire_width(wires, layer0, start, end)
                if match is None:
                    problems.append(f"{path}:{number}: no {layer0} shape holds {fields[:6]}")
                    continue
                width, item = match
                layer = layer0
                limit = layers[layer]["limit"] * width / unit
                detail = f"width {width / unit:.3f} um ({item})"
            else:
                pair = tuple(sorted((layer0, layer1), key=metal_order.index))
                layer = cut_between.get(pair)
                match = via_cuts(vias, pair, start, end) if layer else None
                if match is None or match[0] != layer:
                    problems.append(f"{path}:{number}: no via {pair[0]} to {pair[1]} at {fields[:6]}")
                    continue
                limit = layers[layer]["limit"] * match[1]
                detail = f"{match[1]} cuts"
            if layers[layer]["limit"] is None:
                problems.append(f"{path}:{number}: {layer} has no DCCURRENTDENSITY in the LEF")
                continue
            ratio = milliamps / limit
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, milliamps, limit, detail, fields[:6], number)
    if rows == 0:
        problems.append(f"{path}: no segments")
    return worst, rows, problems


def main():
    arguments = sys.argv[1:]
    failed = False
    try:
        if len(arguments) < 2 or not all("=" in a for a in arguments[1:]):
            raise Failure("usage: current_density.py LAYOUT.odb NET=FILE.csv [NET=FILE.csv ...]")
        layout = arguments[0]
        lef = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
        layers = read_limits(lef)
        print(f"current: limits from {lef}: "
              + ", ".join(f"{n} {l['limit']:g}" for n, l in layers.items() if l["limit"] is not None), flush=True)

        # Read the layout
        if not os.path.isfile(layout):
            raise Failure(f"layout {layout} not found")
        database = odb.dbDatabase.create()
        odb.read_db(database, layout)
        block = database.getChip().getBlock()
        unit = block.getDefUnits()
        print(f"current: read {layout}", flush=True)

        for argument in arguments[1:]:
            net_name, path = argument.split("=", 1)
            wires, vias = collect(block, net_name, layers)
            print(f"current: {net_name}: {sum(wires.count.values())} metal shapes, "
                  f"{sum(vias.count.values())} vias, checking {path}", flush=True)
            worst, rows, problems = check_net(net_name, path, wires, vias, layers, unit)
            for problem in problems[:20]:
                print(f"current: {problem}")
            if len(problems) > 20:
                print(f"current: {len(problems) - 20} more problems")
            print(f"current: {net_name}: {rows} segments, {len(problems)} problems")
            print(f"  {'layer':10s} {'ratio':>8s} {'mA':>10s} {'limit mA':>10s}  segment")
            for layer in layers:
                if layer in worst:
                    ratio, milliamps, limit, detail, fields, number = worst[layer]
                    print(f"  {layer:10s} {ratio:8.4f} {milliamps:10.5f} {limit:10.4f}  line {number} "
                          f"{fields[0]} ({fields[1]}, {fields[2]}) to {fields[3]} ({fields[4]}, {fields[5]}), {detail}")
            over = [layer for layer, value in worst.items() if value[0] > 1]
            if over:
                print(f"current: {net_name}: over the limit on {', '.join(over)}")
            failed |= bool(problems or over)
    except Exception as error:
        print(f"current: {error}")
        failed = True
    print("CURRENT FAIL" if failed else "CURRENT PASS")
    return 1 if failed else 0


sys.exit(main())
