import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SKEW_LIMIT = 80.0                     # ps within each clock, every mode and corner
INSERTION_LIMIT = 350.0               # ps from the clock pin, scan mux and root gates included
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def clocks_of(mode):
    return re.findall(r"create_clock\s+-name\s+(\S+)", (ROOT / "constraints" / f"{mode}.sdc").read_text())


def read_mode(mode, database, build):
    command = shlex.split(os.environ.get("LAYOUT_RUN", ""))
    if not command:
        raise RuntimeError("LAYOUT_RUN names no layout tool")
    environment = dict(os.environ, CLOCK_MODE=mode, CLOCK_DB=str(database), THREADS=os.environ.get("THREADS", "4"))
    run = subprocess.run([*command, str(ROOT / "scripts" / "clock_latency.tcl")], env=environment,
                         capture_output=True, text=True, timeout=1200)
    (build / f"clock_{mode}.log").write_text(run.stdout + run.stderr)
    if run.returncode:
        raise RuntimeError(f"the {mode} session stopped, see {build / f'clock_{mode}.log'}")
    trees = {words[2]: int(words[3]) for words in map(str.split, run.stdout.splitlines())
             if len(words) == 4 and words[0] == "tree"}
    latencies = {(words[3], words[2]): (float(words[4]), float(words[5]), words[6], words[7])
                 for words in map(str.split, run.stdout.splitlines()) if len(words) == 8 and words[0] == "latency"}
    return trees, latencies


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_report.py CLOCK_TREE.odb BUILD_DIR")
    database, build = Path(sys.argv[1]), Path(sys.argv[2])
    build.mkdir(parents=True, exist_ok=True)
    faults = []
    worst_insertion = (0.0, "")
    worst_skew = (0.0, "")
    if not database.exists():
        print(f"clock tree: no clock tree database at {database}: FAIL")
        sys.exit(1)

    print(f"{'mode':6} {'corner':6} {'clock':9} {'insertion':>9} {'skew':>6}  earliest and latest sink")
    for mode in MODES:
        try:
            trees, latencies = read_mode(mode, database, build)
        except (OSError, RuntimeError, subprocess.SubprocessError) as error:
            faults.append(str(error))
            continue
        for clock in clocks_of(mode):
            if trees.get(clock, 0) == 0:
                faults.append(f"{clock} has no tree in {mode} mode")
            for corner in CORNERS:
                if (clock, corner) not in latencies:
                    faults.append(f"no latency of {clock} in {mode} mode at {corner}")
                    continue
                earliest, latest, first_pin, last_pin = latencies[(clock, corner)]
                skew = latest - earliest
                place = f"{clock}, {mode}, {corner}"
                print(f"{mode:6} {corner:6} {clock:9} {latest:9.1f} {skew:6.1f}  {first_pin} ({earliest:.1f})")
                print(f"{'':39}{last_pin} ({latest:.1f})")
                if latest > INSERTION_LIMIT:
                    faults.append(f"insertion delay of {latest:.1f} ps ({place})")
                if skew > SKEW_LIMIT:
                    faults.append(f"skew of {skew:.1f} ps ({place})")
                worst_insertion = max(worst_insertion, (latest, place))
                worst_skew = max(worst_skew, (skew, place))

    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"clock tree: insertion at most {worst_insertion[0]:.1f} ps ({worst_insertion[1]}), skew at most "
          f"{worst_skew[0]:.1f} ps ({worst_skew[1]}), limits {INSERTION_LIMIT:.0f} and {SKEW_LIMIT:.0f} ps: "
          f"{'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
