import argparse
import math
import re
import sys
from pathlib import Path

from itertools import product

from liberty_compare import parse, numbers, lookup

TIMING_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


# LEF
EDGES = ("west", "east", "south", "north")
TOUCH = 0.0005  # um, half of the abstract's 1 nm grid


def read_lef(path):
    """Size and pins of the one macro in an abstract, each pin with its direction, use and shapes."""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path} gives no SIZE for {name}")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1[ \t]*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ValueError(f"{path} gives pin {pin} a shape before its layer")
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise ValueError(f"{path} gives pin {pin} no shape that can be read")
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[pin] = {"direction": direction[1] if direction else "", "use": use[1] if use else "SIGNAL",
                     "shapes": sorted(shapes)}
    declared = len(re.findall(r"^\s*PIN\s", body, re.M))
    if not pins or len(pins) != declared:
        raise ValueError(f"{path} declares {declared} pins, of which {len(pins)} can be read")
    return name, (float(size[1]), float(size[2])), pins


def compare_lef(old_path, new_path, reference):
    old_name, old_size, old_pins = read_lef(old_path)
    new_name, new_size, new_pins = read_lef(new_path)
    faults = []
    if old_name != new_name:
        faults.append(f"macro {old_name} is now {new_name}")
    if old_size != new_size:
        faults.append(f"outline {old_size[0]} x {old_size[1]} um is now {new_size[0]} x {new_size[1]} um")
    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin not in new_pins:
            faults.append(f"pin {pin} is gone")
        elif pin not in old_pins:
            faults.append(f"pin {pin} is new")
        elif any(old_pins[pin][key] != new_pins[pin][key] for key in ("direction", "shapes")):
            faults.append(f"pin {pin} has other shapes or direction")
    print(f"abstract: {len(new_pins)} pins, outline {new_size[0]} x {new_size[1]} um, {plural(len(faults), 'difference')} "
          f"from {reference}")
    for fault in faults:
        print(f"  {fault}")
    return not faults


# DERIVATIVE ABSTRACT
def is_supply(pin):
    return pin["use"] in ("POWER", "GROUND")


def layers(pin):
    return sorted({shape[0] for shape in pin["shapes"]})


