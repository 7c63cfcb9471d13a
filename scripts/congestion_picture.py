import argparse
import re
import struct
import sys
import zlib
from bisect import bisect_left, bisect_right
from pathlib import Path

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Colour scale stops: ratio, RGB
SCALE = [(0.0, (20, 30, 100)), (0.5, (40, 170, 70)), (0.8, (240, 210, 40)), (1.0, (215, 35, 35))]

# 3 by 5 glyphs, rows from the top
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101", "H": "101101111101101",
    "V": "101101101101010", "M": "101111111101101", " ": "000000000000000",
}


def fail(message):
    sys.exit(f"congestion_picture: {message}")


def read_text(path, what):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")
    if not text.strip():
        fail(f"the {what} {path} is empty")
    return text


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    end = text.find(f"\nEND {name}", start)
    if end < 0:
        fail(f"the DEF's {name} section has no end")
    return text[start:end]


# LEF
def read_lefs(paths):
    pitches = {}
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"\nLAYER (\S+)\s*\n(.*?)\nEND \1\b", text, re.S):
            if not re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
                continue
            direction = re.search(r"^\s*DIRECTION (\S+)\s*;", body, re.M)
            pitch = re.search(r"^\s*PITCH ([\d.]+)(?:\s+([\d.]+))?\s*;", body, re.M)
            if not direction or not pitch:
                continue
            direction = direction.group(1)
            # A pitch given as x and y: a horizontal layer's tracks step in y
            value = pitch.group(2) if pitch.group(2) and direction == "HORIZONTAL" else pitch.group(1)
            pitches[name] = (direction == "HORIZONTAL", float(value))
        for name, body in re.findall(r"\nMACRO (\S+)\s*\n(.*?)\nEND \1\b", text, re.S):
            if not re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                continue
            width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            obstructions = []
            obs = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", body, re.S)
            layer = None
            for line in obs.group(1).splitlines() if obs else []:
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    obstructions.append((layer, *(float(value) for value in words[1:5])))
            macros[name] = (width, height, obstructions)
    missing = [layer for layer in ROUTING_LAYERS if layer not in pitches]
    if missing:
        fail(f"no routing pitch in the LEFs for {' '.join(missing)}")
    return pitches, macros


def place(box, x, y, orient, width, height):
    def point(px, py):
        return {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient]
    (ax, ay), (bx, by) = point(box[0], box[1]), point(box[2], box[3])
    return x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)


# DEF
def read_def(path, macros):
    text = read_text(path, "DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    units = int(units.group(1))
    die = [int(value) for value in die.groups()]

    grid = {"X": set(), "Y": set()}
    for axis, start, count, step in re.findall(r"\nGCELLGRID (X|Y) (-?\d+) DO (\d+) STEP (\d+)", text):
        grid[axis].update(int(start) + index * int(step) for index in range(int(count)))
    if not grid["X"] or not grid["Y"]:
        fail(f"{path} has no gcell grid")
    edges = []
    for axis, low, high in (("X", die[0], die[2]), ("Y", die[1], die[3])):
        lines = sorted(line for line in grid[axis] | {low} if low <= line < high)
        edges.append(lines + [high])

    placed = []
    components = section(text, "COMPONENTS")
    for name, master, x, y, orient in re.findall(
            r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master in macros:
            placed.append((name, master, int(x), int(y), orient))

    # Supply wires, and the DEF's own routing blockages
    shapes = []
    for line in section(text, "SPECIALNETS").splitlines():
        wire = re.search(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW) (\S+) (\d+)(.*)", line)
        if wire:
            layer, width = wire.group(1), int(wire.group(2))
            points = []
            for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire.group(3)):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if px == "*" else int(px), last[1] if py == "*" else int(py)))
            half = width // 2
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if width:
                    shapes.append((layer, min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half,
                                   max(ay, by) + half))
        for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            shapes.append((layer, *sorted(map(int, box[::2])), *sorted(map(int, box[1::2]))))
    for statement in section(text, "BLOCKAGES").split(";"):
        layer = re.match(r"\s*- LAYER (\S+)", statement)
        if layer:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                lx, ly, ux, uy = map(int, box)
                shapes.append((layer.group(1), min(lx, ux), min(ly, uy), max(lx, ux), max(ly, uy)))
    shapes = [(layer, lx, ly, ux, uy) for layer, lx, ly, ux, uy in shapes if layer in ROUTING_LAYERS]
    return units, die, edges, placed, shapes


