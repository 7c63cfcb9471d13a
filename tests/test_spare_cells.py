import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "spare_cells.tcl"
LOOSE_REACH = "120"                     # um, six groups leave sites up to about 100 um away


def layout(script, **variables):
    return subprocess.run([*shlex.split(os.environ["LAYOUT_RUN"]), str(script)], env=dict(os.environ, **variables),
                          capture_output=True, text=True)


def check(database, listing, reach=LOOSE_REACH):
    run = layout(CHECK, SPARE_DB=str(database), SPARE_LIST=str(listing), SPARE_REACH=reach)
    lines = [line for line in run.stdout.splitlines() if line.startswith("spare cells")]
    verdict = next((line for line in reversed(lines) if line.startswith("spare cells:")), "no verdict")
    return run.returncode, lines, verdict


def main():
    base, build = Path(sys.argv[1]), Path(sys.argv[2])
    build.mkdir(parents=True, exist_ok=True)
    made = layout(ROOT / "tests" / "spare_cases.tcl", BASE_DB=str(base), CASES_DIR=str(build))
    if made.returncode != 0 or not (build / "missing_kind.odb").exists():
        print(made.stdout[-2000:], made.stderr[-2000:])
        print("spare cell tests: the cases were not written: FAIL")
        sys.exit(1)
    failed = 0

    # Good groups
    code, lines, verdict = check(build / "good.odb", build / "good.tsv")
    with open(build / "good.tsv", newline="") as listing:
        rows = list(csv.DictReader(listing, delimiter="\t"))
    flops = [row for row in rows if row["kind"] == "flop"]
    passed = (code == 0 and verdict.endswith(": PASS") and len(rows) == 60 and len(flops) == 6
              and all(row["clock_net"] and row["scan_from"] and row["scan_to"] for row in flops))
    print(f"{'ok  ' if passed else 'MISS'} six good groups, {len(rows)} listed: {verdict}")
    failed += not passed

    # Bad inputs
    cases = [
        ("six good groups against a 20 um reach", "good", "20", r"reach [\d.]+ um \(at most 20\.0\): FAIL$"),
        ("group without its nor3", "missing_kind", LOOSE_REACH, r"^spare cells, broken +spare_c03_r02: no nor3$"),
        ("nand2 not dont_touch", "touchable_gate", LOOSE_REACH,
         r"^spare cells, broken +spare_c01_r01_nand2: not dont_touch$"),
        ("flop with an open clock pin", "floating_clock", LOOSE_REACH,
         r"^spare cells, broken +spare_c02_r01_flop: CLK not"),
        ("layout without spares", "bare", LOOSE_REACH, r"^spare cells: none in .*: FAIL$"),
        ("missing database", "missing", LOOSE_REACH, r"^spare cells: no database at .*: FAIL$"),
    ]
    for text, name, reach, expected in cases:
        code, lines, verdict = check(build / f"{name}.odb", build / f"{name}.tsv", reach)
        caught = (code != 0 and verdict.endswith(": FAIL")
                  and any(re.search(expected, line) for line in lines))
        print(f"{'ok  ' if caught else 'MISS'} {text}: {verdict}")
        failed += not caught

    total = 1 + len(cases)
    print(f"spare cell tests: {total - failed} of {total} cases as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
