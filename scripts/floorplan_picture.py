import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from pin_report import read_pins

# Macro roles and tags
ROLES = [
    ("raw capture", r"u_raw_capture\.u_buffer_(\w)\.", "IF-{}"),
    ("FFT delay", r"u_fft\.u_lane_(\w+)\.u_(\w+)_1_delay", "{} {}"),
    ("real split", r"u_real_split\.g_buffer\\?\[(\d)\\?\]", "buffer {}"),
    ("weights", r"u_sideband_sep\.g_bank\\?\[(\d)\\?\]", "bank {}"),
    ("integration", r"u_power_integ\.g_bank\\?\[(\d)\\?\]\.u_(\w+)\.", "{1} {0}"),
    ("ADC FIFO", r"u_adc(\w)_rx\.u_fifo", "IF-{}"),
]

# Pin groups, with the line of their lettering below the south edge and its anchor
PIN_GROUPS = [
    ("ADC A", r"adca_", 0, "end"),
    ("ADC B", r"adcb_", 0, "end"),
    ("link tx", r"link_tx_", 0, "start"),
    ("link clk, rst", r"link_(clk|rst_n)$", 0, "start"),
    ("link rx", r"link_rx_", 0, "start"),
    ("scan_in, scan_out", r"scan_(in|out)\[", 0, "end"),
    ("scan_mode, scan_en, frame_strobe, core_rst_n", r"(scan_mode|scan_en|frame_strobe|core_rst_n)$", 1, "end"),
    ("scan_clk, core_clk", r"(core|scan)_clk$", 0, "start"),
]

