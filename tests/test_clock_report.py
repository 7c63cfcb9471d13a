"""The clock tree check must fail on a database without a tree, and on a tree with one register's clock delayed."""
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "clock_report.py"


def check(database, build):
    run = subprocess.run([sys.executable, str(CHECK), str(database), str(build)], capture_output=True, text=True)
    lines = run.stdout.strip().splitlines()
    return run.returncode, lines


def main():
    tree, placed, build = (Path(argument) for argument in sys.argv[1:4])
    build.mkdir(parents=True, exist_ok=True)
    failed = 0

    code, lines = check(placed, build / "placed")
    caught = code == 1 and lines and lines[-1].endswith("FAIL") and any("has no tree" in line for line in lines)
    print(f"{'ok  ' if caught else 'MISS'} database without a tree: {lines[-1] if lines else 'no output'}")
    failed += not caught

    delayed = build / "delayed.odb"
    environment = dict(os.environ, GOOD_DB=str(tree), BAD_DB=str(delayed))
    made = subprocess.run([*shlex.split(os.environ["LAYOUT_RUN"]), str(ROOT / "tests" / "clock_delay.tcl")],
                          env=environment, capture_output=True, text=True)
    code, lines = check(delayed, build / "delayed")
    caught = (made.returncode == 0 and code == 1
              and any(re.match(r"FAULT: skew of [\d.]+ ps \(core_clk, func, SS\)", line) for line in lines))
    print(f"{'ok  ' if caught else 'MISS'} one core_clk register behind eight buffers: "
          f"{next((line for line in lines if 'core_clk, func, SS' in line), lines[-1] if lines else 'no output')}")
    failed += not caught

    print(f"clock tree tests: {2 - failed} of 2 bad databases fail")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
