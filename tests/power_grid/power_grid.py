#!/usr/bin/env python3
# usage: tests/power_grid/power_grid.py ltm_channel|bignay_ltm [VARIANT] [--from build/signoff/NAME] [--out DIR],
#        or --case tests/cases/power_grid/CASE
import csv
import math
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib
from collections import defaultdict
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[2]
TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef"

# Targets of the specification
POWER_SCALE = 1.25
LIMIT_SHARE = 0.70

# A rail fed from one edge only gets almost nothing from the other, so a tenth of the current
# separates that fault from any healthy split between three taps in the north and two in the south.
EDGE_SHARE = 0.10

TILE = 20.0
EPSILON = 0.0006

# The solver merges nodes that lie closer than its node pitch, so a via's two nodes can sit a little
# off its cuts. An array is looked for this far around them.
VIA_REACH = 1.0

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CannotRun(Exception):
    pass


def fail(message):
    print(f"FAIL power_grid: {message}")
    sys.exit(1)


# Limits

def current_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or per cut."""
    if not path.exists():
        raise CannotRun(f"missing {path}")
    limits = {}
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if len(fields) >= 2 and fields[0] == "LAYER":
            layer = fields[1]
        elif len(fields) >= 2 and fields[0] == "END" and fields[1] == layer:
            layer = None
        elif fields[:1] == ["DCCURRENTDENSITY"]:
            if layer is None or len(fields) != 4 or fields[1] != "AVERAGE" or fields[3] != ";":
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
            limits[layer] = float(fields[2])
    return limits


# Shapes

class Shapes:
    """Boxes by layer, found by point through a grid of tiles."""

    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, layer, box, value=None):
        for i in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
            for j in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
                self.tiles[layer, i, j].append((box, value))

    def at(self, layer, point):
        x, y = point
        return [(box, value) for box, value in self.tiles.get((layer, int(x // TILE), int(y // TILE)), [])
                if box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON]

    def near(self, layer, point0, point1, reach):
        left, right = min(point0[0], point1[0]) - reach, max(point0[0], point1[0]) + reach
        bottom, top = min(point0[1], point1[1]) - reach, max(point0[1], point1[1]) + reach
        found = {}
        for i in range(int(left // TILE), int(right // TILE) + 1):
            for j in range(int(bottom // TILE), int(top // TILE) + 1):
                for box, value in self.tiles.get((layer, i, j), []):
                    if box[0] <= right and left <= box[2] and box[1] <= top and bottom <= box[3]:
                        found[box] = value
        return list(found.items())


class Grid:
    def __init__(self, path):
        self.layers = []
        self.die = None
        self.supply = None
        self.wires = defaultdict(Shapes)
        self.vias = defaultdict(Shapes)
        self.pins = defaultdict(Shapes)
        self.wire_boxes = defaultdict(list)
        self.via_boxes = defaultdict(list)
        self.sources = defaultdict(list)
        self.nets = set()
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            try:
                kind = fields[0]
                if kind == "layer" and len(fields) == 3:
                    self.layers.append((fields[1], fields[2]))
                elif kind == "die" and len(fields) == 5:
                    self.die = tuple(map(float, fields[1:]))
                elif kind == "supply" and len(fields) == 2:
                    self.supply = float(fields[1])
                elif kind in ("wire", "pin") and len(fields) == 7:
                    box = tuple(map(float, fields[3:]))
                    (self.wires if kind == "wire" else self.pins)[fields[1]].add(fields[2], box)
                    if kind == "wire":
                        self.wire_boxes[fields[1]].append((fields[2], box))
                    self.nets.add(fields[1])
                elif kind == "via" and len(fields) == 8:
                    self.vias[fields[1]].add(fields[2], tuple(map(float, fields[3:7])), int(fields[7]))
                    self.via_boxes[fields[1]].append((fields[2], tuple(map(float, fields[3:7])), int(fields[7])))
                    self.nets.add(fields[1])
                elif kind == "source" and len(fields) == 5:
                    self.sources[fields[1]].append((fields[2], float(fields[3]), float(fields[4])))
                else:
                    raise ValueError
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read '{line}'") from None
        if self.die is None or self.supply is None or not self.layers:
            raise CannotRun(f"{path} lacks the die, the supply or the layers")
        routing = [name for name, kind in self.layers if kind == "ROUTING"]
        self.cut_between = {}
        for index, (name, kind) in enumerate(self.layers):
            if kind == "CUT" and 0 < index < len(self.layers) - 1:
                below, above = self.layers[index - 1][0], self.layers[index + 1][0]
                if below in routing and above in routing:
                    self.cut_between[below, above] = name
                    self.cut_between[above, below] = name
        self.routing = set(routing)


# Reading signoff's tables

def read_currents(path, grid):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != CURRENT_HEADER:
            raise CannotRun(f"{path}: the header is not {','.join(CURRENT_HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7 or row[0] not in grid.routing or row[3] not in grid.routing:
                    raise ValueError
                values = [float(value) for value in (row[1], row[2], row[4], row[5], row[6])]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read '{','.join(row)}'") from None
            rows.append((row[0], (values[0], values[1]), row[3], (values[2], values[3]), abs(values[4]), number))
    if not rows:
        raise CannotRun(f"{path} holds no segment")
    return rows


def read_voltages(path):
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != VOLTAGE_HEADER:
            raise CannotRun(f"{path}: the header is not {','.join(VOLTAGE_HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read '{','.join(row)}'") from None
    if not points:
        raise CannotRun(f"{path} holds no pin")
    return points


# Vias lumped by the solver
# The solver lumps the vias around each node of the lower layer into that node's rows, so a field of
# single-cut vias, such as the top's TopVia2 grid (nodes every 5.88 um over cuts every 1.96 um), arrives
# as a few rows that each carry several cuts' current. The cuts nearest to a lower node are shared among
# that node's via rows in proportion to their current, so each row is held to its node's mean current
# per cut. A lower node with no cut nearest to it keeps the rule below.

LUMP_REACH = 40.0
NODE_TILE = 2.0


class Points:
    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, point):
        self.tiles[int(point[0] // NODE_TILE), int(point[1] // NODE_TILE)].append(point)

    def nearest(self, point):
        i, j = int(point[0] // NODE_TILE), int(point[1] // NODE_TILE)
        best, distance = None, math.inf
        for ring in range(int(LUMP_REACH // NODE_TILE) + 1):
            if distance <= (ring - 1) * NODE_TILE:
                break
            for a in range(i - ring, i + ring + 1):
                for b in range(j - ring, j + ring + 1):
                    if max(abs(a - i), abs(b - j)) != ring:
                        continue
                    for node in self.tiles.get((a, b), []):
                        length = math.dist(node, point)
                        if length < distance or (length == distance and node < best):
                            best, distance = node, length
        return best if distance <= LUMP_REACH else None


def via_lumps(grid, net, rows):
    """{(cut, lower node): [cuts, current]} for every lower node that some via row leaves."""
    order = {name: index for index, (name, _) in enumerate(grid.layers)}
    lumps = {}
    nodes = defaultdict(Points)
    for row in rows:
        if row[0] != row[2]:
            lower = min((row[0], row[1]), (row[2], row[3]), key=lambda node: order[node[0]])
            cut = grid.cut_between.get((row[0], row[2]))
            if (cut, lower) not in lumps:
                lumps[cut, lower] = [0, 0.0]
                nodes[cut].add(lower[1])
            lumps[cut, lower][1] += row[4]
    for cut, box, cuts in grid.via_boxes[net]:
        below = grid.layers[order[cut] - 1][0]
        node = nodes[cut].nearest(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if node is not None:
            lumps[cut, (below, node)][0] += cuts
    return lumps


# Judging each row

def classify(grid, net, row, limits, lumps):
    """('strap' or 'via', limit in mA, where), or ('pin', None, None) for a cell's or macro's own metal."""
    layer0, point0, layer1, point1, current, number = row
    if layer0 == layer1:
        if point0 == point1:
            return "pin", None, None
        start = [box for box, _ in grid.wires[net].at(layer0, point0)]
        end = [box for box, _ in grid.wires[net].at(layer0, point1)]
        if start and end:
            if layer0 not in limits:
                raise CannotRun(f"the technology LEF gives {layer0} no DCCURRENTDENSITY")
            holding = [box for box in start if box in end]
            if holding:
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in holding)
            else:
                # A segment from one shape into another, such as a strap leaving its edge bus, is held
                # to the narrower of the two.
                width = min(max(min(box[2] - box[0], box[3] - box[1]) for box in boxes) for boxes in (start, end))
            return "strap", limits[layer0] * width, layer0
        ends = [grid.pins[net].at(layer0, point) or grid.wires[net].at(layer0, point) for point in (point0, point1)]
        if all(ends) and (grid.pins[net].at(layer0, point0) or grid.pins[net].at(layer0, point1)):
            return "pin", None, None
        raise CannotRun(f"row {number}: no strap or pin of {net} holds {layer0} {point0} to {point1}")
    cut = grid.cut_between.get((layer0, layer1))
    if cut is None:
        raise CannotRun(f"row {number}: no cut layer joins {layer0} and {layer1}")
    names = [name for name, _ in grid.layers]
    lower = min((layer0, point0), (layer1, point1), key=lambda node: names.index(node[0]))
    cuts, current = lumps.get((cut, lower), (0, 0.0))
    if cuts and current > 0:
        if cut not in limits:
            raise CannotRun(f"the technology LEF gives {cut} no DCCURRENTDENSITY")
        return "via", limits[cut] * cuts * row[4] / current, cut
    arrays = grid.vias[net].near(cut, point0, point1, VIA_REACH)
    if arrays:
        if cut not in limits:
            raise CannotRun(f"the technology LEF gives {cut} no DCCURRENTDENSITY")
        # A row that joins several arrays is held to the smallest, which errs on the safe side.
        return "via", limits[cut] * min(cuts for _, cuts in arrays), cut
    if grid.pins[net].at(layer0, point0) and grid.pins[net].at(layer1, point1):
        return "pin", None, None
    raise CannotRun(f"row {number}: no {cut} array of {net} at {point0} or {point1}")


def source_boxes(script):
    """The boxes that sign-off's ir script makes the net's pins: [(layer, (x0, y0, x1, y1))] in um."""
    if not script.exists():
        raise CannotRun(f"missing {script}, whose sources the feed is judged by")
    found = re.search(r'^set ::so::sources \[list (.*)\]$', script.read_text(), re.M)
    if not found:
        raise CannotRun(f"{script} sets no ::so::sources")
    boxes = [(layer, tuple(int(value) / 1000 for value in box))
             for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found.group(1))]
    if not boxes:
        raise CannotRun(f"cannot read the sources in {script}")
    return boxes


def source_currents(grid, net, rows, boxes):
    """Current leaving each source of the net: the rows that cross the edge of the box that sign-off
    feeds for it. Sign-off makes each source point a square that it keeps inside the die, so a point
    on the die edge is not the square's middle."""
    found = []
    for layer, x, y in grid.sources[net]:
        mine = [box for lay, box in boxes if lay == layer
                and box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON]
        if len(mine) != 1:
            raise CannotRun(f"source {layer} ({x}, {y}) of {net} lies in {len(mine)} of sign-off's source boxes, not one")
        box = mine[0]
        nodes = {point for row in rows for lay, point in ((row[0], row[1]), (row[2], row[3]))
                 if lay == layer and box[0] - EPSILON <= point[0] <= box[2] + EPSILON
                 and box[1] - EPSILON <= point[1] <= box[3] + EPSILON}
        if not nodes:
            raise CannotRun(f"no node of {net} lies in sign-off's source box {box}")
        inside = {(layer, point) for point in nodes}
        current = sum(row[4] for row in rows
                      if ((row[0], row[1]) in inside) != ((row[2], row[3]) in inside))
        found.append((layer, x, y, current))
    return found


