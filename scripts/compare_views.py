import argparse
import re
import sys
from pathlib import Path

from itertools import product

from liberty_compare import parse, numbers, lookup

TIMING_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


# LEF
def read_lef(path):
    """Size and pin shapes of the one macro in an abstract."""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path} gives no SIZE for {name}")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        pins[pin] = (direction[1] if direction else "", sorted(shapes))
    return name, (float(size[1]), float(size[2])), pins


def compare_lef(old_path, new_path):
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
        elif old_pins[pin] != new_pins[pin]:
            faults.append(f"pin {pin} has other shapes or direction")
    print(f"abstract: {len(new_pins)} pins, outline {new_size[0]} x {new_size[1]} um, {len(faults)} differences "
          f"from the release 1.0 abstract")
    for fault in faults[:20]:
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
                arc = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                       attributes.get("timing_sense", ""), attributes.get("when", attributes.get("sdf_cond", "")))
                seen[arc] = seen.get(arc, 0) + 1
                for table in timing.groups:
                    if table.kind in TIMING_TABLES:
                        tables[arc + (seen[arc], table.kind)] = table
    if not tables:
        raise ValueError(f"{path} holds no timing tables")
    return tables, templates, scale


def grid(table, templates):
    """The index points of a table, as lookup takes them."""
    template = templates.get(table.names[0]) if table.names else None
    axes = []
    for axis in (1, 2):
        given = table.attributes.get(f"index_{axis}") or (template.attributes.get(f"index_{axis}") if template else None)
        if given:
            axes.append(numbers(given[0]))
    return [list(point) for point in product(*axes)] or [[0.0]]


def compare_liberty(corner, mode, old_path, new_path):
    """Largest change of each output's arcs, with the new view read at the old view's index points."""
    old, old_templates, old_scale = timing_values(old_path)
    new, new_templates, new_scale = timing_values(new_path)
    missing = sorted(set(old) ^ set(new))
    worst = {}
    for key in set(old) & set(new):
        change = max(abs(old_scale * lookup(old[key], old_templates, point)
                         - new_scale * lookup(new[key], new_templates, point))
                     for point in grid(old[key], old_templates))
        pin = key[0]
        if change > worst.get(pin, (0.0, None))[0]:
            worst[pin] = (change, key)
    largest = sorted(worst.items(), key=lambda item: -item[1][0])
    top = largest[0][1][0] if largest else 0.0
    print(f"liberty {mode} {corner}: {len(old)} tables against {len(new)}, {len(missing)} only in one view, "
          f"largest change {top:.2f} ps")
    for pin, (change, key) in largest[:8]:
        print(f"  {pin:24s} {change:7.2f} ps  {key[2]} from {key[1]} ({key[-1]})")
    for key in missing[:8]:
        print(f"  table only in one view: {key}")
    return not missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path, help="hand-off folder of release 1.0")
    parser.add_argument("new", type=Path, help="hand-off folder of release 1.1")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    arguments = parser.parse_args()
    try:
        same = compare_lef(arguments.old / "dbe_slice.lef", arguments.new / "dbe_slice.lef")
        for corner in arguments.corners:
            for mode in ("func", "shift"):
                name = f"dbe_slice_{mode}_{corner}.lib"
                same &= compare_liberty(corner, mode, arguments.old / name, arguments.new / name)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"view comparison: cannot read a view ({error}): FAIL")
        sys.exit(1)
    print(f"view comparison: {'pins, outline and timing arcs as in release 1.0' if same else 'the views differ in pins, outline or arcs'}: "
          f"{'PASS' if same else 'FAIL'}")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
