import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNER = "SS"
DERIVATIVE = (202.878, 135.270)  # um, the outline of release 4.0


def copy_views(source, target):
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for name in ["dbe_slice.lef"] + [f"dbe_slice_{mode}_{CORNER}.lib" for mode in ("func", "shift")]:
        shutil.copy(source / name, target / name)


def compare(old, new, *options):
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_views.py"), str(old), str(new),
                          "--corners", CORNER, *options], capture_output=True, text=True)
    lines = run.stdout.strip().splitlines()
    return run.returncode, lines[-1] if lines else "no output", run.stdout


def timing_group(text, pin):
    """Start and end of the first timing group of a pin in a Liberty text."""
    first = text.index("timing", re.search(rf'pin\s*\(\s*"?{re.escape(pin)}"?\s*\)', text).start())
    depth = 0
    for end in range(text.index("{", first), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text.rfind("\n", 0, first) + 1, end + 1
    raise ValueError(f"the timing group of {pin} does not close")


def slower(library, pin, delay):
    """Every delay of the first timing group of a pin grown by delay ps."""
    text = library.read_text()
    start, end = timing_group(text, pin)
    group = re.sub(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{.*?values\s*\()(.*?)(\))",
                   lambda match: match[1] + re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                                   lambda value: f"{float(value[0]) + delay:g}", match[2]) + match[3],
                   text[start:end], flags=re.S)
    library.write_text(text[:start] + group + text[end:])


def listing(output):
    return [line for line in output.splitlines() if re.match(r"\s+(?:>\s+)?[+-]\d", line)]


# ABSTRACT EDITS
PIN_BLOCK = re.compile(r"^\s*PIN\s+(\S+)[ \t]*$.*?^\s*END\s+\1[ \t]*$", re.M | re.S)
RECT = re.compile(r"(RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)")


