"""Power of each SRAM macro at TT in the workload before and after, beside each clock pin's measured duty.

Reads the per-instance power of two sign-off runs and the pin table of make test-macro-gates, and prints a
reStructuredText table. Each macro's power is split over its clock pins by their edges, since the views charge
every clock edge the same energy whatever the enables hold."""
import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path


def macro_power(path):
    power = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["cell"].startswith("fake"):
                power[row["instance"]] = 1e3 * float(row["total_w"])
    if not power:
        raise ValueError(f"{path} lists no macro")
    return power


def pin_table(path):
    pins = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            macro, pin = row["pin"].rsplit(".", 1)
            pins[(macro, pin)] = (int(row["edges"]), float(row["access_duty"]), float(row["edge_duty"]))
    if not pins:
        raise ValueError(f"{path} lists no pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path, help="power/instances.tsv of the earlier release's run")
    parser.add_argument("after", type=Path, help="power/instances.tsv of this release's run")
    parser.add_argument("pins", type=Path, help="macro_pins_PERIOD.tsv of make test-macro-gates")
    parser.add_argument("--gated", nargs="+", required=True,
                        help="prefixes of the macros whose clock pins ran in every core cycle before")
    arguments = parser.parse_args()
    try:
        before = macro_power(arguments.before)
        after = macro_power(arguments.after)
        pins = pin_table(arguments.pins)
    except (OSError, ValueError, KeyError) as error:
        print(f"macro pin power: cannot read the inputs ({error}): FAIL")
        sys.exit(1)
    if set(before) != set(after) or {macro for macro, _ in pins} != set(after):
        print("macro pin power: the runs and the pin table name different macros: FAIL")
        sys.exit(1)

    by_macro = defaultdict(list)
    for (macro, pin), figures in sorted(pins.items()):
        by_macro[macro].append((pin, *figures))
    core_cycles = max(round(edges / duty) for edges, _, duty in pins.values() if duty > 0)
    rows = []
    for macro, entries in sorted(by_macro.items()):
        # Before, a gated macro's pins took every core edge, and the others the edges that they take now
        gated = macro.startswith(tuple(arguments.gated))
        old = [core_cycles if gated else entry[1] for entry in entries]
        edges = sum(entry[1] for entry in entries)
        for (pin, pin_edges, access, edge_duty), old_edges in zip(entries, old):
            share = pin_edges / edges if edges else 0.0
            rows.append((f"{macro.removesuffix('.u_macro')} {pin}", f"{access:.3f}", f"{edge_duty:.3f}",
                         f"{before[macro] * old_edges / sum(old):.2f}" if sum(old) else "n/a",
                         f"{after[macro] * share:.2f}" if edges else f"{after[macro] / len(entries):.2f}"))
    header = ("macro clock pin", "access duty", "edge duty", "before, mW", "after, mW")
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    print(f"\nmacros: {sum(before.values()):.2f} mW before, {sum(after.values()):.2f} mW after")


if __name__ == "__main__":
    main()
