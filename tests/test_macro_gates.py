"""A gated memory port must clock its macro in exactly the cycles that access it. A gate held open costs power and
changes nothing at the ports, so the bench cannot see it. A probe bound into a bench build counts each macro clock
pin's edges and accesses in the workload run, over the whole run and over the bench's workload window, and every
pin's duty in the window is written to a table for each period."""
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
WINDOW = ("workload_start_ns", "workload_end_ns")
TIMEOUT = 300


@dataclass
class Pin:
    gated: bool
    edges: int
    accesses: int
    lone_edges: int        # edges in cycles without an access
    lone_accesses: int     # accesses in cycles without an edge


@dataclass
class Measure:
    window: tuple
    passed: bool
    cycles: int
    pins: dict
    whole_run: dict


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
    return figures, passed, int(core[0][1]), pins


def measure(tree, period):
    """The whole run, then the same run over the workload window that the first one printed."""
    figures, passed, _, whole_run = workload(tree, period, "run")
    start, end = (figures.get(name) for name in WINDOW)
    if start is None or end is None or int(end) <= int(start):
        raise RuntimeError(f"the workload run gave no window, see {tree / f'workload_run_{period}.log'}")
    window = (int(start), int(end))
    again, passed_again, cycles, pins = workload(tree, period, "window", window)
    if again != figures:
        raise RuntimeError("the window run printed other figures than the run that gave the window")
    if not cycles:
        raise RuntimeError("the window holds no core cycle")
    return Measure(window, passed and passed_again, cycles, pins, whole_run)


def mismatches(measured):
    """Gated pins whose edges and accesses differ, in total or cycle by cycle."""
    found = []
    for span, pins in (("window", measured.pins), ("whole run", measured.whole_run)):
        for name, pin in sorted(pins.items()):
            if pin.gated and (pin.edges != pin.accesses or pin.lone_edges or pin.lone_accesses):
                found.append(f"{name} {pin.edges} edges for {pin.accesses} accesses in the {span} ({pin.lone_edges} "
                             f"without an access, {pin.lone_accesses} accesses without an edge)")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", type=Path, help="the checkout whose rtl/, tb/ and bench cases the faults apply to")
    parser.add_argument("faults", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--period", action="append", default=[],
                        help="core period in ns, once for each speed grade to run (default 1.0)")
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
    missed = 0
    tables = []
    for period in periods:
        try:
            measured = measure(work / "none", period)
            found = mismatches(measured)
            good = measured.passed and not found
            gated = [pin for pin in measured.pins.values() if pin.gated]
            start, end = measured.window
            detail = (f"bench {'passes' if measured.passed else 'fails'}, window {start} to {end} ns, "
                      f"{len(gated)} gated pins of {len(measured.pins)}, "
                      f"{sum(pin.accesses > 0 for pin in gated)} of them accessed in the window and "
                      f"{sum(pin.accesses > 0 for pin in measured.whole_run.values() if pin.gated)} in the whole run")
            detail += "".join(f"\n     {line}" for line in found) or ", edges equal to accesses on each"
            path = work / f"macro_pins_{period}.tsv"
            tables.append((period, measured, write_table(measured, path), path))
        except errors as error:
            good, detail = False, f"cannot run ({error})"
        print(f"{'ok  ' if good else 'MISS'} clean at {period} ns: {detail}", flush=True)
        missed += not good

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
                    measured = measure(tree, period)
                    found = mismatches(measured)
                    good = bool(found)
                    detail = (f"bench {'passes' if measured.passed else 'fails'}, {len(found)} counts differ on "
                              f"gated pins" + "".join(f"\n     {line}" for line in found))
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
