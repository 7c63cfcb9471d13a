"""A gated memory port must clock its macro in exactly the cycles that access it, and a clock gate must pass an
edge only where its enable is high. A gate held open or an enable raised costs power and changes nothing at the
ports, so the bench cannot see it. A probe bound into a bench build counts, in the workload run, each macro clock
pin's edges and accesses and each clock gate's edges and enable cycles, over the whole run and over the bench's
workload window. Those accesses and enable cycles must equal the clean sources' counts, which are committed for
each period in the fault folder (accesses_PERIOD.tsv, written by --write-reference)."""
import argparse
import os
import re
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

from test_flag_faults import build, copy_of

ROOT = Path(__file__).resolve().parent.parent
PROBE = ROOT / "tests" / "macro_clock_probe.sv"
MACRO_PINS = {"fakeram_256x64": ("clk",), "fakeregfile_128x64": ("rclk", "wclk"),
              "fakeregfile_32x46": ("rclk", "wclk")}
WRAPPER_GATES = {"fakeram_256x64": 3, "fakeregfile_128x64": 5}
WINDOW = ("workload_start_ns", "workload_end_ns")
TIMEOUT = 300
REFERENCE_HEADER = ("item", "group", "window", "whole_run")


@dataclass
class Pin:
    gated: bool
    edges: int
    accesses: int
    lone_edges: int        # edges in cycles without an access
    lone_accesses: int     # accesses in cycles without an edge


@dataclass
class Gate:
    group: str             # memory, register or root gate
    edges: int
    enables: int           # edges of the gate's clock with the enable latched high
    lone_edges: int        # edges in cycles without the enable
    lone_enables: int      # enable cycles without an edge


@dataclass
class Measure:
    window: tuple
    passed: bool
    cycles: int
    whole_run_cycles: int
    pins: dict
    whole_run: dict
    gates: dict
    whole_run_gates: dict


def workload(tree, period, name, window=None):
    """The bench's figures, whether it passed, the core cycles and the pins counted, over the window if given."""
    command = [str(tree / "obj" / "sim"), "+test=workload", f"+period_ns={period}", "+macro_edges"]
    if window:
        command += [f"+macro_start_ns={window[0]}", f"+macro_end_ns={window[1]}"]
    log = tree / f"workload_{name}_{period}.log"
    try:
        result = subprocess.run(command, cwd=tree, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"the workload run gave no verdict in {TIMEOUT} s")
    output = result.stdout + result.stderr
    log.write_text(output)

    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", output, re.M))
    passed = [line for line in output.splitlines() if line.startswith("BENCH ")] == ["BENCH PASS"]
    core = re.findall(r"^CORE_CYCLES (\S+) (\d+)$", output, re.M)
    if len(core) != 1:
        raise RuntimeError(f"the core clock probe printed no count, see {log}")
    prefix = core[0][0].rsplit(".", 1)[0] + "."

    # PINS
    # Every clock pin of every macro instance must have its count
    pins = {}
    for path, pin, gated, *counts in re.findall(r"^MACRO_PIN (\S+) (\w+) ([01]) (\d+) (\d+) (\d+) (\d+)$",
                                                output, re.M):
        wrapper = path.rsplit(".", 1)[0].removeprefix(prefix)
        pins[f"{wrapper}.u_macro.{pin}"] = Pin(gated == "1", *map(int, counts))
    instances = re.findall(r"^MACRO_INSTANCE (\S+) (\w+)$", output, re.M)
    if not instances:
        raise RuntimeError(f"the probe found no macro, see {log}")
    expected = {f"{path.rsplit('.', 1)[0].removeprefix(prefix)}.{pin}"
                for path, kind in instances for pin in MACRO_PINS[kind]}
    if set(pins) != expected:
        unprobed = ", ".join(sorted(expected - set(pins))) or "none"
        raise RuntimeError(f"the probe counts {len(pins)} pins where the {len(instances)} macros have "
                           f"{len(expected)} (unprobed: {unprobed}), see {log}")

    # GATES
    # A gate under a gated wrapper is a memory gate, one right under the top a root gate, any other a register gate
    gates = {}
    wrappers = {path.rsplit(".", 2)[0].removeprefix(prefix): kind for path, kind in instances}
    gated = {name.rsplit(".u_macro.", 1)[0] for name, pin in pins.items() if pin.gated}
    for path, *counts in re.findall(r"^CLOCK_GATE (\S+) (\d+) (\d+) (\d+) (\d+)$", output, re.M):
        name = path.rsplit(".", 1)[0].removeprefix(prefix)
        if name.split(".g_gated.")[0] in gated:
            group = "memory"
        elif "." not in name:
            group = "root"
        else:
            group = "register"
        gates[name] = Gate(group, *map(int, counts))
    for wrapper in sorted(gated):
        under = [name for name in gates if name.startswith(f"{wrapper}.g_gated.")]
        if len(under) != WRAPPER_GATES[wrappers[wrapper]]:
            raise RuntimeError(f"the probe counts {len(under)} clock gates in {wrapper}, which has "
                               f"{WRAPPER_GATES[wrappers[wrapper]]}, see {log}")
    if not any(gate.group == "register" for gate in gates.values()):
        raise RuntimeError(f"the probe found no register clock gate, see {log}")
    return figures, passed, int(core[0][1]), pins, gates


