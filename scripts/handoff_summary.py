import argparse
import re
import sys
from pathlib import Path


VIEWS = [
    ("dbe_slice_func_{corner}.lib", "Liberty of functional mode at {corner}, from constraints without port drivers"),
    ("dbe_slice_shift_{corner}.lib", "Liberty of shift mode at {corner}, with the scan ports against scan_clk"),
    ("dbe_slice_func_{corner}.sdc", "constraints of functional mode at {corner}, standing alone"),
    ("dbe_slice_shift_{corner}.sdc", "constraints of shift mode at {corner}, standing alone"),
    ("dbe_slice.lef", "abstract"),
    ("dbe_slice.v", "final netlist, without taps and fillers"),
    ("dbe_slice.spef", "parasitics from the platform's one set of extraction rules (rcx_patterns.rules, its single "
                       "nominal RC corner), for SS, TT and FF alike"),
    ("dbe_slice.gds", "layout, the SRAMs with the pins of their abstracts only"),
    ("dbe_slice.odb", "routed database"),
    ("dbe_slice.def", "routed DEF"),
]


def timing_rows(report):
    """(group, setup WNS, hold WNS) from the table at the head of a timing report, and the unconstrained line."""
    rows = []
    unconstrained = ""
    in_table = False
    for line in report.read_text().splitlines():
        if line.startswith("path group"):
            in_table = True
            continue
        if in_table and not line.strip():
            in_table = False
        elif in_table:
            fields = line.split()
            group = " ".join(fields[:-6])
            rows.append((group, fields[-6], fields[-3]))
        if line.startswith("unconstrained endpoints:"):
            unconstrained = line.split(":", 1)[1].strip()
    return rows, unconstrained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    arguments = parser.parse_args()
    reports = arguments.reports
    name = reports.name

    try:
        lines = ["Figures of the dbe_slice hand-off, each with the report it comes from", ""]

        # VIEWS
        lines += ["Views", ""]
        for pattern, text in VIEWS:
            for corner in dict.fromkeys(arguments.corners if "{corner}" in pattern else [""]):
                view = pattern.format(corner=corner)
                size = (reports.parent / view).stat().st_size
                lines.append(f"  {view:24} {size:>13,} bytes  {text.format(corner=corner)}")
        lines.append("")

        # TIMING
        lines += ["Worst slack by path group, ps (setup, hold)", ""]
        for corner in arguments.corners:
            for mode in ("func", "shift"):
                report = reports / f"timing_{mode}_{corner}.rpt"
                rows, unconstrained = timing_rows(report)
                cells = ", ".join(f"{group} {setup} / {hold}" for group, setup, hold in rows)
                lines.append(f"  {corner} {mode:5}  {cells}  [{name}/{report.name}]")
                lines.append(f"  {corner} {mode:5}  unconstrained endpoints: {unconstrained}")
        lines.append("")

        # VIEWS AGAINST THE BLOCK
        lines += ["Liberty views against the block's own port timing", ""]
        for corner in arguments.corners:
            report = reports / f"liberty_compare_{corner}.txt"
            notes = [line for line in report.read_text().splitlines()
                     if line.startswith(("Setup and hold:", "Clock-to-output"))]
            lines += [f"  {corner}: {note}  [{name}/{report.name}]" for note in notes]
        lines.append("")

        # CONSTRAINTS
        lines += ["Standalone constraints on the hand-off netlist and parasitics", ""]
        for corner in arguments.corners:
            report = reports / f"sdc_check_{corner}.txt"
            lines += [f"  {line}  [{name}/{report.name}]" for line in report.read_text().splitlines()]
        lines.append("")

        # POWER
        report = reports / "power.txt"
        text = report.read_text().splitlines()
        table = [line for line in text if re.match(r"^(SS|TT|FF) +(workload|idle) ", line)]
        header = next(line for line in text if re.match(r"^corner +run ", line))
        lines += [f"Power, mW (~ rests on the SRAMs' typical view)  [{name}/{report.name}]", "", f"  {header}"]
        lines += [f"  {line}" for line in table]
        lines.append("")

        # HOLD BUFFERS
        report = reports / "hold_buffers.txt"
        lines += [f"Hold buffers by cause  [{name}/{report.name}]", ""]
        lines += [f"  {line}" for line in report.read_text().splitlines()]
        lines.append("")

        # SPARE CELLS
        report = reports / "spare_cells.txt"
        lines += [f"Spare cells by kind, with the list in spare_cells.tsv  [{name}/{report.name}]", ""]
        lines += [f"  {line}" for line in report.read_text().splitlines()]
    except (OSError, ValueError, IndexError, StopIteration) as error:
        print(f"hand-off summary: a report is missing or unreadable ({error}): FAIL")
        sys.exit(1)

    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
