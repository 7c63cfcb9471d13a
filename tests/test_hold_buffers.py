"""The hold buffer check must fail on a database padded with large hold buffers, and on a missing database."""
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def layout(script, **variables):
    return subprocess.run([*shlex.split(os.environ["LAYOUT_RUN"]), str(script)], env=dict(os.environ, **variables),
                          capture_output=True, text=True)


def main():
    good, build = Path(sys.argv[1]), Path(sys.argv[2])
    build.mkdir(parents=True, exist_ok=True)
    check = ROOT / "scripts" / "hold_buffers.tcl"
    failed = 0

    padded = build / "padded.odb"
    made = layout(ROOT / "tests" / "hold_padding.tcl", GOOD_DB=str(good), BAD_DB=str(padded))
    run = layout(check, HOLD_DB=str(padded), HOLD_LIST=str(build / "padded.tsv"))
    last = next((line for line in reversed(run.stdout.splitlines()) if line.startswith("hold buffers:")), "no summary")
    caught = made.returncode == 0 and run.returncode != 0 and last.endswith("FAIL")
    print(f"{'ok  ' if caught else 'MISS'} 3,500 large hold buffers: {last}")
    failed += not caught

    run = layout(check, HOLD_DB=str(build / "missing.odb"), HOLD_LIST=str(build / "missing.tsv"))
    caught = run.returncode != 0 and re.search(r"^hold buffers: no database .*: FAIL$", run.stdout, re.M) is not None
    print(f"{'ok  ' if caught else 'MISS'} missing database: exit {run.returncode}")
    failed += not caught

    print(f"hold buffer tests: {2 - failed} of 2 bad inputs fail")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