# STYLE
# Layer number, fill, frame, frame width in pixels, dither pattern (0 solid, 1 hollow)
STYLE = {
    "die": (1, "#ffffff", "#404040", 1, 1),
    "rows": (2, "#f4f4f4", "#f4f4f4", 0, 0),
    "cells": (3, "#e0e0e0", "#e0e0e0", 0, 0),
    "channels": (4, "#cfe3f7", "#cfe3f7", 0, 0),
    "macros": (5, "#fbeed3", "#8a5a00", 2, 0),
    "pin_edges": (6, "#8a5a00", "#8a5a00", 0, 0),
    "pins": (7, "#c0392b", "#c0392b", 0, 0),
    "plates": (8, "#ffffff", "#808080", 1, 0),
    "labels": (9, "#202020", "#202020", 0, 0),
    "pin_labels": (10, "#c0392b", "#c0392b", 0, 0),
    "tags": (11, "#8a5a00", "#8a5a00", 0, 0),
    "spares": (12, "#2e8b57", "#2e8b57", 0, 0),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"\nROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text)]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    instances = [(name, master, int(x) / units, int(y) / units, orient) for name, master, x, y, orient in
                 re.findall(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)]
    blockages = []
    if "\nBLOCKAGES " in text:
        section = text[text.index("\nBLOCKAGES "):text.index("\nEND BLOCKAGES")]
        for box in re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            blockages.append([int(value) / units for value in box])
    return die, rows, instances, blockages


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: floorplan_picture.py DESIGN.def PICTURE.png WIDTH LEF ...")
    def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = lef_sizes(sys.argv[4:])
    die, rows, instances, blockages = read_def(def_path)
    signals, _, _ = read_pins(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLE.items()}

    def box(name, lx, ly, ux, uy):
        top.shapes(layers[name]).insert(db.DBox(lx, ly, ux, uy))

    # Picture area and scale
    margin_west, margin_east, margin_bottom, margin_top = 20.0, 40.0, 21.0, 3.0
    view_box = db.DBox(die[0] - margin_west, die[1] - margin_bottom, die[2] + margin_east, die[3] + margin_top)
    scale = width / view_box.width()
    height = round(view_box.height() * scale)
    generator = db.TextGenerator.default_generator()

    # Stroke-font lettering
    def text(name, string, x, y, pixels, vertical=False, plate=False, anchor="centre"):
        region = generator.text(string, layout.dbu, pixels / scale / generator.height() * 1000)
        turn = db.ICplxTrans(1.0, 90 if vertical else 0, False, 0, 0)
        bounds = turn * region.bbox()
        reference = {"centre": bounds.center().x, "start": bounds.left, "end": bounds.right}[anchor]
        shift = db.Vector(round(x / layout.dbu) - reference, round(y / layout.dbu) - bounds.center().y)
        placed = region.transformed(db.ICplxTrans(1.0, 90 if vertical else 0, False, shift))
        if plate:
            pad = round(3 / scale / layout.dbu)
            top.shapes(layers["plates"]).insert(placed.bbox().enlarged(pad, pad))
        top.shapes(layers[name]).insert(placed)

    # DIE AND ROWS
    box("die", *die)
    heights = sorted({y for _, y, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    for x, y, length in rows:
        box("rows", x, y, x + length, y + row_height)

    # STANDARD CELLS
    macros = []
    spare_groups = {}
    for name, master, x, y, orient in instances:
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if cell_height > 2 * row_height:
            macros.append((name, x, y, x + cell_width, y + cell_height, orient))
        else:
            box("cells", x, y, x + cell_width, y + cell_height)
        group = re.match(r"(spare_c\d+_r\d+)_", name)
        if group:
            spans = spare_groups.setdefault(group.group(1), [x, y, x + cell_width, y + cell_height])
            spans[:] = [min(spans[0], x), min(spans[1], y), max(spans[2], x + cell_width), max(spans[3], y + cell_height)]

    # SPARE GROUPS
    # Drawn larger than they are, so that the grid shows at this scale
    for lx, ly, ux, uy in spare_groups.values():
        cx, cy = (lx + ux) / 2, (ly + uy) / 2
        box("spares", cx - 2.5, cy - 1.2, cx + 2.5, cy + 1.2)

    # CHANNELS
    for lx, ly, ux, uy in blockages:
        box("channels", lx, ly, ux, uy)

    # MACROS
    # Every macro pin is on the west edge of the master, so a mirrored macro has them on its east edge
    groups = {}
    edge_width = 0.8
    for name, lx, ly, ux, uy, orient in macros:
        box("macros", lx, ly, ux, uy)
        if orient in ("FN", "S"):
            box("pin_edges", ux - edge_width, ly, ux, uy)
        else:
            box("pin_edges", lx, ly, lx + edge_width, uy)
        for role, pattern, tag in ROLES:
            found = re.search(pattern, name)
            if found:
                groups.setdefault(role, []).append((lx, ly, ux, uy))
                text("tags", tag.format(*found.groups()), (lx + ux) / 2, (ly + uy) / 2, 12, vertical=True)
                break
        else:
            groups.setdefault(name, []).append((lx, ly, ux, uy))

    # Role names toward the middle band
    for role, boxes in groups.items():
        lx = min(b[0] for b in boxes)
        ux = max(b[2] for b in boxes)
        ly = min(b[1] for b in boxes)
        uy = max(b[3] for b in boxes)
        above = (ly + uy) / 2 < (die[1] + die[3]) / 2
        y = uy + 14 / scale if above else ly - 14 / scale
        text("labels", role, (lx + ux) / 2, y, 16, plate=True)

    # PINS
    # Pins are drawn as bars along the stretch of edge that each group takes, since one pin is far below a pixel
    depth = 2.0
    gap = 4 / scale
    line = 19 / scale
    for label, pattern, level, anchor in PIN_GROUPS:
        shapes = [shape for name, shape in signals if re.match(pattern, name)]
        if not shapes:
            continue
        lx = min(shape[1] for shape in shapes)
        ly = min(shape[2] for shape in shapes) - 0.5
        ux = max(shape[3] for shape in shapes)
        uy = max(shape[4] for shape in shapes) + 0.5
        if lx - die[0] < depth:
            box("pins", die[0] - depth, ly, die[0], uy)
            text("pin_labels", label, die[0] - depth - gap, (ly + uy) / 2, 13, anchor=anchor)
        elif die[2] - ux < depth:
            box("pins", die[2], ly, die[2] + depth, uy)
            text("pin_labels", label, die[2] + depth + gap, (ly + uy) / 2, 13, anchor=anchor)
        else:
            lx, ux = lx - 0.5, ux + 0.5
            box("pins", lx, die[1] - depth, ux, die[1])
            y = die[1] - depth - gap - (level + 0.5) * line
            x = ux if anchor == "end" else lx
            box("pins", x - 0.15, y, x + 0.15, die[1] - depth)
            text("pin_labels", label, x + (gap if anchor == "start" else -gap), y, 13, anchor=anchor)

    # LEGEND
    y = die[1] - depth - gap - 2.6 * line
    x = die[0] + 2.0
    legend = [("cells", "cells"), ("channels", "channel"), ("pin_edges", "macro pins")]
    if spare_groups:
        legend.append(("spares", "spare group"))
    for name, label in legend:
        size = 10 / scale
        box(name, x, y - size / 2, x + size, y + size / 2)
        text("labels", label, x + size + gap, y, 12, anchor="start")
        x += size + gap + (len(label) + 3) * 0.75 * 12 / scale
    text("labels", f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", die[2], y, 12, anchor="end")

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name in STYLE:
        number, fill, frame, frame_width, dither = STYLE[name]
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.width = frame_width
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(png_path, width, height, 0, 2, 0, view_box, False)
    print(f"picture: {png_path}, {width} x {height} px, {len(macros)} macros, {len(instances) - len(macros)} cells")


if __name__ == "__main__":
    main()