def centre(shapes):
    return ((min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2,
            (min(shape[2] for shape in shapes) + max(shape[4] for shape in shapes)) / 2)


def edge_places(pin, size):
    """The edges that the pin's shapes touch, each with the centre of the touching shapes along that edge."""
    width, height = size
    touching = {"west": lambda shape: shape[1] <= TOUCH, "east": lambda shape: shape[3] >= width - TOUCH,
                "south": lambda shape: shape[2] <= TOUCH, "north": lambda shape: shape[4] >= height - TOUCH}
    places = {}
    for edge in EDGES:
        shapes = [shape for shape in pin["shapes"] if touching[edge](shape)]
        if shapes:
            places[edge] = centre(shapes)[1 if edge in ("west", "east") else 0]
    return places


def edge_name(places):
    if not places:
        return "no edge"
    return f"the {' and '.join(places)} edge" + ("s" if len(places) > 1 else "")


def edge_orders(pins, size):
    """Signal pins that touch one edge alone, by edge, in order from the south or the west."""
    orders = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        places = edge_places(pin, size)
        if not is_supply(pin) and len(places) == 1:
            edge, place = next(iter(places.items()))
            orders[edge].append((place, name))
    return {edge: [name for _, name in sorted(found)] for edge, found in orders.items()}


def compare_derivative_lef(old_path, new_path, reference):
    """Pins against a release in another outline: names, directions, uses and layers as in the reference, each signal
    pin on the same edge and at the same rank along it, while the outline and the pin places may change."""
    old_name, old_size, old_pins = read_lef(old_path)
    new_name, new_size, new_pins = read_lef(new_path)
    faults = []
    if old_name != new_name:
        faults.append(f"macro {old_name} is now {new_name}")

    # Names, uses, directions and layers
    both = sorted(set(old_pins) & set(new_pins))
    faults += [f"pin {pin} is gone" for pin in sorted(set(old_pins) - set(new_pins))]
    faults += [f"pin {pin} is new" for pin in sorted(set(new_pins) - set(old_pins))]
    for pin in both:
        old, new = old_pins[pin], new_pins[pin]
        if old["use"] != new["use"]:
            faults.append(f"pin {pin} is {new['use'].lower()}, was {old['use'].lower()}")
        if layers(old) != layers(new):
            faults.append(f"pin {pin} is on {' '.join(layers(new))}, was on {' '.join(layers(old))}")
        if not (is_supply(old) or is_supply(new)) and old["direction"] != new["direction"]:
            faults.append(f"pin {pin} is {new['direction'].lower()}, was {old['direction'].lower()}")

    # Edges
    signals = [pin for pin in both if not (is_supply(old_pins[pin]) or is_supply(new_pins[pin]))]
    for pin in signals:
        old_edges = edge_places(old_pins[pin], old_size)
        new_edges = edge_places(new_pins[pin], new_size)
        if len(old_edges) != 1:
            faults.append(f"pin {pin} is on {edge_name(old_edges)} of the reference's outline, not on one edge")
        elif list(new_edges) != list(old_edges):
            faults.append(f"pin {pin} is on {edge_name(new_edges)}, was on {edge_name(old_edges)}")

    # Order along each edge
    # Ranks count only the pins on the edge in both views, so that a pin gone or moved to another edge is named once
    old_orders = edge_orders(old_pins, old_size)
    new_orders = edge_orders(new_pins, new_size)
    counts = []
    for edge in EDGES:
        kept = set(old_orders[edge]) & set(new_orders[edge])
        old_order = [pin for pin in old_orders[edge] if pin in kept]
        new_order = [pin for pin in new_orders[edge] if pin in kept]
        start = "south" if edge in ("west", "east") else "west"
        for rank, pin in enumerate(new_order):
            if old_order[rank] != pin:
                faults.append(f"pin {pin} is out of order on the {edge} edge: place {rank + 1} of {len(new_order)} "
                              f"from the {start}, was {old_order.index(pin) + 1}")
        counts.append(f"{len(new_orders[edge])} {edge}")

    # Largest move
    moves = []
    for pin in signals:
        old_place, new_place = centre(old_pins[pin]["shapes"]), centre(new_pins[pin]["shapes"])
        moves.append((math.dist(old_place, new_place), pin, old_place, new_place))

    print(f"abstract: {len(new_pins)} pins, outline {new_size[0]} x {new_size[1]} um against {old_size[0]} x "
          f"{old_size[1]} um, {plural(len(faults), 'difference')} in pins, edges and order from {reference}")
    print(f"abstract: signal pins by edge {', '.join(counts)}")
    if moves:
        distance, pin, old_place, new_place = max(moves)
        print(f"abstract: largest pin move {distance:.3f} um ({pin}, from {old_place[0]:.3f} {old_place[1]:.3f} to "
              f"{new_place[0]:.3f} {new_place[1]:.3f})")
    for fault in faults:
        print(f"  {fault}")
    return not faults


# LIBERTY
def timing_values(path):
    """Every table of every arc of the block's cell, by pin, related pin, arc type, condition and table, with the
    lookup templates and the scale to picoseconds."""
    library = parse(Path(path).read_text())
    unit = re.fullmatch(r"1(ps|ns)", library.attributes.get("time_unit", ""))
    if not unit:
        raise ValueError(f"{path} has time unit {library.attributes.get('time_unit')!r}")
    scale = 1.0 if unit[1] == "ps" else 1000.0
    templates = {group.names[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    tables = {}
    for pin in cells[0].groups:
        if pin.kind == "bus":
            pins = pin.find("pin")
        elif pin.kind == "pin":
            pins = [pin]
        else:
            continue
        for member in pins:
            name = member.names[0]
            seen = {}
            for timing in member.find("timing"):
                attributes = timing.attributes
                condition = (f"when {attributes['when']}" if "when" in attributes
                             else f"sdf_cond {attributes['sdf_cond']}" if "sdf_cond" in attributes else "")
                arc = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                       attributes.get("timing_sense", ""), condition)
                seen[arc] = seen.get(arc, 0) + 1
                for table in timing.groups:
                    if table.kind in TIMING_TABLES:
                        tables[arc + (seen[arc], table.kind)] = table
    if not tables:
        raise ValueError(f"{path} holds no timing tables")
    return tables, templates, scale


def indices(table, templates):
    template = templates.get(table.names[0]) if table.names else None
    axes = []
    for axis in (1, 2):
        given = table.attributes.get(f"index_{axis}") or (template.attributes.get(f"index_{axis}") if template else None)
        if given:
            axes.append(numbers(given[0]))
    return axes


def grid(old, old_templates, new, new_templates):
    """The index points that both tables hold, or the old table's on an axis with none in common. The writer picks
    each table's points from the design, and a coarser table read between its points showed changes of 0.2 ps that
    the views did not have."""
    old_axes = indices(old, old_templates)
    new_axes = indices(new, new_templates)
    axes = []
    for number, points in enumerate(old_axes):
        others = {round(point, 6) for point in new_axes[number]} if number < len(new_axes) else set()
        axes.append([point for point in points if round(point, 6) in others] or points)
    return [list(point) for point in product(*axes)] or [[0.0]]


def compare_liberty(corner, mode, old_path, new_path):
    """Arcs and tables found in one view only, and for every arc in both the change of largest size over its tables
    and index points."""
    old, old_templates, old_scale = timing_values(old_path)
    new, new_templates, new_scale = timing_values(new_path)
    old_arcs = {key[:-1] for key in old}
    new_arcs = {key[:-1] for key in new}
    faults = [f"arc {describe(arc)} only in {'the reference' if arc in old_arcs else 'the views under test'}"
              for arc in sorted(old_arcs ^ new_arcs)]
    faults += [f"table {key[-1]} of arc {describe(key[:-1])} only in "
               f"{'the reference' if key in old else 'the views under test'}"
               for key in sorted(set(old) ^ set(new)) if key[:-1] in old_arcs & new_arcs]
    changes = {}
    for key in sorted(set(old) & set(new)):
        for point in grid(old[key], old_templates, new[key], new_templates):
            change = (new_scale * lookup(new[key], new_templates, point)
                      - old_scale * lookup(old[key], old_templates, point))
            arc = key[:-1]
            if arc not in changes or abs(change) > abs(changes[arc][0]):
                changes[arc] = (change, key[-1])
    print(f"liberty {mode} {corner}: {len(old_arcs)} arcs against {len(new_arcs)}, {plural(len(faults), 'difference')}")
    for fault in faults:
        print(f"  {fault}")
    return not faults, [(change, mode, arc, table) for arc, (change, table) in changes.items()]


def describe(arc):
    pin, related, kind, sense, condition, count = arc
    text = f"{pin} {kind}" + (f" from {related}" if related else "")
    if sense:
        text += f" {sense}"
    if condition:
        text += f" {condition}"
    return text + (f" #{count}" if count > 1 else "")


# PORT TIMING
def list_changes(corner, changes, threshold):
    """Every arc of both modes at one corner, largest change first. The change is the new view's value less the
    old one's, in ps, at the index point where it is largest. Arcs that move by more than the threshold are marked
    with > and indented less, so that they stay among the lines that make prints."""
    changes.sort(key=lambda item: (-abs(item[0]), item[1], item[2]))
    over = sum(abs(change) > threshold for change, *_ in changes)
    if changes:
        change, mode, arc, table = changes[0]
        print(f"port timing {corner}: {len(changes)} arcs, {over} moving by more than {threshold:g} ps, largest change "
              f"{change:+.2f} ps ({describe(arc)}, {mode}, {table})")
    else:
        print(f"port timing {corner}: no arc in both views")
    print(f"    {'ps':>8s}  {'mode':5s}  {'table':15s}  arc")
    for change, mode, arc, table in changes:
        mark = "  > " if abs(change) > threshold else "    "
        print(f"{mark}{change:+8.2f}  {mode:5s}  {table:15s}  {describe(arc)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path, help="hand-off folder of the reference release")
    parser.add_argument("new", type=Path, help="hand-off folder under test")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--derivative", action="store_true",
                        help="the views are of a derivative in another outline: pin places may change, while each "
                             "signal pin keeps its edge and its place in the order along it")
    parser.add_argument("--threshold", type=float, default=10.0, help="ps, arc change that is counted and marked")
    arguments = parser.parse_args()
    try:
        compare_abstract = compare_derivative_lef if arguments.derivative else compare_lef
        same = compare_abstract(arguments.old / "dbe_slice.lef", arguments.new / "dbe_slice.lef", arguments.old)
        for corner in arguments.corners:
            changes = []
            for mode in ("func", "shift"):
                name = f"dbe_slice_{mode}_{corner}.lib"
                arcs_same, mode_changes = compare_liberty(corner, mode, arguments.old / name, arguments.new / name)
                same &= arcs_same
                changes += mode_changes
            list_changes(corner, changes, arguments.threshold)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"view comparison: cannot read a view ({error}): FAIL")
        sys.exit(1)
    checked = "pins, edges, order along the edges" if arguments.derivative else "pins, outline"
    if same:
        print(f"view comparison: {checked} and timing arcs as in {arguments.old}: PASS")
    else:
        print(f"view comparison: {checked} or timing arcs differ from {arguments.old}: FAIL")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
