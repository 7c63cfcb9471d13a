"""The memory unit test must fail on each fault of tests/cases/memory, planted in a copy of the memory wrappers, and
pass on the copy without a fault. A patch may name, on a line "Expect: TEXT" above its diff, a message that the
failing run must print, such as that of the wrappers' own clock check."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ("rtl", "tb/cells", "tests/unit/memory", "tools/run_memory_unit.sh")
SUMMARY = re.compile(r"^memory unit: (\d+) of (\d+) runs pass: (PASS|FAIL)$", re.M)
TIMEOUT = 1800


def copy_of(tree, fault=None):
    shutil.rmtree(tree, ignore_errors=True)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, tree / name)
        else:
            (tree / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, tree / name)
    if fault is not None:
        result = subprocess.run(["patch", "-p1", "-d", str(tree), "--batch", "--forward", "--fuzz=0", "-i",
                                 str(fault.resolve())], capture_output=True, text=True)
        if result.returncode:
            raise RuntimeError(f"the patch does not apply: {result.stdout.strip()} {result.stderr.strip()}")


def run_unit(tree, build, threads):
    """The unit test's output and exit code on one tree."""
    environment = dict(os.environ, BUILD_DIR=str(build), THREADS=threads)
    try:
        result = subprocess.run(["bash", str(tree / "tools" / "run_memory_unit.sh")], cwd=tree, env=environment,
                                capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"no verdict in {TIMEOUT} s")
    output = result.stdout + result.stderr
    (build.parent / "unit.log").write_text(output)
    summary = SUMMARY.search(output)
    if summary is None:
        raise RuntimeError(f"no verdict, see {build.parent / 'unit.log'}")
    return output, result.returncode, summary


def fault_header(fault):
    lines = fault.read_text().splitlines()
    if not lines or not lines[0].startswith("Deliberate test fault"):
        raise RuntimeError("the patch does not start by calling itself a deliberate test fault")
    expected = [line[len("Expect:"):].strip() for line in lines[:3] if line.startswith("Expect:")]
    return expected[0] if expected else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("faults", type=Path, nargs="?", default=ROOT / "tests" / "cases" / "memory")
    parser.add_argument("work", type=Path, nargs="?", default=ROOT / "build" / "memory_faults")
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    threads = os.environ.get("THREADS", "2")
    errors = (OSError, RuntimeError, subprocess.SubprocessError)
    missed = 0

    faults = sorted(arguments.faults.glob("*.patch"))
    if not faults:
        print(f"memory faults: no fault in {arguments.faults}: FAIL")
        sys.exit(1)

    # CLEAN COPY
    try:
        copy_of(work / "none" / "src")
        output, code, summary = run_unit(work / "none" / "src", work / "none" / "build", threads)
        good = code == 0 and summary[3] == "PASS"
        detail = summary[0]
    except errors as error:
        good, detail = False, f"cannot run ({error})"
    print(f"{'ok  ' if good else 'MISS'} clean copy: {detail}", flush=True)
    missed += not good

    # FAULTS
    # A fault counts as caught when the test builds, runs and fails, and prints the expected message if one is named
    for fault in faults:
        tree = work / fault.stem
        try:
            expected = fault_header(fault)
            copy_of(tree / "src", fault)
            output, code, summary = run_unit(tree / "src", tree / "build", threads)
            failing = int(summary[2]) - int(summary[1])
            good = code != 0 and summary[3] == "FAIL" and (expected is None or expected in output)
            detail = f"{failing} of {summary[2]} runs fail"
            if expected is not None:
                detail += f", '{expected}' {'seen' if expected in output else 'not seen'}"
            first = next((line.strip() for line in output.splitlines() if "ERROR" in line or "Fatal" in line
                          or "fatal" in line), None)
            if first:
                detail += f"; first: {first}"
        except errors as error:
            good, detail = False, f"cannot run ({error})"
        print(f"{'ok  ' if good else 'MISS'} {fault.stem}: {detail}", flush=True)
        missed += not good

    checked = len(faults) + 1
    verdict = "FAIL" if missed else "PASS"
    print(f"memory faults: {checked - missed} of {checked} cases hold: {verdict}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
