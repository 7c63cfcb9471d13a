import argparse
import collections
import csv
import sys

LONG_HOP = 5.0   # um between flop centers, about the longest tenth of release 1.0's hops
CLASSES = ["same leaf, short", "same leaf, long", "same branch, short", "same branch, long",
           "cross-branch, short", "cross-branch, long", "head", "tail"]
HOP_COLUMNS = {"chain", "position", "from", "to", "distance_um", "from_tree", "to_tree", "from_branch", "to_branch",
               "from_leaf", "to_leaf", "hold_cells"}
HOLD_COLUMNS = {"buffer", "cell", "area_um2", "cause"}


def read_table(path, columns, empty=False):
    with open(path, newline="") as file:
        header, *lines = csv.reader(file, delimiter="\t", quoting=csv.QUOTE_NONE)
    if not lines and not empty:
        raise ValueError(f"{path} has no rows")
    if missing := columns - set(header):
        raise ValueError(f"{path} lacks the columns {', '.join(sorted(missing))}")
    for number, fields in enumerate(lines, 2):
        if len(fields) != len(header):
            raise ValueError(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
    return [dict(zip(header, fields)) for fields in lines]


def hop_class(hop):
    if hop["from"].startswith("scan_in"):
        return "head"
    if hop["to"].startswith("scan_out"):
        return "tail"
    if hop["from_leaf"] == hop["to_leaf"]:
        kind = "same leaf"
    elif hop["from_branch"] == hop["to_branch"]:
        kind = "same branch"
    else:
        kind = "cross-branch"
    return f"{kind}, {'long' if hop['distance'] > LONG_HOP else 'short'}"


def tree_name(mux):
    """core_clk for u_core_clock_mux.u_mux."""
    if mux.startswith("u_") and mux.endswith("_clock_mux.u_mux"):
        return mux[2:-len("_clock_mux.u_mux")] + "_clk"
    return mux


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hops", help="hop list of scan_hops.tcl")
    parser.add_argument("hold", help="hold buffer list of hold_buffers.tcl")
    parser.add_argument("--hop-buffer-limit", type=int, required=True, help="most hold buffers on scan hops")
    parser.add_argument("--all-buffer-limit", type=int, required=True, help="hold buffers in all must stay below")
    options = parser.parse_args()

    # INPUTS
    try:
        hops = read_table(options.hops, HOP_COLUMNS)
        hold = {row["buffer"]: row for row in read_table(options.hold, HOLD_COLUMNS, empty=True)}
        for hop in hops:
            hop["chain"] = int(hop["chain"])
            hop["distance"] = float(hop["distance_um"])
            hop["buffers"] = []
            for name in filter(None, hop["hold_cells"].split(",")):
                if name not in hold:
                    raise ValueError(f"{name} on the hop to {hop['to']} is not in the hold buffer list")
                if hold[name]["cause"] == "scan chain":
                    hop["buffers"].append(float(hold[name]["area_um2"]))
        for row in hold.values():
            float(row["area_um2"])
    except (OSError, ValueError, csv.Error) as error:
        print(f"scan hop buffers: cannot read the lists ({error}): FAIL")
        sys.exit(1)

    # CLASSES
    # A hop's buffers are those that the hold buffer check gives the scan chain cause
    totals = {name: collections.Counter() for name in CLASSES + ["all"]}
    for hop in hops:
        for name in (hop_class(hop), "all"):
            totals[name]["hops"] += 1
            totals[name]["with"] += bool(hop["buffers"])
            totals[name]["buffers"] += len(hop["buffers"])
            totals[name]["area"] += sum(hop["buffers"])
    scan_buffers = totals["all"]["buffers"]
    rows = [[name, f"{t['hops']:,}", f"{t['with']:,}", f"{t['buffers']:,}", f"{t['area']:.1f}",
             f"{t['buffers'] / t['hops'] if t['hops'] else 0:.3f}",
             f"{100 * t['buffers'] / scan_buffers if scan_buffers else 0:.1f}%"] for name, t in totals.items()]
    print(rst_table(["hop class", "hops", "with buffers", "hold buffers", "um2", "per hop", "of scan"], rows))
    print()

    # CHAINS
    chains = collections.defaultdict(list)
    for hop in hops:
        chains[hop["chain"]].append(hop)
    rows = []
    for index, chain in sorted(chains.items()):
        inner = [hop for hop in chain if hop_class(hop) not in ("head", "tail")]
        kinds = collections.Counter(hop_class(hop).split(",")[0] for hop in inner)
        trees = sorted({tree_name(hop[end]) for hop in chain for end in ("from_tree", "to_tree")} - {"port"})
        buffers = [area for hop in chain for area in hop["buffers"]]
        rows.append([index, "+".join(trees), f"{len(chain) - 1:,}", f"{kinds['cross-branch']:,}",
                     f"{kinds['same branch']:,}", f"{kinds['same leaf']:,}", f"{len(buffers):,}",
                     f"{sum(buffers):.1f}", f"{sum(hop['distance'] for hop in inner):,.0f}"])
    print(rst_table(["chain", "tree", "flops", "cross-branch", "same branch", "same leaf", "hold bufs", "um2",
                     "hop length um"], rows))
    print()

    # TARGETS
    all_buffers = len(hold)
    off_hops = sum(row["cause"] == "scan chain" for row in hold.values()) - scan_buffers
    if off_hops:
        print(f"scan hop buffers: {off_hops} buffers of the scan chain cause lie on no listed hop")
    passed = scan_buffers <= options.hop_buffer_limit and all_buffers < options.all_buffer_limit
    print(f"scan hop buffers: {scan_buffers:,} on {len(hops):,} scan hops (at most {options.hop_buffer_limit:,}), "
          f"{all_buffers:,} hold buffers in all (under {options.all_buffer_limit:,}): {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