# Maps

COLOURS = numpy.array([[48, 18, 59], [70, 107, 227], [40, 187, 236], [50, 241, 152],
                       [164, 252, 60], [237, 208, 58], [251, 128, 34], [210, 49, 5], [122, 4, 3]], float)


def colour(values, top):
    scaled = numpy.clip(values / top, 0, 1) * (len(COLOURS) - 1)
    low = numpy.floor(scaled).astype(int)
    high = numpy.minimum(low + 1, len(COLOURS) - 1)
    part = (scaled - low)[..., None]
    return COLOURS[low] * (1 - part) + COLOURS[high] * part


def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, die, longest=800, enlarge=1):
        self.enlarge = enlarge
        self.die = die
        self.scale = longest / max(die[2] - die[0], die[3] - die[1])
        self.width = max(1, int(math.ceil((die[2] - die[0]) * self.scale)))
        self.height = max(1, int(math.ceil((die[3] - die[1]) * self.scale)))
        self.values = numpy.full((self.height, self.width), numpy.nan)

    def pixel(self, point):
        column = min(self.width - 1, max(0, int((point[0] - self.die[0]) * self.scale)))
        row = min(self.height - 1, max(0, int((self.die[3] - point[1]) * self.scale)))
        return row, column

    def put(self, point, value):
        row, column = self.pixel(point)
        if not value <= self.values[row, column]:
            self.values[row, column] = value

    def line(self, start, end, value):
        steps = max(1, int(math.dist(start, end) * self.scale) + 1)
        for step in range(steps + 1):
            share = step / steps
            self.put((start[0] + (end[0] - start[0]) * share, start[1] + (end[1] - start[1]) * share), value)

    def save(self, path, top, comment):
        image = numpy.full((self.height, self.width, 3), 255.0)
        known = ~numpy.isnan(self.values)
        image[known] = colour(self.values[known], top)
        image = image.repeat(self.enlarge, axis=0).repeat(self.enlarge, axis=1)
        write_png(path, image, comment)


