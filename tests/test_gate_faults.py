"""Mutants 21 and 28 of the sign-off draw keep IF-B's write branch clocked while its FIFO is empty, which changes
nothing at the ports. Each fault is planted in a copy of the sources, the bench is built with a probe on the write
branch clock of both ADC ports, and the idle run must show that branch's edges inside its idle window. Without a
fault the bench must pass and neither branch may pass an edge in that window."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from test_flag_faults import build, copy_of, first_failure

ROOT = Path(__file__).resolve().parent.parent
PROBE = ROOT / "tests" / "write_clock_probe.sv"
BRANCHES = {"u_adca_rx": "IF-A", "u_adcb_rx": "IF-B"}
WINDOW = ("idle_start_ns", "idle_end_ns")
PROBE_NAME = r"\S*\.(u_adc[ab]_rx)\.u_write_clock_probe"


def idle_edges(tree, period):
    """The idle window, whether the run passed, and the rising edges of each write branch before and inside it."""
    log = tree / f"idle_edges_{period}.log"
    try:
        result = subprocess.run([str(tree / "obj" / "sim"), "+test=idle", f"+period_ns={period}", "+write_edges"],
                                cwd=tree, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise RuntimeError("the idle run gave no verdict in 300 s")
    log.write_text(result.stdout + result.stderr)

    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", result.stdout, re.M))
    start, end = (figures.get(name) for name in WINDOW)
    if start is None or end is None or int(end) <= int(start):
        raise RuntimeError(f"the idle run gave no window, see {log}")
    start, end = int(start), int(end)
    probes = re.findall(rf"^WRITE_PROBE {PROBE_NAME}$", result.stdout, re.M)
    if sorted(probes) != sorted(BRANCHES):
        raise RuntimeError(f"the probe is not on both write branches, see {log}")

    # EDGES
    before = dict.fromkeys(BRANCHES, 0)
    inside = dict.fromkeys(BRANCHES, 0)
    for branch, time in re.findall(rf"^WRITE_EDGE {PROBE_NAME} (\S+)$", result.stdout, re.M):
        if float(time) < start:
            before[branch] += 1
        elif float(time) <= end:
            inside[branch] += 1
    passed = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")] == ["BENCH PASS"]
    return (start, end), passed, before, inside


def edges(counts):
    return ", ".join(f"{BRANCHES[branch]} {count}" for branch, count in counts.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="the design JSON, whose bench runs the clean sources must pass")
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
        runs = json.loads(arguments.design.read_text())["bench"]["plusargs"]
        faults = sorted(arguments.faults.glob("*.patch"))
        if not faults:
            raise RuntimeError(f"no fault in {arguments.faults}")
        copy_of(arguments.sources, work / "none")
        build(work / "none", threads, [PROBE])
    except errors as error:
        print(f"gate faults: cannot run ({error}): FAIL")
        sys.exit(1)

    # CLEAN SOURCES
    # Each branch must also run after the reset, before the window, or a quiet window could be a probe that sees
    # nothing
    missed = 0
    for period in periods:
        try:
            failed = first_failure(work / "none", runs, period)
            (start, end), passed, before, inside = idle_edges(work / "none", period)
            good = not failed and passed and all(before.values()) and not any(inside.values())
            detail = (f"bench {'fails in ' + failed if failed else 'passes'}, window {start} to {end} ns, write "
                      f"edges {edges(inside)} in it, {edges(before)} before it")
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
                    (start, end), passed, before, inside = idle_edges(tree, period)
                    good = any(inside.values())
                    detail = (f"window {start} to {end} ns, write edges {edges(inside)} in it, idle run "
                              f"{'passes' if passed else 'fails'}")
            except errors as error:
                good, detail = False, f"cannot run ({error})"
            print(f"{'ok  ' if good else 'MISS'} {fault.stem} at {period} ns: {detail}", flush=True)
            missed += not good

    checked = (len(faults) + 1) * len(periods)
    verdict = "FAIL" if missed else "PASS"
    print(f"gate faults: {checked - missed} of {checked} cases hold at {', '.join(periods)} ns: {verdict}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
