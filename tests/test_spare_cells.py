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
    environment = {key: value for key, value in os.environ.items() if key != "SPARE_USED"}
    return subprocess.run([*shlex.split(os.environ["LAYOUT_RUN"]), str(script)], env={**environment, **variables},
                          capture_output=True, text=True)


def check(database, listing, reach=LOOSE_REACH, used=None, start=None):
    variables = dict(SPARE_DB=str(database), SPARE_LIST=str(listing), SPARE_REACH=reach)
    if used is not None:
        variables["SPARE_USED"] = str(used)
    if start is not None:
        variables["SPARE_START"] = str(start)
    run = layout(CHECK, **variables)
    lines = [line for line in run.stdout.splitlines() if line.startswith("spare cells")]
    verdict = next((line for line in reversed(lines) if line.startswith("spare cells:")), "no verdict")
    return run.returncode, lines, verdict


def main():
    base, build = Path(sys.argv[1]), Path(sys.argv[2])
    build.mkdir(parents=True, exist_ok=True)
    made = layout(ROOT / "tests" / "spare_cases.tcl", BASE_DB=str(base), CASES_DIR=str(build))
    if made.returncode != 0 or not all((build / name).exists() for name in ("missing_kind.odb", "used.odb")):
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
        ("flop on a leaf behind a group's gate", "gated_clock", LOOSE_REACH,
         r"^spare cells, broken +spare_c02_r01_flop: CLK on a leaf behind .*u_write_port_gate"),
        ("layout without spares", "bare", LOOSE_REACH, r"^spare cells: none in .*: FAIL$"),
        ("missing database", "missing", LOOSE_REACH, r"^spare cells: no database at .*: FAIL$"),
    ]
    for text, name, reach, expected in cases:
        code, lines, verdict = check(build / f"{name}.odb", build / f"{name}.tsv", reach)
        caught = (code != 0 and verdict.endswith(": FAIL")
                  and any(re.search(expected, line) for line in lines))
        print(f"{'ok  ' if caught else 'MISS'} {text}: {verdict}")
        failed += not caught

    # Used spares
    # The nand2 and inv of one group rewired on a copy of the whole layout, against lists written with it
    with open(build / "used_listed.tsv", newline="") as listing:
        listed = {row["instance"] for row in csv.DictReader(listing, delimiter="\t")}
    code, lines, verdict = check(build / "used.odb", build / "used.tsv", used=build / "used_listed.tsv")
    with open(build / "used.tsv", newline="") as listing:
        rows = list(csv.DictReader(listing, delimiter="\t"))
    used = {row["instance"]: row["nets"] for row in rows if row["state"] == "used"}
    passed = (code == 0 and verdict.endswith(": PASS") and set(used) == listed and all(used.values())
              and all(row["state"] == "free" and not row["nets"] for row in rows if row["instance"] not in listed)
              and re.search(r"\(1 used, \d+ complete\), \d+ cells \(2 used\)", verdict))
    print(f"{'ok  ' if passed else 'MISS'} a rewire that its list names, {len(used)} used of {len(rows)}: {verdict}")
    failed += not passed

    used_cases = [
        ("a used inv left off the list", "used_unlisted.tsv",
         r"^spare cells, broken +spare_c\d\d_r\d\d_inv: A not on"),
        ("a listed pin on another net", "used_wrong_net.tsv",
         r"^spare cells, broken +spare_c\d\d_r\d\d_nand2: B on .*, listed on"),
        ("a listed instance that is not a spare", "used_not_spare.tsv",
         r"^spare cells, broken +\S+: listed as used, but not a spare$"),
        ("a list line of three fields", "used_short_line.tsv",
         r"^spare cells: line 2 of the used list is not five fields: FAIL$"),
        ("a missing list", "used_missing.tsv", r"^spare cells: no list of used spares at .*: FAIL$"),
    ]
    for text, name, expected in used_cases:
        code, lines, verdict = check(build / "used.odb", build / "used.tsv", used=build / name)
        caught = code != 0 and verdict.endswith(": FAIL") and any(re.search(expected, line) for line in lines)
        print(f"{'ok  ' if caught else 'MISS'} {text}: {verdict}")
        failed += not caught

    # The same layout against its own list passes, and with the listed nand2 one site to the right fails
    code, lines, verdict = check(build / "used.odb", build / "used_again.tsv", used=build / "used_listed.tsv",
                                 start=build / "used.tsv")
    passed = code == 0 and verdict.endswith(": PASS")
    print(f"{'ok  ' if passed else 'MISS'} the rewire against the places before it: {verdict}")
    failed += not passed
    code, lines, verdict = check(build / "used_moved.odb", build / "used_moved.tsv", used=build / "used_listed.tsv",
                                 start=build / "used.tsv")
    caught = (code != 0 and verdict.endswith(": FAIL")
              and any(re.search(r"^spare cells, broken +spare_c\d\d_r\d\d_nand2: NAND2x1\S+ [\d.]+ .*, was ", line)
                      for line in lines))
    print(f"{'ok  ' if caught else 'MISS'} a listed nand2 moved one site: {verdict}")
    failed += not caught

    total = 4 + len(cases) + len(used_cases)
    print(f"spare cell tests: {total - failed} of {total} cases as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