# The check

def analyse(grid, folder, work):
    limits = current_limits(TECH_LEF)
    failures = []
    lines = []
    for net in sorted(grid.nets):
        rows = read_currents(folder / f"{net}.current.csv", grid)
        pins = read_voltages(folder / f"{net}.voltage.csv")

        # Straps and vias against 70% of their limit at 1.25 times the power
        worst = {}
        counts = defaultdict(int)
        density = Canvas(grid.die)
        lumps = via_lumps(grid, net, rows)
        for row in rows:
            kind, limit, layer = classify(grid, net, row, limits, lumps)
            counts[kind] += 1
            if kind == "pin":
                continue
            ratio = POWER_SCALE * row[4] * 1e3 / limit
            density.line(row[1], row[3], ratio)
            if ratio > worst.get(layer, (-1,))[0]:
                worst[layer] = (ratio, row)
            if ratio > LIMIT_SHARE:
                failures.append(f"{net} {layer} at {row[1]}: {100 * ratio:.1f}% of its DC limit (row {row[5]})")
        lines.append(f"{net}: {counts['strap']} strap segments, {counts['via']} vias, {counts['pin']} pin connections")
        for layer, (ratio, row) in sorted(worst.items(), key=lambda item: -item[1][0]):
            lines.append(f"  {layer:10s} {100 * ratio:6.1f}% of the DC limit at {row[1]} ({POWER_SCALE * row[4] * 1e3:.3f} mA)")
        density.save(work / f"{net}.current_density.png", 1.0,
                     f"{net} current at {POWER_SCALE} x peak power over the DC limit, colour scale 0 to 100%")

        # Static drop at 1.25 times the power
        # Each pixel of the map is a tile of about 2 um and shows the worst pin in it.
        ground = re.search(r"VSS|GND", net, re.I) is not None
        drop = Canvas(grid.die, longest=200, enlarge=4)
        largest = 0.0
        for x, y, volts in pins:
            value = POWER_SCALE * (volts if ground else grid.supply - volts)
            largest = max(largest, value)
            drop.put((x, y), value)
        drop.save(work / f"{net}.ir_drop.png", max(largest, 1e-6),
                  f"{net} static drop at {POWER_SCALE} x peak power, colour scale 0 to {1e3 * largest:.2f} mV")
        lines.append(f"  drop {1e3 * largest:.2f} mV at {POWER_SCALE} x power ({100 * largest / grid.supply:.2f}% of {grid.supply} V)")

        # Feed from both edges
        if grid.sources[net]:
            middle = (grid.die[1] + grid.die[3]) / 2
            fed = source_currents(grid, net, rows, source_boxes(folder / f"{net}.tcl"))
            total = sum(current for *_, current in fed)
            north = sum(current for _, _, y, current in fed if y > middle)
            for layer, x, y, current in fed:
                lines.append(f"  source {layer} ({x:g}, {y:g}) {'north' if y > middle else 'south'}: {1e3 * current:.3f} mA")
            if total <= 0:
                failures.append(f"{net}: no current leaves its sources")
            else:
                lines.append(f"  north {100 * north / total:.1f}%, south {100 * (total - north) / total:.1f}%")
                for edge, share in (("north", north / total), ("south", 1 - north / total)):
                    if share < EDGE_SHARE:
                        failures.append(f"{net}: the {edge} edge feeds {100 * share:.1f}% of the current")
        else:
            lines.append("  fed over its block pins, so the edges are not judged")
    return lines, failures


