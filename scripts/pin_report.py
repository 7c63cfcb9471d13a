import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path


def pins_section(text):
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return text[start:end].split("\n    - ")[1:], units, die


def read_pins(path):
    entries, units, die = pins_section(Path(path).read_text())
    signals = []
    supplies = defaultdict(list)
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\S+)", entry).group(1)
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                lx, ly, ux, uy = (int(value) for value in box)
                shape = (layer, (x + lx) / units, (y + ly) / units, (x + ux) / units, (y + uy) / units)
                if use in ("POWER", "GROUND"):
                    supplies[name].append(shape)
                else:
                    signals.append((name, shape))
    return signals, supplies, [value / units for value in die]


def edge_of(shape, die):
    _, lx, ly, ux, uy = shape
    gaps = {"west": lx - die[0], "east": die[2] - ux, "south": ly - die[1], "north": die[3] - uy}
    return min(gaps, key=gaps.get)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_report.py DESIGN.def")
    signals, supplies, die = read_pins(sys.argv[1])
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # SIGNAL PINS
    groups = defaultdict(list)
    for name, shape in signals:
        groups[re.sub(r"\[\d+\]$", "", name)].append(shape)
    print(f"{'port':16} {'pins':>4} {'edge':6} {'layer':5} {'from':>8} {'to':>8} {'pitch':>6}  {'size':>11}")
    rows = []
    for base, shapes in groups.items():
        edges = {edge_of(shape, die) for shape in shapes}
        layers = {shape[0] for shape in shapes}
        edge = "/".join(sorted(edges))
        along = sorted((shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
                       for shape in shapes)
        steps = [round(b - a, 3) for a, b in zip(along, along[1:])]
        pitch = f"{statistics.median(steps):.3f}" if steps else "-"
        _, lx, ly, ux, uy = shapes[0]
        rows.append((edge, along[0], base, len(shapes), "/".join(sorted(layers)), along[-1], pitch,
                     f"{ux - lx:.3f}x{uy - ly:.3f}"))
    for edge, first, base, count, layers, last, pitch, size in sorted(rows):
        print(f"{base:16} {count:4} {edge:6} {layers:5} {first:8.3f} {last:8.3f} {pitch:>6}  {size:>11}")

    # SUPPLY PINS
    # Each strap is given once, as the longest of the shapes that share its x
    for net, shapes in sorted(supplies.items()):
        straps = {}
        for layer, lx, ly, ux, uy in shapes:
            key = (layer, round(lx, 3), round(ux, 3))
            straps[key] = max(straps.get(key, 0.0), uy - ly)
        for layer in sorted({key[0] for key in straps}):
            mine = sorted(key for key in straps if key[0] == layer)
            centres = [(lx + ux) / 2 for _, lx, ux in mine]
            steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
            width = mine[0][2] - mine[0][1]
            print(f"supply {net} {layer}: {len(mine)} straps {width:.3f} um wide, first at x {centres[0]:.3f}, "
                  f"last at {centres[-1]:.3f}, pitch {statistics.median(steps) if steps else 0:.3f} um, "
                  f"length {max(straps[key] for key in mine):.3f} um")


if __name__ == "__main__":
    main()
