import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "dbe_slice_tb"
CASES = ("tests/cases/bench", "tests/cases/latency")


def build(tree, threads, extra=()):
    files = sorted((tree / "tb" / "cells").glob("*.v")) + sorted((tree / "rtl" / "macros").glob("*.v"))
    files += sorted((tree / "rtl").glob("*.sv")) + sorted((tree / "tb").glob("*.sv")) + list(extra)
    includes = [f"-I{tree / folder}" for folder in CASES]
    command = ["verilator", "--binary", "--timing", "-j", threads, "-Wno-fatal", *includes,
               "--top-module", TOP, "--Mdir", str(tree / "obj"), "-o", "sim", *map(str, files)]
    with open(tree / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise RuntimeError(f"the bench does not build, see {tree / 'build.log'}")


def first_failure(tree, runs, period):
    """The first run that does not end in BENCH PASS at the core period, or None when all pass. A run that hangs
    fails."""
    for run in runs:
        name = run.replace('+', '').replace(' ', '_').replace('=', '-')
        log = tree / f"{name}_{period}.log"
        try:
            result = subprocess.run([str(tree / "obj" / "sim"), *shlex.split(run), f"+period_ns={period}"], cwd=tree,
                                    capture_output=True, text=True, timeout=600)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = "no verdict in 600 s"
        log.write_text(output)
        verdicts = [line for line in output.splitlines() if line.startswith("BENCH ")]
        if verdicts != ["BENCH PASS"]:
            return run
    return None


def copy_of(sources, tree, fault=None):
    shutil.rmtree(tree, ignore_errors=True)
    for folder in ("rtl", "tb") + CASES:
        shutil.copytree(sources / folder, tree / folder, ignore=shutil.ignore_patterns("__pycache__"))
    if fault is not None:
        subprocess.run(["patch", "-p1", "-d", str(tree), "--batch", "--forward", "--fuzz=0", "-i",
                        str(fault.resolve())], check=True, capture_output=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="the design JSON, whose bench runs are taken")
    parser.add_argument("sources", type=Path, help="the checkout whose rtl/, tb/ and bench cases the faults apply to")
    parser.add_argument("faults", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--period", action="append", default=[],
                        help="core period in ns, once for each speed grade to run (default 1.0)")
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    threads = os.environ.get("THREADS", "4")
    periods = arguments.period or ["1.0"]

    # The bench must pass on the sources as they are, or a fault that it catches proves nothing
    try:
        runs = json.loads(arguments.design.read_text())["bench"]["plusargs"]
        faults = sorted(arguments.faults.glob("*.patch"))
        if not faults:
            raise RuntimeError(f"no fault in {arguments.faults}")
        copy_of(arguments.sources, work / "none")
        build(work / "none", threads)
        for period in periods:
            failed = first_failure(work / "none", runs, period)
            if failed:
                raise RuntimeError(f"the bench fails without a fault at {period} ns, in {failed}")

        # FAULTS
        missed = []
        for fault in faults:
            tree = work / fault.stem
            copy_of(arguments.sources, tree, fault)
            build(tree, threads)
            results = []
            for period in periods:
                failed = first_failure(tree, runs, period)
                results.append(f"at {period} ns {'caught by ' + failed if failed else 'missed'}")
                if not failed:
                    missed.append(f"{fault.stem} at {period} ns")
            print(f"{fault.stem}: {', '.join(results)}", flush=True)
    except (OSError, KeyError, ValueError, RuntimeError, subprocess.SubprocessError) as error:
        print(f"bench faults: cannot run ({error}): FAIL")
        sys.exit(1)

    checked = len(faults) * len(periods)
    verdict = "FAIL" if missed else "PASS"
    print(f"bench faults: {checked - len(missed)} of {checked} caught at {', '.join(periods)} ns: {verdict}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