def measure(tree, period):
    """The whole run, then the same run over the workload window that the first one printed."""
    figures, passed, whole_run_cycles, whole_run, whole_run_gates = workload(tree, period, "run")
    start, end = (figures.get(name) for name in WINDOW)
    if start is None or end is None or int(end) <= int(start):
        raise RuntimeError(f"the workload run gave no window, see {tree / f'workload_run_{period}.log'}")
    window = (int(start), int(end))
    again, passed_again, cycles, pins, gates = workload(tree, period, "window", window)
    if again != figures:
        raise RuntimeError("the window run printed other figures than the run that gave the window")
    if not cycles:
        raise RuntimeError("the window holds no core cycle")
    return Measure(window, passed and passed_again, cycles, whole_run_cycles, pins, whole_run, gates,
                   whole_run_gates)


def mismatches(measured):
    """Gated pins whose edges and accesses differ, in total or cycle by cycle."""
    found = []
    for span, pins in (("window", measured.pins), ("whole run", measured.whole_run)):
        for name, pin in sorted(pins.items()):
            if pin.gated and (pin.edges != pin.accesses or pin.lone_edges or pin.lone_accesses):
                found.append(f"{name} {pin.edges} edges for {pin.accesses} accesses in the {span} ({pin.lone_edges} "
                             f"without an access, {pin.lone_accesses} accesses without an edge)")
    return found


def gate_mismatches(measured):
    """Clock gates whose edges and enable cycles differ, in total or cycle by cycle."""
    found = []
    for span, gates in (("window", measured.gates), ("whole run", measured.whole_run_gates)):
        for name, gate in sorted(gates.items()):
            if gate.edges != gate.enables or gate.lone_edges or gate.lone_enables:
                found.append(f"{name} ({gate.group} gate) {gate.edges} edges for {gate.enables} enable cycles in the "
                             f"{span} ({gate.lone_edges} without the enable, {gate.lone_enables} enable cycles "
                             f"without an edge)")
    return found


def reference_rows(measured):
    """Core cycles, each gated macro pin's accesses and each clock gate's enable cycles, in the window and the whole
    run. An enable raised only outside the window, as on an ADC write branch in idle, shows in the whole run."""
    rows = [("core_clk", "core cycles", measured.cycles, measured.whole_run_cycles)]
    rows += [(name, "accesses", pin.accesses, measured.whole_run[name].accesses)
             for name, pin in sorted(measured.pins.items()) if pin.gated]
    rows += [(name, f"{gate.group} gate enables", gate.enables, measured.whole_run_gates[name].enables)
             for name, gate in sorted(measured.gates.items())]
    return rows


def reference_command(periods):
    options = "".join(f" --period {period}" for period in periods)
    return f"python3 tests/test_macro_gates.py . tests/cases/macro_gates build/macro_gates{options} --write-reference"


def write_reference(measured, path, periods):
    lines = [f"# Generated from the clean sources by {reference_command(periods)}", "\t".join(REFERENCE_HEADER)]
    lines += ["\t".join(map(str, row)) for row in reference_rows(measured)]
    path.write_text("\n".join(lines) + "\n")


def read_reference(path):
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# Generated ") or tuple(lines[1].split("\t")) != REFERENCE_HEADER:
        raise RuntimeError(f"{path} has no generated header")
    reference = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.isdigit() for field in fields[2:]) or fields[0] in reference:
            raise RuntimeError(f"{path} line {number} does not parse: {line!r}")
        reference[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))
    return reference


def reference_differences(measured, path):
    """Counts that differ from the clean sources' counts in the reference."""
    reference = read_reference(path)
    measured_rows = {name: (group, *counts) for name, group, *counts in reference_rows(measured)}
    found = []
    for name in sorted(set(reference) | set(measured_rows)):
        if name not in reference:
            found.append(f"{name} is not in the reference")
        elif name not in measured_rows:
            found.append(f"{name} ({reference[name][0]}) is not counted")
        elif measured_rows[name][0] != reference[name][0]:
            found.append(f"{name} is a {measured_rows[name][0]} row, a {reference[name][0]} row in the reference")
        else:
            group = measured_rows[name][0]
            for span, count, expected in zip(("window", "whole run"), measured_rows[name][1:], reference[name][1:]):
                if count != expected:
                    found.append(f"{name} {group} {count} in the {span}, {expected} in the reference")
    return found


def write_table(measured, path):
    rows = [("pin", "edges", "accesses", "access_duty", "edge_duty")]
    for name, pin in sorted(measured.pins.items()):
        rows.append((name, str(pin.edges), str(pin.accesses), f"{pin.accesses / measured.cycles:.4f}",
                     f"{pin.edges / measured.cycles:.4f}"))
    path.write_text("".join("\t".join(row) + "\n" for row in rows))
    return rows


