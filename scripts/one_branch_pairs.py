"""Join the one-branch hold pairs of a layout with the same pairs on an earlier release's layout."""
import argparse
import csv
import re
import statistics
import sys
from collections import Counter

SKEW_BINS = [(None, 0), (0, 5), (5, 10), (10, 15), (15, 20), (20, 30), (30, None)]


def read_table(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def unit_of(launch, capture):
    if re.match(r"u_fft\.u_lane_\w+\.u_\w+_delay\.g_chain\.", capture):
        return "FFT delay lines"
    if capture.startswith("u_fft.u_control.") and re.search(r"_line\[", capture):
        return "FFT control lines"
    if re.match(r"u_sideband_sep\.\w+_delay\[", capture):
        return "sideband delays"
    return "other, " + ".".join(capture.split(".")[:1])


def tree_skew(row, corner):
    """Capture against launch, both late, as the clock tree check reads arrivals."""
    if row[f"capture_{corner}"] == "-":
        return "-"
    return f"{float(row[f'capture_{corner}']) - float(row[f'launch_late_{corner}']):.2f}"


def cells(field):
    return [] if field in ("", "-") else field.split(",")


def bin_label(low, high):
    if low is None:
        return f"{high} ps or less"
    if high is None:
        return f"over {low} ps"
    return f"over {low} to {high} ps"


def skew_bin(field):
    if field in ("", "-"):
        return "-"
    skew = float(field)
    for low, high in SKEW_BINS:
        if (low is None or skew > low) and (high is None or skew <= high):
            return bin_label(low, high)
    raise ValueError(field)


def before_status(row, before, causes):
    """How the pair fared on the earlier layout: a buffered scan hop into the same SI pin comes first, then the
    hold buffers on the same D path, by their cause there."""
    if before is None or before["launch_leaf"] == "-":
        return "not in the earlier layout", False
    if before["scan_from"] == row["launch"]:
        hop = cells(before["scan_hold"])
        if hop:
            hop_causes = sorted({causes.get(cell, "not listed") for cell in hop})
            return "buffered scan hop into the same SI (" + ", ".join(hop_causes) + ")", "scan chain" in hop_causes
    on_path = cells(before["path_hold"])
    if on_path:
        path_causes = sorted({causes.get(cell, "not listed") for cell in on_path})
        return "D path buffered (" + ", ".join(path_causes) + ")", "scan chain" in path_causes
    return "no hold buffer on the pair", False


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print(title)
    for line in [header, *rows]:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", help="pairs of the layout under study (one_branch_pairs.tcl)")
    parser.add_argument("before", help="the same pairs read on the earlier layout")
    parser.add_argument("before_list", help="hold buffer list of the earlier layout")
    parser.add_argument("out", help="joined table")
    parser.add_argument("--source", default="", help="what the table was written from, for its first line")
    args = parser.parse_args()

    pairs = read_table(args.pairs)
    before = {row["buffer"]: row for row in read_table(args.before)}
    causes = {row["buffer"]: row["cause"] for row in read_table(args.before_list)}
    faults = []
    if not pairs:
        faults.append(f"{args.pairs} lists no pair")
    for row in pairs:
        if row["launch_leaf"] == "-" or row["skew_ff"] == "-" or row["skew_ss"] == "-":
            faults.append(f"{row['buffer']}: no leaf or hold path on the layout under study")
        elif row["buffer"] not in cells(row["path_hold"]):
            faults.append(f"{row['buffer']}: not found on the D path of {row['launch']} to {row['capture']}")
        if row["buffer"] not in before:
            faults.append(f"{row['buffer']}: missing from {args.before}")
    if faults:
        for fault in faults[:20]:
            print(f"one-branch pairs: {fault}")
        print(f"one-branch pairs: {len(faults)} faults in the tables: FAIL")
        sys.exit(1)

    joined = []
    for row in pairs:
        old = before[row["buffer"]]
        status, accounting = before_status(row, old, causes)
        joined.append({
            "buffer": row["buffer"], "mode": row["mode"], "unit": unit_of(row["launch"], row["capture"]),
            "launch": row["launch"], "capture": row["capture"],
            "launch_cell": row["launch_cell"], "capture_cell": row["capture_cell"],
            "launch_leaf": row["launch_leaf"], "capture_leaf": row["capture_leaf"],
            "same_leaf": "yes" if row["launch_leaf"] == row["capture_leaf"] else "no",
            "through": "direct" if row["path_from"] == row["launch"] else "logic",
            "distance_um": row["distance_um"],
            "launch_ff": row["launch_ff"], "capture_ff": row["capture_ff"], "skew_ff": row["skew_ff"],
            "tree_skew_ff": tree_skew(row, "ff"),
            "launch_ss": row["launch_ss"], "capture_ss": row["capture_ss"], "skew_ss": row["skew_ss"],
            "tree_skew_ss": tree_skew(row, "ss"),
            "hold_cells": row["path_hold"],
            "before_launch_cell": old["launch_cell"],
            "before_same_leaf": "-" if old["launch_leaf"] == "-" else
                                ("yes" if old["launch_leaf"] == old["capture_leaf"] else "no"),
            "before_distance_um": old["distance_um"],
            "before_skew_ff": old["skew_ff"], "before_tree_skew_ff": tree_skew(old, "ff"),
            "before_skew_ss": old["skew_ss"],
            "before_scan_from": old["scan_from"], "before_hold_cells": old["path_hold"],
            "before": status, "accounting": "yes" if accounting else "no",
        })

    with open(args.out, "w", newline="") as handle:
        if args.source:
            handle.write(f"# Written by scripts/one_branch_pairs.py from {args.source}\n")
        writer = csv.DictWriter(handle, fieldnames=list(joined[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(joined)

    # UNITS
    by_unit = Counter(row["unit"] for row in joined)
    rows = []
    for unit, count in sorted(by_unit.items(), key=lambda item: (-item[1], item[0])):
        group = [row for row in joined if row["unit"] == unit]
        rows.append([unit, count, sum(row["mode"] == "shift" for row in group),
                     sum(row["same_leaf"] == "yes" for row in group),
                     f"{statistics.median(float(row['skew_ff']) for row in group):.1f}"])
    table("pairs by unit", ["unit", "buffers", "shift", "same leaf", "median skew FF"], rows)

    # SKEW
    rows = []
    for low, high in SKEW_BINS:
        label = bin_label(low, high)
        rows.append([label] + [sum(skew_bin(row[column]) == label for row in joined)
                               for column in ("skew_ff", "skew_ss", "tree_skew_ff", "before_skew_ff",
                                              "before_tree_skew_ff")])
    table("skew, capture later than launch, in the mode of need: as the hold check sees it (less the reconvergence "
          "credit) and as the tree gives it (both late)",
          ["skew", "hold FF", "hold SS", "tree FF", "hold FF, earlier", "tree FF, earlier"], rows)

    # LEAVES
    rows = []
    for same in ("yes", "no"):
        group = [row for row in joined if row["same_leaf"] == same]
        skews = [float(row["skew_ff"]) for row in group]
        distances = [float(row["distance_um"]) for row in group]
        before_distances = [float(row["before_distance_um"]) for row in group if row["before_distance_um"] != "-"]
        rows.append(["one leaf" if same == "yes" else "two leaves", len(group),
                     f"{min(skews):.1f} / {statistics.median(skews):.1f} / {max(skews):.1f}" if skews else "-",
                     f"{statistics.median(distances):.1f}" if distances else "-",
                     sum(row["before_same_leaf"] == "yes" for row in group),
                     f"{statistics.median(before_distances):.1f}" if before_distances else "-"])
    table("leaves", ["pair", "buffers", "hold skew FF min / median / max", "median distance um",
                     "one leaf, earlier", "median distance um, earlier"], rows)

    # FLOPS
    cells_seen = sorted({row["launch_cell"] for row in joined} | {row["before_launch_cell"] for row in joined})
    rows = [[cell, sum(row["launch_cell"] == cell for row in joined),
             sum(row["before_launch_cell"] == cell for row in joined)] for cell in cells_seen]
    table("launching flops", ["cell", "buffers", "same flops, earlier layout"], rows)

    # EARLIER LAYOUT
    rows = [[status, count, sum(row["accounting"] == "yes" for row in joined if row["before"] == status)]
            for status, count in Counter(row["before"] for row in joined).most_common()]
    table("the same pairs on the earlier layout", ["pair there", "buffers", "accounting"], rows)

    accounting = sum(row["accounting"] == "yes" for row in joined)
    delay = sum(row["unit"] == "FFT delay lines" for row in joined)
    two_leaves = sum(row["same_leaf"] == "no" for row in joined)
    print(f"one-branch pairs: {len(joined)} buffers, {delay} on FFT delay lines, {two_leaves} on pairs of two leaves, "
          f"{accounting} accounting ({100 * accounting / len(joined):.1f}%): PASS")


if __name__ == "__main__":
    main()
