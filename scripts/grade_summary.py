import argparse
import collections
import csv
import re
import sys

MARGINS = (25.0, 50.0)   # ps of setup slack, the near misses counted beside the failing endpoints
WORST = 20

PATH_COLUMNS = {"group", "slack_ps", "required_ps", "arrival_ps", "startpoint", "endpoint", "start_kind", "end_kind",
                "cells", "cell_ps", "wire_ps", "input_ps", "launch_ps", "capture_ps", "crpr_ps", "setup_ps", "edge_ps"}
GROUP_COLUMNS = {"group", "worst_slack_ps"}
REGISTER_COLUMNS = {"register", "master", "scan_group"}
SCAN_COLUMNS = {"scan_group", "branches", "chains_total", "chain_max_length"}
GROUP_ORDER = ["core_clk", "adca_clk", "adcb_clk", "link_clk", "crossings", "resets"]

# STAGES
# Register name without bit indices and cell suffix, the stage of the RTL that it closes, and whether the reference
# model fixes that stage cycle by cycle (loop), the SDF feedback closes it through a delay line of fixed length
# (feedback), or it may take pipeline latency (feed-forward). The first match counts.
STAGES = [
    (r"u_correct_[ab]\.(bandwidth|skew)_(high|low)", "correction, coefficient products", "loop"),
    (r"u_correct_[ab]\.(out_y1|corrected_high|corrected_low|frame_clipped)", "correction, corrected sum", "loop"),
    (r"u_correct_[ab]\.(first|second)_(part|derivative)", "correction, FIR adder trees", "feed-forward"),
    (r"u_correct_[ab]\.(unbiased\d|gain_(high|low)\d|level_marks|level_history|history)",
     "correction, offset and gain", "feed-forward"),
    (r"u_correct_[ab]\..*", "correction, frame flags", "feed-forward"),
    (r"u_estimate_\w+\.(y[01]_last|y[01]_before|real_\w+|base_[ab]_reg|base_valid_reg)", "estimator, notch",
     "loop"),
    (r"u_estimate_\w+\.(square_[ab]|square_valid)", "estimator, squares", "loop"),
    (r"u_estimate_\w+\.(term|term_valid)", "estimator, difference", "loop"),
    (r"u_estimate_\w+\.(acc|hi|lo)", "estimator, integrator", "loop"),
    (r"u_estimate_\w+\.coef", "estimator, step", "loop"),
    (r"u_fft\.\w+\.u_twiddle(_\d)?\.(real|imag)_(high|low)", "FFT, twiddle partial products", "feed-forward"),
    (r"u_fft\.\w+\.u_twiddle(_\d)?\.(rounded_(re|im)|clipped)", "FFT, twiddle rounded sums", "feed-forward"),
    (r"u_fft\.u_twiddle_\w+\..*", "FFT, twiddle tables", "feed-forward"),
    (r"u_fft\.\w+\.u_(first_\d|second_\d|butterfly)\.write_(re|im)", "FFT, butterfly into its delay", "feedback"),
    (r"u_fft\.\w+\.u_(first_\d|second_\d|butterfly)\..*", "FFT, butterfly outputs", "feed-forward"),
    (r"u_fft\.\w+\.u_\w+_delay\..*", "FFT, delay lines", "feed-forward"),
    (r"u_fft\..*", "FFT, control and marks", "loop"),
    (r"u_real_split\.out_\w+", "real split, sums", "feed-forward"),
    (r"u_real_split\..*", "real split, control", "loop"),
    (r"u_sideband_sep\.u_(usb|lsb)\.(re|im)_(high|low)", "separation, partial products", "feed-forward"),
    (r"u_sideband_sep\.u_(usb|lsb)\..*", "separation, sums and saturation", "feed-forward"),
    (r"u_sideband_sep\.(weights|\w+_delay|\w+_q)", "separation, operands", "feed-forward"),
    (r"u_sideband_sep\..*", "separation, control", "loop"),
    (r"u_power_integ\.u_(usb|lsb)_power\..*", "integration, power", "feed-forward"),
    (r"u_power_integ\.(usb|lsb)_term", "integration, shifted term", "feed-forward"),
    (r"u_power_integ\.((usb|lsb)_old|g_bank\.u_(usb|lsb)\..*)", "integration, saturating accumulate", "loop"),
    (r"u_power_integ\..*", "integration, control", "loop"),
    (r"u_link\..*", "link", "loop"),
    (r"u_(stream_align|frame_ctrl|adc[ab]_rx|raw_capture|\w+_reset)\..*", "control", "loop"),
]
CLASSES = ["loop", "feedback", "feed-forward"]