def outline(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    return float(size[1]), float(size[2])


def signal_pins(text):
    """{pin: (layer, [x1, y1, x2, y2])} of the signal pins with one shape."""
    pins = {}
    for block in PIN_BLOCK.finditer(text):
        shapes = RECT.findall(block[0])
        if re.search(r"USE\s+(POWER|GROUND)", block[0]) or len(shapes) != 1:
            continue
        pins[block[1]] = (re.search(r"LAYER\s+(\S+)", block[0])[1], [float(value) for value in shapes[0][1:5]])
    return pins


def west_pins(text):
    """West edge signal pins from the south, each with its layer."""
    pins = signal_pins(text)
    west = sorted((shape[1], name) for name, (layer, shape) in pins.items() if shape[0] == 0)
    return [(name, pins[name][0]) for _, name in west]


def edit_pin(text, pin, edit):
    block = next(found for found in PIN_BLOCK.finditer(text) if found[1] == pin)
    return text[:block.start()] + edit(block[0]) + text[block.end():]


def move_rects(text, move):
    return RECT.sub(lambda match: match[1] + " ".join(f"{value:.3f}" for value in move(
        [float(value) for value in match.group(2, 3, 4, 5)])) + match[6], text)


def derivative(text, width, height):
    """The abstract in another outline. Each signal pin keeps its edge and moves along it in proportion to the edge's
    length, which keeps the order; supply straps and obstructions are scaled with the die."""
    old_width, old_height = outline(text)
    x_scale, y_scale = width / old_width, height / old_height

    def scaled(rect):
        return [rect[0] * x_scale, rect[1] * y_scale, rect[2] * x_scale, rect[3] * y_scale]

    def pin(block):
        if re.search(r"USE\s+(POWER|GROUND)", block[0]):
            return move_rects(block[0], scaled)
        rects = [[float(value) for value in found[1:5]] for found in RECT.findall(block[0])]
        left, bottom = min(rect[0] for rect in rects), min(rect[1] for rect in rects)
        right, top = max(rect[2] for rect in rects), max(rect[3] for rect in rects)
        x_shift = (0.0 if left == 0 else width - old_width if right == old_width
                   else (left + right) / 2 * (x_scale - 1))
        y_shift = (0.0 if bottom == 0 else height - old_height if top == old_height
                   else (bottom + top) / 2 * (y_scale - 1))
        return move_rects(block[0], lambda rect: [rect[0] + x_shift, rect[1] + y_shift, rect[2] + x_shift,
                                                  rect[3] + y_shift])

    text = PIN_BLOCK.sub(pin, text)
    obstructions = text.index("\n  OBS")
    text = text[:obstructions] + move_rects(text[obstructions:], scaled)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    return (text[:size.start(1)] + f"{width:.3f}" + text[size.end(1):size.start(2)] + f"{height:.3f}"
            + text[size.end(2):])


def derivative_copy(views, target, edit=None):
    copy_views(views, target)
    lef = target / "dbe_slice.lef"
    text = derivative(lef.read_text(), *DERIVATIVE)
    lef.write_text(edit(text) if edit else text)
    return target


def main():
    views = Path(sys.argv[1])
    build = Path(sys.argv[2])
    missed = 0

    def report(caught, case, last):
        nonlocal missed
        print(f"{'ok  ' if caught else 'MISS'} {case}: {last}")
        missed += not caught

    # PIN MOVED
    moved = build / "pin_moved"
    copy_views(views, moved)
    lef = moved / "dbe_slice.lef"
    text = lef.read_text()
    pin = re.search(r"^\s*PIN\s+(link_rx_tready)\b.*?^\s*RECT\s+(\S+)", text, re.M | re.S)
    lef.write_text(text[:pin.start(2)] + f"{float(pin[2]) + 0.144:.3f}" + text[pin.end(2):])
    code, last, output = compare(views, moved)
    caught = code == 1 and last.endswith("FAIL") and "pin link_rx_tready has other shapes" in output
    report(caught, "pin moved in the abstract", last)

    # OUTLINE
    grown = build / "outline_grown"
    copy_views(views, grown)
    lef = grown / "dbe_slice.lef"
    text = lef.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M)
    lef.write_text(text[:size.start(1)] + f"{float(size[1]) + 0.54:.3f}" + text[size.end(1):])
    code, last, output = compare(views, grown)
    caught = code == 1 and last.endswith("FAIL") and "outline" in output.split("liberty")[0]
    report(caught, "outline wider in the abstract", last)

    # ARC REMOVED
    dropped = build / "arc_removed"
    copy_views(views, dropped)
    library = dropped / f"dbe_slice_func_{CORNER}.lib"
    text = library.read_text()
    start, end = timing_group(text, "link_tx_tvalid")
    library.write_text(text[:start] + text[end:])
    code, last, output = compare(views, dropped)
    caught = code == 1 and last.endswith("FAIL") and re.search(r"arc link_tx_tvalid .* only in the reference", output)
    report(caught, "timing arc removed from the Liberty", last)

    # PORT TIMING MOVED
    # Every delay of one arc grows by 5 ps, more than any change between releases so far, so it must lead the list
    slow = build / "timing_moved"
    copy_views(views, slow)
    slower(slow / f"dbe_slice_func_{CORNER}.lib", "link_tx_tvalid", 5.0)
    code, last, output = compare(views, slow)
    lines = listing(output)
    caught = (code == 0 and last.endswith("PASS") and bool(lines) and "link_tx_tvalid" in lines[0]
              and "+5.00" in lines[0])
    report(caught, "port timing moved, listed and passed", last)

    # PORT TIMING OVER 10 PS
    slow = build / "timing_over_threshold"
    copy_views(views, slow)
    slower(slow / f"dbe_slice_func_{CORNER}.lib", "link_tx_tvalid", 15.0)
    slower(slow / f"dbe_slice_func_{CORNER}.lib", "link_rx_tready", 5.0)
    code, last, output = compare(views, slow)
    lines = listing(output)
    marked = [line for line in lines if line.startswith("  > ")]
    caught = (code == 0 and last.endswith("PASS") and f"port timing {CORNER}: " in output
              and "1 moving by more than 10 ps" in output and len(marked) == 1 and "link_tx_tvalid" in marked[0]
              and "+15.00" in marked[0] and any("link_rx_tready" in line and "+5.00" in line for line in lines))
    report(caught, "port timing over 10 ps marked and counted alone", last)

    # DERIVATIVE OUTLINE
    # Release 4.0's outline with every pin moved along its edge; it must fail without --derivative and pass with it
    smaller = derivative_copy(views, build / "derivative")
    code, last, output = compare(views, smaller)
    caught = code == 1 and last.endswith("FAIL") and "outline" in output.split("liberty")[0]
    report(caught, "derivative outline without --derivative", last)

    code, last, output = compare(views, smaller, "--derivative")
    abstract = output.split("liberty")[0]
    caught = (code == 0 and last.endswith("PASS")
              and f"outline {DERIVATIVE[0]:g} x {DERIVATIVE[1]:g} um against" in abstract
              and re.search(r"largest pin move [1-9]\d*\.\d+ um", abstract) is not None and "\n  " not in abstract)
    report(caught, "derivative outline, pins moved in order, with --derivative", last)

    # DERIVATIVE PIN ORDER
    west = west_pins(derivative(views.joinpath("dbe_slice.lef").read_text(), *DERIVATIVE))
    first, second = next((a[0], b[0]) for a, b in zip(west, west[1:]) if a[1] == b[1])

    def swap(text):
        port = {}
        for pin in (first, second):
            block = next(found for found in PIN_BLOCK.finditer(text) if found[1] == pin)[0]
            port[pin] = re.search(r"PORT.*?END", block, re.S)[0]
        text = edit_pin(text, first, lambda block: block.replace(port[first], "\0"))
        text = edit_pin(text, second, lambda block: block.replace(port[second], port[first]))
        return text.replace("\0", port[second])

    code, last, output = compare(views, derivative_copy(views, build / "derivative_swapped", swap), "--derivative")
    caught = (code == 1 and last.endswith("FAIL") and f"pin {first} is out of order on the west edge" in output
              and f"pin {second} is out of order on the west edge" in output)
    report(caught, f"derivative with {first} and {second} swapped", last)

    # DERIVATIVE PIN EDGE
    pin, layer = west[len(west) // 2]

    def to_east(text):
        width = outline(text)[0]
        return edit_pin(text, pin, lambda block: move_rects(block, lambda rect: [width - (rect[2] - rect[0]), rect[1],
                                                                                 width, rect[3]]))

    code, last, output = compare(views, derivative_copy(views, build / "derivative_edge", to_east), "--derivative")
    caught = code == 1 and last.endswith("FAIL") and f"pin {pin} is on the east edge, was on the west edge" in output
    report(caught, f"derivative with {pin} on the east edge", last)

    # DERIVATIVE PIN LAYER
    other = "M6" if layer == "M4" else "M4"

    def to_layer(text):
        return edit_pin(text, pin, lambda block: re.sub(r"LAYER\s+\S+\s*;", f"LAYER {other} ;", block))

    code, last, output = compare(views, derivative_copy(views, build / "derivative_layer", to_layer), "--derivative")
    caught = code == 1 and last.endswith("FAIL") and f"pin {pin} is on {other}, was on {layer}" in output
    report(caught, f"derivative with {pin} on {other}", last)

    # DERIVATIVE ARC REMOVED
    dropped = derivative_copy(views, build / "derivative_arc_removed")
    library = dropped / f"dbe_slice_func_{CORNER}.lib"
    text = library.read_text()
    start, end = timing_group(text, "link_tx_tvalid")
    library.write_text(text[:start] + text[end:])
    code, last, output = compare(views, dropped, "--derivative")
    caught = code == 1 and last.endswith("FAIL") and re.search(r"arc link_tx_tvalid .* only in the reference", output)
    report(caught, "derivative with a timing arc removed", last)

    # UNREADABLE ABSTRACT
    # A pin block cut short must stop the comparison, not leave the pin out of it
    broken = derivative_copy(views, build / "derivative_unreadable",
                             lambda text: edit_pin(text, pin, lambda block: block.replace(f"END {pin}", "END")))
    code, last, output = compare(views, broken, "--derivative")
    caught = code == 1 and "cannot read a view" in last and last.endswith("FAIL")
    report(caught, "derivative with a pin block that cannot be read", last)
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