class Grid:
    def __init__(self, edges):
        self.xs, self.ys = edges
        self.columns, self.rows = len(self.xs) - 1, len(self.ys) - 1
        self.count = self.columns * self.rows

    def span(self, lines, low, high):
        first = max(bisect_right(lines, low) - 1, 0)
        last = min(bisect_left(lines, high) - 1, len(lines) - 2)
        return range(first, last + 1)

    def cells(self, lx, ly, ux, uy):
        for row in self.span(self.ys, ly, uy):
            for column in self.span(self.xs, lx, ux):
                yield row, column


# DEMAND
# Each guide box is one track in every gcell that it covers, counted once a net, gcell and layer. A box of one
# gcell that no longer box of the net covers on its layer is mostly a via stack at a pin; it counts, and is
# reported apart.
def read_guides(path, grid):
    layers = {name: index for index, name in enumerate(ROUTING_LAYERS)}
    demand = [0] * (len(ROUTING_LAYERS) * grid.count)
    stacks = [0] * len(ROUTING_LAYERS)
    nets = boxes = 0
    wires, pins = set(), set()

    def close():
        for key in wires | pins:
            demand[key] += 1
        for key in pins - wires:
            stacks[key // grid.count] += 1
        wires.clear()
        pins.clear()

    try:
        with open(path) as guide:
            for line in guide:
                words = line.split()
                if len(words) == 5:
                    layer = layers.get(words[4])
                    if layer is None:
                        continue
                    lx, ly, ux, uy = map(int, words[:4])
                    cells = [(layer * grid.rows + row) * grid.columns + column
                             for row, column in grid.cells(lx, ly, ux, uy)]
                    (pins if len(cells) == 1 else wires).update(cells)
                    boxes += 1
                elif words == [")"]:
                    close()
                    nets += 1
    except (OSError, UnicodeDecodeError, ValueError) as error:
        fail(f"cannot read the guides {path}: {error}")
    if not boxes:
        fail(f"{path} has no guide boxes on {ROUTING_LAYERS[0]}-{ROUTING_LAYERS[-1]}")
    return demand, stacks, nets, boxes


# CAPACITY
# Tracks across a gcell are its size across the layer over the layer's pitch. Macro obstructions, supply wires and
# the DEF's layer blockages take the tracks within their width plus half a pitch each side, in the share of the
# gcell's length that they run along.
def capacity(grid, pitches, obstructions):
    tracks = [0.0] * (len(ROUTING_LAYERS) * grid.count)
    blocked = [0.0] * len(tracks)
    for index, name in enumerate(ROUTING_LAYERS):
        horizontal, pitch = pitches[name]
        for row in range(grid.rows):
            for column in range(grid.columns):
                across = grid.ys[row + 1] - grid.ys[row] if horizontal else grid.xs[column + 1] - grid.xs[column]
                tracks[(index * grid.rows + row) * grid.columns + column] = across / pitch
    for name, lx, ly, ux, uy in obstructions:
        index = ROUTING_LAYERS.index(name)
        horizontal, pitch = pitches[name]
        if horizontal:
            ly, uy = ly - pitch / 2, uy + pitch / 2
        else:
            lx, ux = lx - pitch / 2, ux + pitch / 2
        for row, column in grid.cells(lx, ly, ux, uy):
            x0, x1, y0, y1 = grid.xs[column], grid.xs[column + 1], grid.ys[row], grid.ys[row + 1]
            width, height = min(ux, x1) - max(lx, x0), min(uy, y1) - max(ly, y0)
            if width <= 0 or height <= 0:
                continue
            along, across, length = (width, height, x1 - x0) if horizontal else (height, width, y1 - y0)
            blocked[(index * grid.rows + row) * grid.columns + column] += across / pitch * along / length
    return [max(total - taken, 0.0) for total, taken in zip(tracks, blocked)], tracks


def ratio(demand, free):
    if free > 0:
        return demand / free
    return float("inf") if demand else 0.0


def router_usage(path):
    usage = {}
    rows = re.findall(r"(?m)^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%", read_text(path, "log"))
    for layer, resource, used, percent in rows:
        usage[layer] = (int(resource), int(used), float(percent))
    return usage


# PICTURE
def colour(value):
    value = min(value, 1.0)
    for (low, start), (high, end) in zip(SCALE, SCALE[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return bytes(round(a + (b - a) * share) for a, b in zip(start, end))
    return bytes(SCALE[-1][1])


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.rows = [bytearray(b"\xff" * 3 * width) for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = rgb

    def fill(self, lx, ly, ux, uy, rgb):
        for y in range(ly, uy):
            for x in range(lx, ux):
                self.dot(x, y, rgb)

    def frame(self, lx, ly, ux, uy, rgb):
        for x in range(lx, ux + 1):
            self.dot(x, ly, rgb)
            self.dot(x, uy, rgb)
        for y in range(ly, uy + 1):
            self.dot(lx, y, rgb)
            self.dot(ux, y, rgb)

    def text(self, x, y, string, size=2, rgb=b"\x20\x20\x20"):
        for char in string:
            bits = GLYPHS[char]
            for index, bit in enumerate(bits):
                if bit == "1":
                    column, row = index % 3, index // 3
                    self.fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size, rgb)
            x += 4 * size

    def save(self, path):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        pixels = zlib.compress(b"".join(b"\x00" + bytes(row) for row in self.rows), 9)
        png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", pixels) + chunk(b"IEND", b"")
        Path(path).write_bytes(png)


def draw(path, width, die, grid, maps, titles, outlines):
    margin, title, legend = 12, 18, 40
    side = (width - 3 * margin) // 2
    scale = side / (die[2] - die[0])
    tall = round((die[3] - die[1]) * scale)
    canvas = Canvas(width, margin + title + tall + legend)

    # Each pixel the hottest gcell under it
    columns = [grid.span(grid.xs, die[0] + x / scale, die[0] + (x + 1) / scale) for x in range(side)]
    rows = [grid.span(grid.ys, die[3] - (y + 1) / scale, die[3] - y / scale) for y in range(tall)]
    for number, (values, name) in enumerate(zip(maps, titles)):
        left, top = margin + number * (side + margin), margin + title
        canvas.text(left, margin, name)
        for y, span_rows in enumerate(rows):
            for x, span_columns in enumerate(columns):
                value = max(values[row * grid.columns + column] for row in span_rows for column in span_columns)
                canvas.dot(left + x, top + y, colour(value))
        canvas.frame(left - 1, top - 1, left + side, top + tall, b"\x80\x80\x80")
        for lx, ly, ux, uy in outlines:
            canvas.frame(left + round((lx - die[0]) * scale), top + round((die[3] - uy) * scale),
                         left + round((ux - die[0]) * scale), top + round((die[3] - ly) * scale), b"\xff\xff\xff")

    # Legend
    top = margin + title + tall + 10
    bar = width - 2 * margin - 60
    for x in range(bar):
        canvas.fill(margin + x, top, margin + x + 1, top + 8, colour(x / (bar - 1)))
    for percent in (0, 25, 50, 80, 100):
        x = margin + round(percent / 100 * (bar - 1))
        canvas.fill(x, top + 8, x + 1, top + 12, b"\x20\x20\x20")
        label = f"{percent}%"
        canvas.text(min(max(x - 4 * len(label) + 1, 0), width - 8 * len(label)), top + 14, label)
    canvas.save(path)


def main():
    parser = argparse.ArgumentParser(description="Global route congestion map from route guides")
    parser.add_argument("def_file")
    parser.add_argument("guide_file")
    parser.add_argument("png_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--router-log", help="the global route log, for its usage per layer")
    options = parser.parse_intermixed_args()

    pitches, macros = read_lefs(options.lefs)
    units, die, edges, placed, shapes = read_def(options.def_file, macros)
    grid = Grid(edges)
    pitches = {name: (horizontal, pitch * units) for name, (horizontal, pitch) in pitches.items()}

    # Macro obstructions and outlines
    obstructions = list(shapes)
    outlines = []
    for name, master, x, y, orient in placed:
        width, height, boxes = macros[master]
        size = (width * units, height * units)
        outlines.append(place((0, 0, *size), x, y, orient, *size))
        for layer, *box in boxes:
            if layer in ROUTING_LAYERS:
                obstructions.append((layer, *place([value * units for value in box], x, y, orient, *size)))
    print(f"gcells {grid.columns} x {grid.rows}, {len(placed)} macros, "
          f"{len(obstructions) - len(shapes)} macro and {len(shapes)} supply or blockage obstructions")

    demand, stacks, nets, boxes = read_guides(options.guide_file, grid)
    free, tracks = capacity(grid, pitches, obstructions)
    if not sum(demand):
        fail("the guides give no demand")
    print(f"{nets} nets, {boxes} guide boxes on {ROUTING_LAYERS[0]}-{ROUTING_LAYERS[-1]}")

    # USAGE PER LAYER
    # The router counts a wire's gcell crossings and no via stacks, so it sees less demand on the low layers
    usage = router_usage(options.router_log) if options.router_log else {}
    layer_demand, layer_free, layer_tracks = [], [], []
    for index in range(len(ROUTING_LAYERS)):
        cells = slice(index * grid.count, (index + 1) * grid.count)
        layer_demand.append(sum(demand[cells]))
        layer_free.append(sum(free[cells]))
        layer_tracks.append(sum(tracks[cells]))
    print()
    print("                     tracks a gcell            model %              router")
    print("layer  dir  pitch um   all    free    demand   all  wires only   free a gcell  usage %")
    for index, name in enumerate(ROUTING_LAYERS):
        used, room = layer_demand[index], layer_free[index]
        horizontal, pitch = pitches[name]
        router = f"{usage[name][0] / grid.count:15.2f}  {usage[name][2]:7.2f}" if name in usage else ""
        direction = "H" if horizontal else "V"
        print(f"{name:5}  {direction:>3}  {pitch / units:8.3f}  {layer_tracks[index] / grid.count:5.2f}"
              f"  {room / grid.count:6.2f}  {used:8d}  {100 * used / room:5.2f}"
              f"  {100 * (used - stacks[index]) / room:10.2f}{router}")
    used, room = sum(layer_demand), sum(layer_free)
    router = [usage[name][:2] for name in ROUTING_LAYERS if name in usage]
    total = f"{'':15}  {100 * sum(d for _, d in router) / sum(r for r, _ in router):7.2f}" if router else ""
    print(f"{'all':5}  {'':>3}  {'':8}  {'':5}  {'':6}  {used:8d}  {100 * used / room:5.2f}"
          f"  {100 * (used - sum(stacks)) / room:10.2f}{total}")
    shares = " ".join(f"{name} {100 * stacks[index] / max(layer_demand[index], 1):.0f}%"
                      for index, name in enumerate(ROUTING_LAYERS))
    print(f"one-gcell boxes (via stacks at pins) give {100 * sum(stacks) / used:.1f}% of the demand: {shares}")

    # MAPS
    # A direction's demand over its free tracks, summed over its layers
    maps, titles = [], []
    for horizontal, title in ((True, "H"), (False, "V")):
        layers = [index for index, name in enumerate(ROUTING_LAYERS) if pitches[name][0] == horizontal]
        values = []
        for cell in range(grid.count):
            keys = [index * grid.count + cell for index in layers]
            values.append(ratio(sum(demand[key] for key in keys), sum(free[key] for key in keys)))
        maps.append(values)
        titles.append(" ".join([title] + [ROUTING_LAYERS[index] for index in layers]))

    # Hot gcells
    print()
    hottest = [max(values) for values in zip(*maps)]
    for name, values in zip(titles + ["either"], maps + [hottest]):
        above = [sum(value > limit for value in values) for limit in (0.8, 1.0)]
        print(f"{name:10}  gcells above 80%: {100 * above[0] / grid.count:5.2f}%  above 100%: "
              f"{100 * above[1] / grid.count:5.2f}%")

    # In a gcell that a macro edge crosses, the wires to the macro's pins end on layers that the obstruction
    # leaves nearly without tracks, and a few of them give large ratios. Such gcells are drawn but not ranked.
    macro_edges = set()
    for lx, ly, ux, uy in outlines:
        for row, column in grid.cells(lx, ly, ux, uy):
            if not (lx <= grid.xs[column] and grid.xs[column + 1] <= ux and ly <= grid.ys[row]
                    and grid.ys[row + 1] <= uy):
                macro_edges.add(row * grid.columns + column)
    over = sum(hottest[cell] > 1.0 for cell in macro_edges)
    print(f"gcells on macro edges above 100%: {over} of {len(macro_edges)}, left out of the ranking")
    print()
    print("hottest gcells, um                        H %      V %")
    ranked = sorted(set(range(grid.count)) - macro_edges, key=lambda cell: -hottest[cell])
    for cell in ranked[:5]:
        row, column = divmod(cell, grid.columns)
        box = (grid.xs[column], grid.ys[row], grid.xs[column + 1], grid.ys[row + 1])
        corners = "({:6.2f} {:6.2f}) ({:6.2f} {:6.2f})".format(*(value / units for value in box))
        print(f"{corners}  {100 * maps[0][cell]:7.1f}  {100 * maps[1][cell]:7.1f}")

    # CHANNELS
    # Between the two macros of each mirrored pair, with its mouth of 5 um into the standard-cell area
    print()
    print("channel, um                       H mean   H max   V mean   V max   mouth H max   V max")
    mouth = 5.0 * units
    for west in outlines:
        partners = [east for east in outlines if east[1] == west[1] and east[3] == west[3] and east[0] > west[2]]
        if not partners:
            continue
        east = min(partners)
        if east[0] - west[2] > 20 * units:
            continue
        channel = (west[2], west[1], east[0], west[3])
        low = west[1] < (die[1] + die[3]) / 2
        opening = (channel[0], channel[3], channel[2], channel[3] + mouth) if low else \
            (channel[0], channel[1] - mouth, channel[2], channel[1])
        inside = [row * grid.columns + column for row, column in grid.cells(*channel)]
        outside = [row * grid.columns + column for row, column in grid.cells(*opening)]
        figures = []
        for values in maps:
            figures += [100 * sum(values[cell] for cell in inside) / len(inside), 100 * max(values[cell] for cell in inside)]
        figures += [100 * max(values[cell] for cell in outside) for values in maps]
        print("x {:6.1f} to {:6.1f}, y {:6.1f} to {:6.1f}  {:6.1f}  {:6.1f}  {:7.1f}  {:6.1f}  {:12.1f}  {:6.1f}".format(
            *(value / units for value in (channel[0], channel[2], channel[1], channel[3])), *figures))

    draw(options.png_file, options.width, die, grid, maps, titles, outlines)
    print()
    print(f"wrote {options.png_file}")


if __name__ == "__main__":
    main()