def read_table(path, columns):
    with open(path, newline="") as file:
        lines = [line for line in file if not line.startswith("#")]
    header, *rows = csv.reader(lines, delimiter="\t", quoting=csv.QUOTE_NONE)
    if missing := columns - set(header):
        raise ValueError(f"{path} lacks the columns {', '.join(sorted(missing))}")
    for number, fields in enumerate(rows, 2):
        if len(fields) != len(header):
            raise ValueError(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
    return [dict(zip(header, fields)) for fields in rows]


def register_of(pin):
    """u_fft.u_cross.u_twiddle.real_low for u_fft.u_cross.u_twiddle.real_low[3]$_DFF_P_/D."""
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$.*$", "", name)
    name = name.replace("\\", "")
    return re.sub(r"\[\d+\]", "", name)


def unit_of(name):
    """The instance under dbe_slice that holds a register, macro or pin."""
    first = name.replace("\\", "").split(".", 1)[0].split("/", 1)[0]
    if first.startswith("spare_"):
        return "spare cells"
    return first if first.startswith("u_") else "top"


def stage_of(pin):
    register = register_of(pin)
    for pattern, stage, kind in STAGES:
        if re.fullmatch(pattern, register):
            return stage, kind
    raise ValueError(f"no stage of the RTL matches {pin}")


def path_class(path):
    start, end = path["start_kind"], path["end_kind"]
    if start == "port" or end == "port":
        return "port"
    if end == "gate":
        return "clock-gate enable"
    if start == "macro":
        return "macro read to register"
    if end == "macro":
        return "register to macro pin"
    if unit_of(path["startpoint"]) == unit_of(path["endpoint"]):
        return "register to register, inside a unit"
    return "register to register, across units"


def endpoint_unit(path):
    return "ports" if path["end_kind"] == "port" else unit_of(path["endpoint"])


def start_unit(path):
    """The unit of the startpoint, with the core's copy of the configuration apart from the rest of the link."""
    if path["start_kind"] == "port":
        return "ports"
    if register_of(path["startpoint"]) == "u_link.u_cfg.core_settings":
        return "configuration"
    return unit_of(path["startpoint"])


def read_run(folder):
    paths = read_table(f"{folder}/paths.tsv", PATH_COLUMNS)
    for path in paths:
        for column in ("slack_ps", "required_ps", "arrival_ps", "cell_ps", "wire_ps", "input_ps", "launch_ps",
                       "capture_ps", "crpr_ps", "setup_ps", "edge_ps"):
            path[column] = float(path[column])
        path["skew_ps"] = path["launch_ps"] - path["capture_ps"] - path["crpr_ps"]
        path["uncertainty_ps"] = path["edge_ps"] + path["capture_ps"] + path["crpr_ps"] - path["setup_ps"] \
            - path["required_ps"]
        path["cells"] = int(path["cells"])
        if path["end_kind"] == "port":
            path["stage"], path["loop"] = "ports", "feed-forward"
        else:
            path["stage"], path["loop"] = stage_of(path["endpoint"])
        path["class"] = path_class(path)
    groups = read_table(f"{folder}/groups.tsv", GROUP_COLUMNS)
    return paths, {group["group"]: float(group["worst_slack_ps"]) for group in groups}


def tally(paths, key):
    counts = collections.OrderedDict()
    for path in sorted(paths, key=lambda path: path["slack_ps"]):
        entry = counts.setdefault(key(path), {"failing": 0, "tns": 0.0, "worst": path["slack_ps"],
                                              **{margin: 0 for margin in MARGINS}})
        if path["slack_ps"] < 0:
            entry["failing"] += 1
            entry["tns"] += path["slack_ps"]
        for margin in MARGINS:
            if path["slack_ps"] < margin:
                entry[margin] += 1
    return counts


def write_groups(path, runs, source):
    with open(path, "w") as file:
        file.write(f"# Written by scripts/grade_summary.py from {source}\n")
        file.write("run\tgroup\tworst_slack_ps\ttns_ps\tfailing\t"
                   + "\t".join(f"below_{margin:.0f}ps" for margin in MARGINS) + "\n")
        for name, (paths, worst) in runs.items():
            counts = tally(paths, lambda path: path["group"])
            for group in GROUP_ORDER + sorted(set(worst) - set(GROUP_ORDER)):
                if group not in worst:
                    continue
                entry = counts.get(group, {"failing": 0, "tns": 0.0, **{margin: 0 for margin in MARGINS}})
                file.write(f"{name}\t{group}\t{worst[group]:.1f}\t{entry['tns']:.1f}\t{entry['failing']}\t"
                           + "\t".join(str(entry[margin]) for margin in MARGINS) + "\n")


def write_endpoints(path, runs, source):
    with open(path, "w") as file:
        file.write(f"# Written by scripts/grade_summary.py from {source}\n")
        file.write("run\tunit\tstage\tloop\tpath_class\tstart_unit\tworst_slack_ps\ttns_ps\tfailing\t"
                   + "\t".join(f"below_{margin:.0f}ps" for margin in MARGINS) + "\n")
        for name, (paths, _) in runs.items():
            near = [path for path in paths if path["slack_ps"] < max(MARGINS)]
            counts = tally(near, lambda path: (endpoint_unit(path), path["stage"], path["loop"], path["class"],
                                               start_unit(path)))
            for (unit, stage, kind, kind_of_path, start), entry in sorted(counts.items()):
                file.write(f"{name}\t{unit}\t{stage}\t{kind}\t{kind_of_path}\t{start}\t{entry['worst']:.1f}\t"
                           f"{entry['tns']:.1f}\t{entry['failing']}\t"
                           + "\t".join(str(entry[margin]) for margin in MARGINS) + "\n")


def write_worst(path, name, paths, source):
    columns = ["slack_ps", "startpoint", "endpoint", "stage", "loop", "cells", "cell_ps", "wire_ps", "input_ps",
               "launch_ps", "capture_ps", "skew_ps", "uncertainty_ps", "setup_ps", "arrival_ps", "required_ps"]
    with open(path, "w") as file:
        file.write(f"# Written by scripts/grade_summary.py from {source}, run {name}\n")
        file.write("\t".join(columns) + "\n")
        for entry in sorted(paths, key=lambda path: path["slack_ps"])[:WORST]:
            file.write("\t".join(f"{entry[column]:.1f}" if isinstance(entry[column], float) else str(entry[column])
                                 for column in columns) + "\n")


def write_cells(path, folders, source):
    with open(path, "w") as file:
        file.write(f"# Written by scripts/grade_summary.py from {source}\n")
        file.write("run\tcells\tregisters\tbuffers\tcell_area_um2\tmacros\tmacro_area_um2\tutilization_pct\t"
                   "lvt\trvt\tslvt\tslvt_pct\n")
        for name, folder in folders.items():
            core = float(read_table(f"{folder}/design.tsv", {"core_area_um2"})[0]["core_area_um2"])
            count = collections.Counter()
            area = collections.Counter()
            for entry in read_table(f"{folder}/cells.tsv", {"master", "count", "area_um2", "macro"}):
                master, number = entry["master"], int(entry["count"])
                if master.startswith(("FILLER", "DECAP")):
                    continue
                kind = "macro" if entry["macro"] == "1" else "tap" if master.startswith("TAPCELL") else "cell"
                count[kind] += number
                area[kind] += number * float(entry["area_um2"])
                if kind != "cell":
                    continue
                vt = master.rsplit("_", 1)[1]
                count[vt] += number
                if re.match(r"(DFF|SDF)", master):
                    count["registers"] += number
                if re.match(r"(BUF|INV|HB)", master):
                    count["buffers"] += number
            utilization = 100 * sum(area.values()) / core
            file.write(f"{name}\t{count['cell']}\t{count['registers']}\t{count['buffers']}\t{area['cell']:.1f}\t"
                       f"{count['macro']}\t{area['macro']:.1f}\t{utilization:.1f}\t{count['L']}\t{count['R']}\t"
                       f"{count['SL']}\t{100 * count['SL'] / count['cell']:.1f}\n")


def chains_of(sizes, total):
    """The chains of each scan group, as the stitching shares them: one each, then one at a time to the longest."""
    chains = {group: 1 for group in sizes}
    for _ in range(total - len(sizes)):
        longest = max(sizes, key=lambda group: sizes[group] / chains[group])
        chains[longest] += 1
    return chains


def write_registers(path, folder, source):
    registers = read_table(f"{folder}/registers.tsv", REGISTER_COLUMNS)
    scan = read_table(f"{folder}/scan_groups.tsv", SCAN_COLUMNS)
    by_unit = collections.Counter(unit_of(register["register"]) for register in registers)
    unit_groups = collections.defaultdict(collections.Counter)
    for register in registers:
        unit_groups[unit_of(register["register"])][register["scan_group"]] += 1
    sizes = {entry["scan_group"]: 0 for entry in scan}
    for register in registers:
        if register["scan_group"] in sizes:
            sizes[register["scan_group"]] += 1
    total = int(scan[0]["chains_total"])
    longest = int(scan[0]["chain_max_length"])
    chains = chains_of(sizes, total)
    with open(path, "w") as file:
        file.write(f"# Written by scripts/grade_summary.py from {source}\n")
        file.write("unit\tregisters\tscan_groups\n")
        for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
            groups = ",".join(f"{group}:{number}" for group, number in sorted(unit_groups[unit].items()))
            file.write(f"{unit}\t{count}\t{groups}\n")
        file.write("\nscan_group\tbranches\tflops\tchains\tlongest_chain\tchain_limit\troom\n")
        for entry in scan:
            group = entry["scan_group"]
            size = sizes[group]
            file.write(f"{group}\t{entry['branches']}\t{size}\t{chains[group]}\t{-(-size // chains[group])}\t"
                       f"{longest}\t{chains[group] * longest - size}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="output prefix, such as runs/grade1100")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="a folder written by scripts/grade_paths.tcl, under the name that the tables give it")
    parser.add_argument("--worst", action="append", required=True, help="a run whose worst paths are listed")
    parser.add_argument("--registers", required=True, help="the run whose registers are counted")
    parser.add_argument("--source", required=True, help="what the tables were written from, for their first line")
    args = parser.parse_args()

    folders = dict(entry.split("=", 1) for entry in args.run)
    runs = {name: read_run(folder) for name, folder in folders.items()}
    for name in [*args.worst, args.registers]:
        if name not in runs:
            sys.exit(f"grade summary: no run named {name}")

    write_groups(f"{args.prefix}_groups.tsv", runs, args.source)
    write_endpoints(f"{args.prefix}_endpoints.tsv", runs, args.source)
    for name in args.worst:
        write_worst(f"{args.prefix}_worst_{name}.tsv", name, runs[name][0], args.source)
    write_registers(f"{args.prefix}_registers.tsv", folders[args.registers], args.source)
    write_cells(f"{args.prefix}_cells.tsv", folders, args.source)

    for name, (paths, worst) in runs.items():
        failing = [path for path in paths if path["slack_ps"] < 0]
        split = collections.Counter(path["loop"] for path in failing)
        negative = collections.Counter()
        for path in failing:
            negative[path["loop"]] += path["slack_ps"]
        print(f"grade summary: {name}: worst {min(worst.values()):.1f} ps, {len(failing)} failing endpoints, "
              + ", ".join(f"{kind} {split[kind]} ({negative[kind]:.0f} ps)" for kind in CLASSES))


if __name__ == "__main__":
    main()
