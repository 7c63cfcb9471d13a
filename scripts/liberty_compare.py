import argparse
import csv
import re
import sys
from bisect import bisect_right
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.names)]


def parse(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = word(tokens[position + 1])
                position += 3
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected {tokens[position]!r} after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(word(tokens[position]))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                child = Group(name, arguments)
                statements(child)
                group.groups.append(child)
                position += 1
            else:
                group.attributes[name] = arguments
                position += 1
        return group

    if tokens[0] != "library":
        raise ValueError("not a Liberty library")
    position = 5
    return statements(Group("library", [word(tokens[2])]))


def numbers(text):
    return [float(value) for value in text.split(",")]


def lookup(table, templates, point):
    """The table's value at point, one value an index variable, by linear interpolation as timers do."""
    values = [numbers(row) for row in table.attributes["values"]]
    template = templates.get(table.names[0]) if table.names else None
    indices = []
    for axis in (1, 2):
        key = f"index_{axis}"
        given = table.attributes.get(key) or (template.attributes.get(key) if template else None)
        if given:
            indices.append(numbers(given[0]))
    if not indices:
        return values[0][0]

    def along(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        place = min(max(bisect_right(index, value) - 1, 0), len(index) - 2)
        return place, place + 1, (value - index[place]) / (index[place + 1] - index[place])

    if len(indices) == 1:
        low, high, share = along(indices[0], point[0])
        row = values[0]
        return row[low] + share * (row[high] - row[low])
    low, high, share = along(indices[0], point[0])
    left, right, part = along(indices[1], point[1])

    def row_value(row):
        return values[row][left] + part * (values[row][right] - values[row][left])

    return row_value(low) + share * (row_value(high) - row_value(low))


def variables(table, templates):
    template = templates.get(table.names[0]) if table.names else None
    return [template.attributes.get(f"variable_{axis}") for axis in (1, 2)] if template else []


def point_for(table, templates, slew, load):
    return [load if name == "total_output_net_capacitance" else slew for name in variables(table, templates)] or [0.0]


def view_figures(path):
    """{(port, clock, figure): ps} from a view, at zero slew and the given load."""
    library = parse(path.read_text())
    templates = {group.names[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    return library, templates, cells[0]


def liberty_figure(cell, templates, port, clock, figure, load):
    pins = cell.find("pin", port) + [pin for bus in cell.find("bus") for pin in bus.find("pin", port)]
    if not pins:
        return None
    found = []
    for timing in pins[0].find("timing"):
        if timing.attributes.get("related_pin") != clock:
            continue
        kind = timing.attributes.get("timing_type")
        early = "sdf_cond" in timing.attributes
        if figure in ("setup", "hold") and kind == f"{figure}_rising":
            tables = [table for name in ("rise_constraint", "fall_constraint") for table in timing.find(name)]
            found.extend(lookup(table, templates, point_for(table, templates, 0.0, load)) for table in tables)
        elif figure.startswith("clock_to_output") and kind == "rising_edge" and early == figure.endswith("min"):
            tables = [table for name in ("cell_rise", "cell_fall") for table in timing.find(name)]
            found.extend(lookup(table, templates, point_for(table, templates, 0.0, load)) for table in tables)
    if not found:
        return None
    return min(found) if figure == "clock_to_output_min" else max(found)


def sdc_load(sdc):
    found = re.search(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", sdc.read_text(), re.M)
    if not found:
        raise ValueError(f"{sdc} sets no load on all outputs")
    return float(found[1])


FIGURES = {"setup": "setup", "hold": "hold", "clock_to_output_max": "clock to output, late",
           "clock_to_output_min": "clock to output, early"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner")
    parser.add_argument("block", type=Path, help="the block's port figures, from the view's session")
    parser.add_argument("report", type=Path)
    parser.add_argument("--view", action="append", nargs=2, metavar=("MODE", "LIB"), required=True)
    parser.add_argument("--sdc", type=Path, required=True, help="the functional constraints, for the output load")
    arguments = parser.parse_args()

    try:
        load = sdc_load(arguments.sdc)
        views = {mode: view_figures(Path(path)) for mode, path in arguments.view}
        rows = list(csv.DictReader(arguments.block.open(), delimiter="\t"))
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"liberty compare {arguments.corner}: cannot read the inputs ({error}): FAIL")
        sys.exit(1)

    # GROUPS
    # A group's figure is its worst port, the latest setup, hold and clock-to-output and the earliest
    # clock-to-output, in the view and in the block alike
    groups = {}
    missing = []
    rest = {"checks": [], "clock_to_output_max": [], "clock_to_output_min": []}
    for row in rows:
        library, templates, cell = views[row["mode"]]
        view = liberty_figure(cell, templates, row["port"], row["clock"], row["figure"], load)
        if view is None:
            missing.append(f"{row['port']} {row['figure']} against {row['clock']}")
            continue
        block = float(row["ps"])
        uncertainty = float(row["uncertainty"])
        key = (row["group"], row["mode"], row["clock"], row["figure"])
        entry = groups.setdefault(key, {"ports": 0, "view": None, "block": None, "uncertainty": uncertainty,
                                        "difference": 0.0, "at": ""})
        pick = min if row["figure"] == "clock_to_output_min" else max
        entry["ports"] += 1
        entry["view"] = view if entry["view"] is None else pick(entry["view"], view)
        entry["block"] = block if entry["block"] is None else pick(entry["block"], block)
        entry["uncertainty"] = max(entry["uncertainty"], uncertainty)
        if abs(view - block) >= abs(entry["difference"]):
            entry["difference"] = view - block
            entry["at"] = row["port"]
        if row["figure"] in ("setup", "hold"):
            rest["checks"].append(view - block + uncertainty)
        elif view > 0:
            rest[row["figure"]].append(block / view)

    lines = [f"Liberty views of dbe_slice at {arguments.corner} against the block's own timing at {arguments.corner}",
             "",
             f"Figures in ps, the view's at 0 ps input slew and {load:g} fF of output load, the block's from report_checks",
             "on extracted parasitics under the same constraints (the project's, without port drivers). Scan ports come",
             f"from the shift view dbe_slice_shift_{arguments.corner}.lib, the rest from dbe_slice_func_{arguments.corner}.lib.",
             "A group's figure is that of its worst port.",
             "",
             f"{'group':13} {'mode':5} {'clock':9} {'figure':22} {'ports':>5} {'view':>8} {'block':>8} {'view-block':>10}"
             f" {'uncertainty':>11} {'at one port':>11}  port"]
    for (group, mode, clock, figure), entry in groups.items():
        lines.append(f"{group:13} {mode:5} {clock:9} {FIGURES[figure]:22} {entry['ports']:5d} {entry['view']:8.2f}"
                     f" {entry['block']:8.2f} {entry['view'] - entry['block']:10.2f} {entry['uncertainty']:11.2f}"
                     f" {entry['difference']:11.2f}  {entry['at']}")

    # The differences that the views leave out, as measured over every port
    lines.append("")
    if rest["checks"]:
        lines.append(f"Setup and hold: the view equals the block's figure less the clock uncertainty, to within "
                     f"{max(abs(value) for value in rest['checks']):.2f} ps at every port.")
    for figure, side in (("clock_to_output_max", "late"), ("clock_to_output_min", "early")):
        if rest[figure]:
            lines.append(f"Clock-to-output, {side}: the block's figure is {min(rest[figure]):.3f} to "
                         f"{max(rest[figure]):.3f} times the view's.")
    if missing:
        lines += ["", f"{len(missing)} figures of the block have no arc in the view:"] + [f"  {item}" for item in missing]
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing or not groups:
        print(f"liberty compare {arguments.corner}: {len(missing)} port figures without an arc: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
