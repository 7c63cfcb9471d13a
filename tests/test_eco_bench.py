import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "dbe_slice_tb"


def build(tree, threads):
    files = sorted((tree / "tb" / "cells").glob("*.v")) + sorted((tree / "rtl" / "macros").glob("*.v"))
    files += sorted((tree / "rtl").glob("*.sv")) + sorted((tree / "tb").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "-j", threads, "-Wno-fatal", f"-I{tree / 'tests/cases/bench'}",
               "--top-module", TOP, "--Mdir", str(tree / "obj"), "-o", "sim", *map(str, files)]
    with open(tree / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise RuntimeError(f"the bench does not build, see {tree / 'build.log'}")


def first_failure(tree, runs):
    """The first run that does not end in BENCH PASS, or None when all pass. A run that hangs fails."""
    for run in runs:
        log = tree / f"{run.replace('+', '').replace(' ', '_').replace('=', '-')}.log"
        try:
            result = subprocess.run([str(tree / "obj" / "sim"), *shlex.split(run), "+period_ns=1.0"], cwd=tree,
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
    shutil.copytree(sources, tree, ignore=shutil.ignore_patterns("__pycache__"))
    if fault is not None:
        # git must not take the tree for part of an enclosing repository, whose root would anchor the paths
        environment = dict(os.environ, GIT_CEILING_DIRECTORIES=str(tree.resolve().parent))
        subprocess.run(["git", "apply", str(fault.resolve())], cwd=tree, env=environment, check=True,
                       capture_output=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="the design JSON, whose bench runs are taken")
    parser.add_argument("sources", type=Path, help="the patched sources that the faults apply to")
    parser.add_argument("faults", type=Path)
    parser.add_argument("work", type=Path)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    threads = os.environ.get("THREADS", "4")

    # The bench must pass on the sources as they are, or a fault that it catches proves nothing
    try:
        runs = json.loads(arguments.design.read_text())["bench"]["plusargs"]
        faults = sorted(arguments.faults.glob("*.patch"))
        if not faults:
            raise RuntimeError(f"no fault in {arguments.faults}")
        copy_of(arguments.sources, work / "none")
        build(work / "none", threads)
        failed = first_failure(work / "none", runs)
        if failed:
            raise RuntimeError(f"the bench fails without a fault, in {failed}")

        # FAULTS
        missed = []
        for fault in faults:
            tree = work / fault.stem
            copy_of(arguments.sources, tree, fault)
            build(tree, threads)
            failed = first_failure(tree, runs)
            print(f"{fault.stem}: {'caught by ' + failed if failed else 'missed'}", flush=True)
            if not failed:
                missed.append(fault.stem)
    except (OSError, KeyError, ValueError, RuntimeError, subprocess.SubprocessError) as error:
        print(f"bench faults: cannot run ({error}): FAIL")
        sys.exit(1)

    verdict = "FAIL" if missed else "PASS"
    print(f"bench faults: {len(faults) - len(missed)} of {len(faults)} caught: {verdict}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
