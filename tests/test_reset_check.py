"""The reset check must fail on copies of the RTL in which the link input's slot count or the STATUS alarms have lost
their reset."""
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "reset_check"


def run_case(build, patch):
    copy = build / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    patched = subprocess.run(["patch", "-p1", "-i", str(patch)], cwd=copy, capture_output=True, text=True)
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "reset_check.py"), str(build / "run"),
                          "--rtl", str(copy / "rtl")], capture_output=True, text=True)
    lines = run.stdout.strip().splitlines()
    failed = patched.returncode == 0 and run.returncode == 1 and bool(lines) and lines[-1].endswith("FAIL")
    return failed, lines


# A link input that never leaves X stops tready at once
def slot_count_caught(lines):
    return any(re.match(r"unknown at \d+ ps during power-up: tready x", line) for line in lines)


# Alarms without reset stay unknown until a clear, which the sequence never writes, so every STATUS read shows them
def status_alarms_caught(lines):
    counts = [re.match(r"reset check: (\d+) STATUS reads of (\d+) requested, (\d+) with unknown bits$", line)
              for line in lines]
    counts = [match for match in counts if match]
    offenders = [line for line in lines if re.match(r"unknown STATUS bits at \d+ ps after power-up: 10 9 8$", line)]
    return bool(counts) and int(counts[-1][3]) > 0 and bool(offenders)


def main():
    build = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "checks" / "test_reset")
    cases = [
        ("link_rx_count_without_reset.patch", "slot count of the link input without reset", slot_count_caught),
        ("status_alarms_without_reset.patch", "STATUS alarm bits without reset", status_alarms_caught),
    ]
    missed = 0
    for patch, name, caught in cases:
        failed, lines = run_case(build / Path(patch).stem, CASES / patch)
        found = failed and caught(lines)
        missed += not found
        for line in lines:
            if re.match(r"unknown STATUS bits at|reset check: \d+ STATUS reads", line):
                print(f"     {line}")
        print(f"{'ok  ' if found else 'MISS'} {name}: {lines[-1] if lines else 'no output'}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