def print_table(period, measured, rows, path):
    start, end = measured.window
    print(f"\nmacro clock pins at {period} ns, workload window {start} to {end} ns, {measured.cycles} core cycles "
          f"({path}):")
    width = max(len(row[0]) for row in rows)
    for row in rows:
        gated = "gated" if row[0] != "pin" and measured.pins[row[0]].gated else ""
        print(f"  {row[0]:<{width}}  {gated:<5}  {row[1]:>6}  {row[2]:>8}  {row[3]:>11}  {row[4]:>9}")


def gate_summary(measured):
    groups = {}
    for gate in measured.gates.values():
        groups.setdefault(gate.group, []).append(gate)
    return ", ".join(f"{len(gates)} {group} gates ({sum(gate.enables > 0 for gate in gates)} open in the window)"
                     for group, gates in sorted(groups.items()))


def check(tree, period, reference):
    """The measure and every count that differs: macro pins, clock gates and the reference."""
    measured = measure(tree, period)
    return measured, {"pins": mismatches(measured), "gates": gate_mismatches(measured),
                      "reference": reference_differences(measured, reference) if reference else []}


def listed(found):
    return "".join(f"\n     {line}" for lines in found.values() for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", type=Path, help="the checkout whose rtl/, tb/ and bench cases the faults apply to")
    parser.add_argument("faults", type=Path, help="the fault patches and the reference counts")
    parser.add_argument("work", type=Path)
    parser.add_argument("--period", action="append", default=[],
                        help="core period in ns, once for each speed grade to run (default 1.0)")
    parser.add_argument("--write-reference", action="store_true",
                        help="write the clean sources' counts to the fault folder and run no fault")
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    threads = os.environ.get("THREADS", "4")
    periods = arguments.period or ["1.0"]
    errors = (OSError, KeyError, ValueError, RuntimeError, subprocess.SubprocessError)

    try:
        faults = sorted(arguments.faults.glob("*.patch"))
        if not faults:
            raise RuntimeError(f"no fault in {arguments.faults}")
        copy_of(arguments.sources, work / "none")
        build(work / "none", threads, [PROBE])
    except errors as error:
        print(f"macro gates: cannot run ({error}): FAIL")
        sys.exit(1)

    # CLEAN SOURCES
    # The reference is written only from a clean run that passes every other check
    missed = 0
    tables = []
    for period in periods:
        reference = arguments.faults / f"accesses_{period}.tsv"
        try:
            measured, found = check(work / "none", period, None if arguments.write_reference else reference)
            good = measured.passed and not any(found.values())
            gated = [pin for pin in measured.pins.values() if pin.gated]
            start, end = measured.window
            detail = (f"bench {'passes' if measured.passed else 'fails'}, window {start} to {end} ns, "
                      f"{len(gated)} gated pins of {len(measured.pins)}, "
                      f"{sum(pin.accesses > 0 for pin in gated)} of them accessed in the window and "
                      f"{sum(pin.accesses > 0 for pin in measured.whole_run.values() if pin.gated)} in the whole run, "
                      f"{gate_summary(measured)}")
            detail += listed(found) or ", edges equal to accesses and to enable cycles on each"
            if good and arguments.write_reference:
                write_reference(measured, reference, periods)
                detail += f", counts written to {reference}"
            elif good:
                detail += f", counts equal to {reference}"
            path = work / f"macro_pins_{period}.tsv"
            tables.append((period, measured, write_table(measured, path), path))
        except errors as error:
            good, detail = False, f"cannot run ({error})"
        print(f"{'ok  ' if good else 'MISS'} clean at {period} ns: {detail}", flush=True)
        missed += not good
    if arguments.write_reference:
        print(f"\nmacro gates: reference {'not ' if missed else ''}written: {'FAIL' if missed else 'PASS'}")
        sys.exit(1 if missed else 0)

    # FAULTS
    for fault in faults:
        tree = work / fault.stem
        unbuilt = None
        try:
            copy_of(arguments.sources, tree, fault)
            build(tree, threads, [PROBE])
        except errors as error:
            unbuilt = f"cannot run ({error})"
        for period in periods:
            try:
                if unbuilt:
                    good, detail = False, unbuilt
                else:
                    measured, found = check(tree, period, arguments.faults / f"accesses_{period}.tsv")
                    good = any(found.values())
                    detail = (f"bench {'passes' if measured.passed else 'fails'}, {len(found['pins'])} counts "
                              f"differ on gated pins, {len(found['gates'])} on clock gates and "
                              f"{len(found['reference'])} from the reference" + listed(found))
            except errors as error:
                good, detail = False, f"cannot run ({error})"
            print(f"{'ok  ' if good else 'MISS'} {fault.stem} at {period} ns: {detail}", flush=True)
            missed += not good

    for table in tables:
        print_table(*table)

    checked = (len(faults) + 1) * len(periods)
    verdict = "FAIL" if missed else "PASS"
    print(f"\nmacro gates: {checked - missed} of {checked} cases hold at {', '.join(periods)} ns: {verdict}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
