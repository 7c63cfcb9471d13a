"""The check of the hand-off constraints must pass the written files and fail on copies that break them."""
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNER = "SS"


def check(handoff, files):
    environment = dict(os.environ, CORNER=CORNER, CHECK_NETLIST=str(handoff / "dbe_slice.v"),
                       CHECK_SPEF=str(handoff / "dbe_slice.spef"), CHECK_SDC=" ".join(map(str, files)))
    run = subprocess.run([*shlex.split(os.environ["LAYOUT_RUN"]), str(ROOT / "flow" / "sdc_check.tcl")],
                         env=environment, capture_output=True, text=True)
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("sdc check") and line.endswith(("PASS", "FAIL"))]
    return run.returncode, verdicts[-1] if verdicts else "no verdict", run.stdout


def main():
    handoff, build = Path(sys.argv[1]), Path(sys.argv[2])
    build.mkdir(parents=True, exist_ok=True)
    written = handoff / f"dbe_slice_func_{CORNER}.sdc"
    text = written.read_text()
    failed = 0

    code, verdict, _ = check(handoff, [written])
    passed = code == 0 and verdict.endswith("PASS")
    print(f"{'ok  ' if passed else 'MISS'} the written functional constraints pass: {verdict}")
    failed += not passed

    # BAD COPIES
    unmatched = build / "func_unmatched.sdc"
    unmatched.write_text(text + "\n" + (ROOT / "tests" / "cases" / "unmatched.sdc").read_text())
    sourced = build / "func_sourced.sdc"
    sourced.write_text("source /opt/signoff/sdc.tcl\n" + text)
    cases = [("a bound on a port the block lacks", unmatched, "match nothing"),
             ("a sourced file", sourced, "sources another file"),
             ("a missing file", build / "func_missing.sdc", "no such file")]
    for name, file, message in cases:
        code, verdict, log = check(handoff, [file])
        caught = code != 0 and verdict.endswith("FAIL") and message in log
        print(f"{'ok  ' if caught else 'MISS'} {name}: {verdict}")
        failed += not caught

    print(f"hand-off constraint tests: {len(cases) + 1 - failed} of {len(cases) + 1} as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