def level_geometry(level, signoff, work):
    """The layout's supply shapes, with the sources and supply voltage of the level's configuration."""
    config_path = ROOT / "signoff" / f"{level}.toml"
    if not config_path.exists():
        raise CannotRun(f"missing {config_path}")
    power = tomllib.loads(config_path.read_text()).get("power", {})
    corner = power.get("corner", "typ_1p20V_25C")
    match = re.search(r"(\d+)p(\d+)V", corner)
    if not match:
        raise CannotRun(f"no voltage in corner {corner}")
    layout = signoff / "layout" / "final.odb"
    if not layout.exists():
        raise CannotRun(f"missing {layout}")
    geometry = work / "geometry.tsv"
    log = work / "geometry.log"
    environment = dict(os.environ, GRID_LAYOUT=str(layout), GRID_OUTPUT=str(geometry))
    with open(log, "w") as output:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     str(ROOT / "tests" / "power_grid" / "grid_geometry.tcl")],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=1800).returncode
        except (subprocess.TimeoutExpired, FileNotFoundError) as error:
            raise CannotRun(f"openroad: {error}") from None
    if status != 0 or not geometry.exists():
        raise CannotRun(f"could not read the supply shapes of {layout} (see {log})")
    with open(geometry, "a") as stream:
        stream.write(f"supply\t{match.group(1)}.{match.group(2)}\n")
        for net, points in power.get("sources", {}).items():
            for layer, x, y in points:
                stream.write(f"source\t{net}\t{layer}\t{x}\t{y}\n")
    if level == "bignay_ltm" and not power.get("sources"):
        raise CannotRun(f"{config_path} names no power.sources, so the edge feed cannot be judged")
    return geometry


