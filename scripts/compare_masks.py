import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# LAYER CLASSES
# Base layers are the front end and everything below M1 that lives inside the cells. A metal change must leave
# every one of them as it was.
BASE_LAYERS = {
    "well": "n-well",
    "fin": "fins",
    "Active": "active area",
    "Gate": "gate",
    "Dummy": "dummy gates at the cell edges",
    "GCut": "gate cut",
    "Nselect": "n implant",
    "Pselect": "p implant",
    "SDT": "source and drain trench contact",
    "LIG": "local interconnect to the gate",
    "LISD": "local interconnect to source and drain",
    "V0": "contact from local interconnect up to M1, drawn only inside the cells",
    "SLVT": "super-low Vt implant",
    "LVT": "low Vt implant",
    "SRAMVT": "SRAM Vt implant",
    "SRAMDRC": "SRAM rule marker",
    "BOUNDARY": "cell boundary",
    "P_SUB": "substrate pin of the cells",
}
METAL = re.compile(r"^[MV][1-9]$")

# Die area, instance outlines and placement blockages that the DEF reader writes; no mask is made of them
MARKERS = {"Die Area", "DIEAREA", "TEXT", "COMP"}
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


def parse_arguments():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout"
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--properties", type=Path, default=kit / "asap7.lyp")
    parser.add_argument("--technology", type=Path, default=kit / "asap7.lyt")
    parser.add_argument("--held", default="", help="layers that must not differ, such as 'V5 M6'")
    parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="a layer that the technology's LEF/DEF reader names but does not number")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="um")
    parser.add_argument("--full", action="store_true", help="XOR every layer, identical ones too")
    return parser.parse_args()


def fail(message):
    print(f"masks: {message}: FAIL")
    sys.exit(1)


