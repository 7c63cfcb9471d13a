"""The reset check must fail on a copy of the RTL in which the link input's slot count has lost its reset."""
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATCH = ROOT / "tests" / "cases" / "reset_check" / "link_rx_count_without_reset.patch"


def main():
    build = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "checks" / "test_reset")
    copy = build / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    patched = subprocess.run(["patch", "-p1", "-i", str(PATCH)], cwd=copy, capture_output=True, text=True)
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "reset_check.py"), str(build / "run"),
                          "--rtl", str(copy / "rtl")], capture_output=True, text=True)
    lines = run.stdout.strip().splitlines()
    last = lines[-1] if lines else "no output"
    caught = (patched.returncode == 0 and run.returncode == 1 and last.endswith("FAIL")
              and any(re.match(r"unknown at \d+ ps during power-up: tready x", line) for line in lines))
    print(f"{'ok  ' if caught else 'MISS'} slot count of the link input without reset: {last}")
    sys.exit(0 if caught else 1)


if __name__ == "__main__":
    main()