def exported_from(level, variant, signoff):
    """Stops unless the sign-off folder's layout was written from the variant's routed database."""
    database = ROOT / "build" / level / "results" / "ihp-sg13g2" / level / variant / "6_final.odb"
    if not database.exists():
        raise CannotRun(f"missing {database}")
    script = signoff / "layout" / "export.tcl"
    match = re.search(r'^set ::so::odb "(.*)"$', script.read_text(), re.M) if script.exists() else None
    if not match:
        raise CannotRun(f"{script} names no database")
    if Path(match.group(1)).resolve() != database.resolve():
        raise CannotRun(f"{signoff} was exported from {match.group(1)}, not from {database}")
    for table in sorted((signoff / "ir").glob("*.csv")):
        if table.stat().st_mtime < database.stat().st_mtime:
            raise CannotRun(f"{table} is older than {database}")


def main():
    arguments = sys.argv[1:]
    options = {}
    words = []
    while arguments:
        argument = arguments.pop(0)
        if argument in ("--case", "--from", "--out") and arguments:
            options[argument] = arguments.pop(0)
        elif argument.startswith("-"):
            fail(f"unknown option {argument}")
        else:
            words.append(argument)
    try:
        out = Path(options["--out"]).resolve() if "--out" in options else ROOT / "build" / "power_grid"
        if "--case" in options and not words and "--from" not in options:
            folder = Path(options["--case"])
            work = out / folder.name
            work.mkdir(parents=True, exist_ok=True)
            geometry = folder / "geometry.tsv"
            if not geometry.exists():
                raise CannotRun(f"missing {geometry}")
        elif "--case" not in options and 1 <= len(words) <= 2 and words[0] in ("ltm_channel", "bignay_ltm"):
            level = words[0]
            signoff = Path(options.get("--from", ROOT / "build" / "signoff" / level))
            if len(words) == 2:
                exported_from(level, words[1], signoff)
                print(f"power_grid: {level} {words[1]} from {signoff}")
            folder = signoff / "ir"
            work = out / level
            work.mkdir(parents=True, exist_ok=True)
            geometry = level_geometry(level, signoff, work)
        else:
            raise CannotRun("give a level (ltm_channel or bignay_ltm) and its variant, or --case DIR")
        lines, failures = analyse(Grid(geometry), folder, work)
    except (CannotRun, OSError) as error:
        fail(str(error))
    for line in lines:
        print(line)
    print(f"maps in {work}")
    for failure in failures[:20]:
        print(failure)
    if failures:
        fail(f"{len(failures)} findings")
    print("PASS power_grid")


if __name__ == "__main__":
    main()