# LAYER MAP
def read_layer_map(properties, technology, extra):
    names = {}
    try:
        tree = ElementTree.parse(properties)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {properties} ({error})")
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.match(r"^(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        if not source or not name:
            continue
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
        names[(int(source[1]), int(source[2]))] = name

    # The LEF/DEF reader's own map numbers the die area, and names a few layers without a number
    try:
        setup = ElementTree.parse(technology).find("reader-options/lefdef")
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the technology {technology} ({error})")
    if setup is None:
        fail(f"no LEF/DEF reader settings in {technology}")
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", setup.findtext("layer-map") or ""):
        names.setdefault((int(layer), int(datatype)), name)
    unnumbered = {setup.findtext(key) for key in ("placement-blockage-layer", "region-layer", "cell-outline-layer")}
    unnumbered -= {None, ""} | set(names.values())

    for item in extra:
        match = re.match(r"^(\d+)/(\d+)=(\S+)$", item)
        if not match or match[3] not in unnumbered:
            fail(f"--name {item} is not LAYER/DATATYPE=NAME with one of {', '.join(sorted(unnumbered))}")
        names[(int(match[1]), int(match[2]))] = match[3]
    return names, unnumbered


def layer_class(name, unnumbered):
    words = name.split()
    stem = " ".join(words[:-1]) if len(words) > 1 and words[-1].lower() in PURPOSES else name
    stem = stem.split(".")[0]
    if METAL.match(stem):
        return stem, "metal"
    if stem in BASE_LAYERS or stem.upper() in {key.upper() for key in BASE_LAYERS}:
        return stem, "base"
    if stem in MARKERS or stem in unnumbered:
        return stem, "marker"
    return stem, ""


# LAYOUTS
def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        fail(f"cannot read {path} ({str(error).splitlines()[0]})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), not one")
    return layout, tops[0]


# Layers whose shapes differ in some cell. A change of instances or cells can move every layer, so it marks them
# all.
def changed_layers(old, new):
    diff = db.LayoutDiff()
    changed = set()
    everything = []
    current = []

    def structure(*_):
        everything.append(True)

    def begin_layer(layer, *_):
        current[:] = [(layer.layer, layer.datatype)]

    def shapes(*_):
        changed.update(current)

    def one_side(layer, *_):
        changed.add((layer.layer, layer.datatype))

    diff.on_begin_layer(begin_layer)
    for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_begin_{kind}_differences")(shapes)
    for event in ("begin_inst_differences", "cell_in_a_only", "cell_in_b_only", "cell_name_differs", "dbu_differs"):
        getattr(diff, f"on_{event}")(structure)
    diff.on_layer_in_a_only(one_side)
    diff.on_layer_in_b_only(one_side)
    # Silent mode stops at the first difference, so the comparison runs verbose with no handler for single shapes.
    # Differences of another kind, such as properties, send every layer to the XOR.
    identical = diff.compare(old, new, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)
    return changed, bool(everything) or (not identical and not changed)


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def text_set(cell, index):
    return {(text.string, text.x, text.y) for text in db.Texts(cell.begin_shapes_rec(index)).each()}


def main():
    arguments = parse_arguments()
    started = time.monotonic()
    names, unnumbered = read_layer_map(arguments.properties, arguments.technology, arguments.name)
    print(f"masks: old {arguments.old}")
    print(f"masks: new {arguments.new}")
    print(f"masks: layer map {arguments.properties}, {arguments.technology}")

    old, old_top = read_layout(arguments.old)
    new, new_top = read_layout(arguments.new)
    if old_top.name != new_top.name:
        fail(f"top cell {old_top.name} in the old layout, {new_top.name} in the new")
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(f"database unit {old.dbu} in the old layout, {new.dbu} in the new")

    # Every layer of either layout, made empty in the other where it is missing
    layers = sorted({(info.layer, info.datatype) for layout in (old, new)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    indexes = {key: (old.layer(*key), new.layer(*key)) for key in layers}
    unnamed = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in names]
    classes = {key: layer_class(names[key], unnumbered) for key in layers if key in names}
    unclassed = [f"{key[0]}/{key[1]} {names[key]}" for key, (stem, kind) in classes.items() if not kind]

    held = arguments.held.split()
    known = {stem for stem, kind in classes.values()} | {layer_class(name, unnumbered)[0] for name in names.values()}
    unknown = [name for name in held if name not in known]

    changed, restructured = changed_layers(old, new)
    if restructured or arguments.full:
        changed = set(layers)
    print(f"masks: {len(layers)} layers, {len(changed)} to XOR"
          f"{' (instances or cells differ)' if restructured else ''}, read and sorted in "
          f"{time.monotonic() - started:.0f} s")

    # XOR
    # Each tile merges both layers before the XOR, since the merged fins and wires have far fewer edges than the
    # drawn ones. Layers that no cell changed get their area from the old layout alone.
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    processor.dbu = old.dbu
    totals = {}
    for number, key in enumerate(layers):
        old_index, new_index = indexes[key]
        processor.input(f"a{number}", old, old_top.cell_index(), old_index)
        sums = {side: Total() for side in ("old", "new", "xor")}
        totals[key] = sums
        for side, receiver in sums.items():
            processor.output(f"{side}{number}", receiver)
        if key in changed:
            processor.input(f"b{number}", new, new_top.cell_index(), new_index)
            processor.queue(f"var ma = a{number}.merged; var mb = b{number}.merged; "
                            f"_output(old{number}, ma.area(_tile.bbox)); _output(new{number}, mb.area(_tile.bbox)); "
                            f"_output(xor{number}, (ma ^ mb).area(_tile.bbox))")
        else:
            processor.queue(f"_output(old{number}, a{number}.area(_tile.bbox))")
    xor_started = time.monotonic()
    try:
        processor.execute("mask comparison")
    except Exception as error:
        fail(f"the XOR stopped ({str(error).splitlines()[0]})")
    xor_seconds = time.monotonic() - xor_started

    # TABLE
    scale = old.dbu * old.dbu
    rows = []
    for key in layers:
        sums = totals[key]
        old_area = sums["old"].value * scale
        new_area = sums["new"].value * scale if key in changed else old_area
        xor_area = sums["xor"].value * scale
        text_change = 0
        if key in changed:
            old_texts = text_set(old_top, indexes[key][0])
            new_texts = text_set(new_top, indexes[key][1])
            text_change = len(old_texts ^ new_texts)
        name = names.get(key, "")
        stem, kind = classes.get(key, ("", ""))
        rows.append((key, name, stem, kind, old_area, new_area, xor_area, text_change))

    print()
    print(f"{'layer':<8} {'name':<18} {'class':<7} {'old um2':>14} {'new um2':>14} {'XOR um2':>14} {'texts':>7}")
    for key, name, stem, kind, old_area, new_area, xor_area, text_change in rows:
        print(f"{key[0]}/{key[1]:<{7 - len(str(key[0]))}} {name or '(no name)':<18} {kind or '-':<7} "
              f"{old_area:14.6f} {new_area:14.6f} {xor_area:14.6f} {text_change:7d}")
    print()

    differing = [row for row in rows if row[6] > 0 or row[7] > 0]
    for key, name, stem, kind, old_area, new_area, xor_area, text_change in differing:
        print(f"masks, changed  {key[0]}/{key[1]} {name or '(no name)'} ({kind or 'no class'}): "
              f"XOR {xor_area:.6f} um2, {text_change} texts")
    differing_keys = {row[0] for row in differing}
    for stem, reason in BASE_LAYERS.items():
        keys = [row[0] for row in rows if row[2] == stem and row[3] == "base"]
        if not keys:
            print(f"masks, base     {stem} ({reason}): in neither layout")
            continue
        shown = [f"{layer}/{datatype}" for layer, datatype in keys]
        verdict = "DIFFERS" if set(keys) & differing_keys else "no difference"
        print(f"masks, base     {stem} ({reason}), {' '.join(shown)}: {verdict}")
    held_changed = sorted({row[2] for row in differing if row[2] in held})
    if held:
        state = ", ".join(held_changed) + " DIFFER" if held_changed else "no difference"
        print(f"masks, held     {' '.join(held)}: {state}")
    print(f"masks, time     {time.monotonic() - started:.0f} s in all, {xor_seconds:.0f} s in {arguments.tile:g} um "
          f"tiles on {arguments.threads} threads, {len(changed)} layers XORed")

    # VERDICT
    base_changed = sorted({row[2] for row in differing if row[3] == "base"})
    problems = []
    if unnamed:
        problems.append(f"no name in the layer map for {', '.join(unnamed)}")
    if unclassed:
        problems.append(f"no class for {', '.join(unclassed)}")
    if unknown:
        problems.append(f"held layers {', '.join(unknown)} are not in the layer map")
    if base_changed:
        problems.append(f"base layers {', '.join(base_changed)} differ")
    if held_changed:
        problems.append(f"held layers {', '.join(held_changed)} differ")
    order = {"metal": 0, "marker": 1, "base": 2, "": 3}
    stems = sorted({(order[row[3]], row[2] or f"{row[0][0]}/{row[0][1]}") for row in differing})
    summary = f"{len(layers)} layers, {len(differing)} differ ({', '.join(stem for _, stem in stems) or 'none'})"
    if problems:
        fail(f"{summary}, {'; '.join(problems)}")
    print(f"masks: {summary}, base layers unchanged{', held layers unchanged' if held else ''}: PASS")


if __name__ == "__main__":
    main()
